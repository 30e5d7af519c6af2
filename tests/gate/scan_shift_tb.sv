// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam real TEST_PERIOD = 40.0;
  localparam int FLUSH_BITS = 64;
  localparam int RANDOM_BITS = 400;
  localparam int RUN_BITS = 100;
  localparam int PATTERN_BITS = FLUSH_BITS + 2 * RANDOM_BITS + 2 * RUN_BITS;

  logic test_clock = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  string clock_name [CHAINS];
  logic pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  // Hold the locks high, be_idle low and hresetn high as well. The reset
  // synchronizers' own flops sit on chains 8 to 11 and are cleared by these
  // pins even in test mode.
  paterna_ssp dut (
    .core_clk(test_clock),
    .rx_a_clk(test_clock),
    .rx_b_clk(test_clock),
    .tgt_clk(test_clock),
    .hclk(test_clock),
    .rst_n(1'b1),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_a_lock(1'b1),
    .phy_b_lock(1'b1),
    .be_idle(1'b0),
    .phy_a_rx_data(32'h0),
    .phy_a_rx_ctrl(4'h0),
    .phy_b_rx_data(32'h0),
    .phy_b_rx_ctrl(4'h0),
    .phy_a_tx_data(),
    .phy_a_tx_ctrl(),
    .phy_b_tx_data(),
    .phy_b_tx_ctrl(),
    .be_req_data(),
    .be_req_last(),
    .be_req_valid(),
    .be_req_ready(1'b0),
    .be_rsp_data(64'h0),
    .be_rsp_last(1'b0),
    .be_rsp_valid(1'b0),
    .be_rsp_ready(),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .ahb_irq()
  );

  // read the traced chains
  task automatic read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("clock_%0d=%%s", chain), clock_name[chain])
          || !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "scan shift: chain %0d has no traced length, clock or inversion", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, length[chain]);
      end
    end
  endtask

  // build each chain's pattern
  task automatic build_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0135_7913);
      int bit_index = 0;
      for (int i = 0; i < FLUSH_BITS; i++) begin
        pattern[chain][bit_index++] = (i % 4) >= 2;
      end
      for (int block = 0; block < 2; block++) begin
        for (int i = 0; i < RANDOM_BITS; i++) begin
          state = {state[29:0], state[30] ^ state[27]};
          pattern[chain][bit_index++] = state[0];
        end
        for (int i = 0; i < RUN_BITS; i++) begin
          pattern[chain][bit_index++] = block == 1;
        end
      end
    end
  endtask

  function automatic string padded(string name);
    string result = name;
    while (result.len() < 8) result = {result, " "};
    return result;
  endfunction

  int longest;
  int cycles;
  int failed;

  initial begin
    read_chains();
    build_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    cycles = longest + PATTERN_BITS;
    $display("scan shift: %0d pattern bits a chain, %0d test clock cycles", PATTERN_BITS, cycles);

    // Sample a quarter period after the falling edge, then drive the next bit.
    // After c rising edges scan_out[n] holds the bit that entered length[n] edges earlier.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(TEST_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = cycle - length[chain];
        if (position >= 0 && position < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][position] ^ inverted[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) first_wrong[chain] = position;
            wrong[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
      #(TEST_PERIOD / 4) test_clock = 1'b1;
      #(TEST_PERIOD / 2) test_clock = 1'b0;
      if (cycle % 500 == 499) $display("scan shift: cycle %0d of %0d", cycle + 1, cycles);
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] == PATTERN_BITS && wrong[chain] == 0) begin
        $display("chain %2d  length %4d  clock %s  PASS  %0d bits", chain, length[chain], padded(clock_name[chain]),
                 compared[chain]);
      end else begin
        $display("chain %2d  length %4d  clock %s  FAIL  %0d of %0d bits wrong, first at bit %0d", chain,
                 length[chain], padded(clock_name[chain]), wrong[chain], compared[chain], first_wrong[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d chains", failed);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
