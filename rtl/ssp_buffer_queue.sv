// Buffer port queue

module ssp_buffer_queue #(
  parameter int WIDTH = 77,
  parameter int BANKS = 8,
  parameter int BANK_LSB = 66
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [BANKS-1:0] out_request,
  input  logic             out_pop
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic             head_valid;
  logic             spare_valid;
  logic             push;
  logic             load_head;
  logic             load_spare;
  logic             head_clk;
  logic             spare_clk;
  logic [WIDTH-1:0] spare;
  logic [WIDTH-1:0] next_head;

  // The head entry drives the bank side straight from its flops, which keeps
  // a select mux off the long path into the bank channels.
  assign in_ready = !spare_valid;
  assign push = in_valid && in_ready;
  assign out_valid = head_valid;
  assign load_head = (push || spare_valid) && (!head_valid || out_pop);
  assign load_spare = push && head_valid && !out_pop;

  // occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= load_head || (head_valid && !out_pop);
      spare_valid <= load_spare || (spare_valid && !load_head);
    end
  end

  // entries behind their own clock gates
  ssp_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(test_mode),
    .gclk(head_clk)
  );

  ssp_clock_gate u_spare_gate (
    .clk(clk),
    .enable(load_spare),
    .test_enable(test_mode),
    .gclk(spare_clk)
  );

  assign next_head = spare_valid ? spare : in_data;

  always_ff @(posedge head_clk) begin
    out_data <= next_head;
  end

  // The head's bank request is decoded as the head loads, and kept on the
  // free-running clock. The arbiters and the pop that they return then start
  // from flops ahead of the head's clock gate and leaf, with no decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_request <= '0;
    end else if (load_head) begin
      out_request <= BANKS'(1) << next_head[BANK_LSB +: BANK_BITS];
    end else if (out_pop) begin
      out_request <= '0;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= in_data;
  end

  assert property (@(posedge clk) out_pop |-> out_valid);
  assert property (@(posedge clk) disable iff (!rst_n) out_valid == (out_request != '0));
  assert property (@(posedge clk) disable iff (!rst_n) out_valid |-> out_request == BANKS'(1) << out_data[BANK_LSB +: BANK_BITS]);

endmodule
