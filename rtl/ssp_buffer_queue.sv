// Buffer port queue

module ssp_buffer_queue #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic             write_select;
  logic             read_select;
  logic             push;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] entry [2];

  assign in_ready = count != 2'd2;
  assign push = in_valid && in_ready;
  assign out_valid = count != 2'd0;
  assign out_data = entry[read_select];

  // occupancy and pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(out_pop);
      if (push) begin
        write_select <= ~write_select;
      end
      if (out_pop) begin
        read_select <= ~read_select;
      end
    end
  end

  // two entries behind their own clock gates
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_select == 1'(slot)),
      .test_enable(test_mode),
      .gclk(entry_clk[slot])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[slot]) begin
      word <= in_data;
    end

    assign entry[slot] = word;
  end

  assert property (@(posedge clk) out_pop |-> out_valid);

endmodule
