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

  // Keep every primitive but ALIGN and NOTIFY, and any other dword only
  // inside a frame, so idle data never reaches the buffer. BREAK ends a
  // frame here as EOF does, because no EOF follows a frame that it cuts.
  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= is_primitive ? !clock_fill : in_frame;
      if (frame_open) begin
        in_frame <= 1'b1;
      end else if (frame_close) begin
        in_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    write_dword <= {in_ctrl, in_data};
  end

endmodule
