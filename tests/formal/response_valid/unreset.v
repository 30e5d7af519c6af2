// Response read valid flag without its reset

module response_valid_unreset (
  input wire       clk,
  input wire       rst_n,
  input wire [7:0] rsp_return,
  input wire [3:0] pair_rsp_valid,
  input wire       rsp_rd_data_valid
);

  reg [3:0] pair_unreset;
  reg       unreset;
  reg       reset_seen;

  // judge nothing before the first reset
  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) reset_seen <= 1'b1;
    else reset_seen <= reset_seen;
  end

  // the flag as the mutant has it: same clock and input, no reset
  always @(posedge clk) begin
    pair_unreset[0] <= rsp_return[1:0] != 2'b00;
    pair_unreset[1] <= rsp_return[3:2] != 2'b00;
    pair_unreset[2] <= rsp_return[5:4] != 2'b00;
    pair_unreset[3] <= rsp_return[7:6] != 2'b00;
  end

  // The control TWO_STAGES drops the reset of the pair flags as well, so
  // that the flag's input is no longer cleared by the first edge of a reset.
`ifdef TWO_STAGES
  always @(posedge clk) unreset <= pair_unreset != 4'b0000;
`else
  always @(posedge clk) unreset <= pair_rsp_valid != 4'b0000;
`endif

  always @* begin
    if (rst_n && reset_seen) begin
      unreset_equal: assert (unreset == rsp_rd_data_valid);
    end
  end

endmodule
