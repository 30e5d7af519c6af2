// Response read valid flag behind the core reset synchronizer

bind ssp_data_buffer response_valid_unreset u_unreset (
  .clk(clk),
  .rst_n(rst_n),
  .rsp_return(rsp_return),
  .pair_rsp_valid(pair_rsp_valid),
  .rsp_rd_data_valid(rsp_rd_data_valid)
);

module response_valid_flag
  import ssp_pkg::*;
(
  input logic                      core_clk,
  input logic                      reset_request,
  input logic                      reset_pin,
  input logic                      lane_a_wr_valid,
  input logic [WORD_ADDR_BITS-1:0] lane_a_wr_addr,
  input logic [63:0]               lane_a_wr_data,
  input logic [1:0]                lane_a_wr_mask,
  input logic                      lane_b_wr_valid,
  input logic [WORD_ADDR_BITS-1:0] lane_b_wr_addr,
  input logic [63:0]               lane_b_wr_data,
  input logic [1:0]                lane_b_wr_mask,
  input logic                      rsp_wr_valid,
  input logic [WORD_ADDR_BITS-1:0] rsp_wr_addr,
  input logic [63:0]               rsp_wr_data,
  input logic [1:0]                rsp_wr_mask,
  input logic                      data_rd_valid,
  input logic [WORD_ADDR_BITS-1:0] data_rd_addr,
  input logic                      rsp_rd_valid,
  input logic [WORD_ADDR_BITS-1:0] rsp_rd_addr
);

  logic rst_n;
  logic reset_hold;
  logic test_mode;
  logic core_rst_n;

  // test_mode is static, at a free value
`ifdef FUNCTIONAL_MODE
  assign test_mode = 1'b0;
`else
  always_ff @(posedge core_clk) test_mode <= test_mode;
`endif

  // The chip reset falls at any time. With RESET_RULE it rises only after a
  // core edge that found it low, the least that the Interface's minimum
  // reset length (300 ns with the core clock running) gives.
`ifdef RESET_RULE
  always_ff @(posedge core_clk or posedge reset_request) begin
    if (reset_request) reset_hold <= 1'b1;
    else reset_hold <= 1'b0;
  end

  assign rst_n = !(reset_request || reset_hold);
`else
  assign rst_n = reset_pin;
`endif

  ssp_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  ssp_data_buffer u_data_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_a_wr_valid(lane_a_wr_valid),
    .lane_a_wr_ready(),
    .lane_a_wr_addr(lane_a_wr_addr),
    .lane_a_wr_data(lane_a_wr_data),
    .lane_a_wr_mask(lane_a_wr_mask),
    .lane_b_wr_valid(lane_b_wr_valid),
    .lane_b_wr_ready(),
    .lane_b_wr_addr(lane_b_wr_addr),
    .lane_b_wr_data(lane_b_wr_data),
    .lane_b_wr_mask(lane_b_wr_mask),
    .rsp_wr_valid(rsp_wr_valid),
    .rsp_wr_ready(),
    .rsp_wr_addr(rsp_wr_addr),
    .rsp_wr_data(rsp_wr_data),
    .rsp_wr_mask(rsp_wr_mask),
    .data_rd_valid(data_rd_valid),
    .data_rd_ready(),
    .data_rd_addr(data_rd_addr),
    .data_rd_data_valid(),
    .data_rd_data(),
    .rsp_rd_valid(rsp_rd_valid),
    .rsp_rd_ready(),
    .rsp_rd_addr(rsp_rd_addr),
    .rsp_rd_data_valid(),
    .rsp_rd_data()
  );

endmodule
