// Receive front end

module ssp_rx_front
  import ssp_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] phy_rx_data,
  input  logic [3:0]  phy_rx_ctrl,
  output logic        write_enable,
  output logic [35:0] write_dword
);

  logic [31:0] in_data;
  logic [3:0]  in_ctrl;
  logic        is_primitive;
  logic        clock_fill;
  logic        frame_open;
  logic        frame_close;
  logic        dword_primitive;
  logic        dword_fill;
  logic        dword_open;
  logic        dword_close;
  logic        in_frame;

  // register the pins
  always_ff @(posedge rx_clk) begin
    in_data <= phy_rx_data;
    in_ctrl <= phy_rx_ctrl;
  end

  // classify the dword
  assign is_primitive = (in_ctrl == CTRL_PRIM) && (in_data[31:24] == K28_5) && (in_data[15:0] == PRIM_FILL);
  assign clock_fill = is_primitive && (in_data[23:16] >= P_ALIGN0) && (in_data[23:16] <= P_NOTIFY);
  assign frame_open = is_primitive && ((in_data[23:16] == P_SOF) || (in_data[23:16] == P_SOAF));
  assign frame_close = is_primitive && ((in_data[23:16] == P_EOF) || (in_data[23:16] == P_EOAF) || (in_data[23:16] == P_BREAK));

  // register the dword with its class
  // These flops have no reset, like the pin registers, so that the dword
  // taken at the first rx edge after the reset ends is still here at the
  // first edge out of reset and is written then.
  always_ff @(posedge rx_clk) begin
    write_dword <= {in_ctrl, in_data};
    dword_primitive <= is_primitive;
    dword_fill <= clock_fill;
    dword_open <= frame_open;
    dword_close <= frame_close;
  end

  // BREAK ends a frame here as EOF does, because no EOF follows a frame
  // that it cuts.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame <= 1'b0;
    end else if (dword_open) begin
      in_frame <= 1'b1;
    end else if (dword_close) begin
      in_frame <= 1'b0;
    end
  end

  // Keep every primitive but ALIGN and NOTIFY, and any other dword only
  // inside a frame, so idle data never reaches the buffer. Nothing is
  // written in reset, so the buffer's entry clocks stay off then.
  assign write_enable = rx_rst_n && (dword_primitive ? !dword_fill : in_frame);

endmodule
