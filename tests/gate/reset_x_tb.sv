// Reset from X testbench

`timescale 1ns / 100fs

module reset_x_tb;

  localparam realtime CORE_HALF = 3.333;
  localparam realtime RX_HALF = 3.333;
  localparam realtime TGT_HALF = 5.0;
  localparam realtime HCLK_HALF = 6.6665;
  localparam realtime CHECK_START = 100.0;
  localparam realtime HRESETN_RELEASE = 201.7;
  localparam realtime RST_N_RELEASE = 401.3;
  localparam int CYCLES_AFTER_RESET = 500;

  logic core_clk = 1'b0;
  logic rx_a_clk = 1'b0;
  logic rx_b_clk = 1'b0;
  logic tgt_clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  wire [31:0] phy_a_tx_data;
  wire [3:0] phy_a_tx_ctrl;
  wire [31:0] phy_b_tx_data;
  wire [3:0] phy_b_tx_ctrl;
  wire [63:0] be_req_data;
  wire be_req_last;
  wire be_req_valid;
  wire be_rsp_ready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire ahb_irq;
  wire [11:0] scan_out;

  // run the clocks at their functional periods
  always #(CORE_HALF) core_clk = ~core_clk;
  initial #1.1 forever #(RX_HALF) rx_a_clk = ~rx_a_clk;
  initial #2.3 forever #(RX_HALF) rx_b_clk = ~rx_b_clk;
  always #(TGT_HALF) tgt_clk = ~tgt_clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // hold every input idle
  paterna_ssp dut (
    .core_clk(core_clk),
    .rx_a_clk(rx_a_clk),
    .rx_b_clk(rx_b_clk),
    .tgt_clk(tgt_clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'h0),
    .scan_out(scan_out),
    .phy_a_lock(1'b1),
    .phy_b_lock(1'b1),
    .be_idle(1'b0),
    .phy_a_rx_data(32'h0),
    .phy_a_rx_ctrl(4'h0),
    .phy_b_rx_data(32'h0),
    .phy_b_rx_ctrl(4'h0),
    .phy_a_tx_data(phy_a_tx_data),
    .phy_a_tx_ctrl(phy_a_tx_ctrl),
    .phy_b_tx_data(phy_b_tx_data),
    .phy_b_tx_ctrl(phy_b_tx_ctrl),
    .be_req_data(be_req_data),
    .be_req_last(be_req_last),
    .be_req_valid(be_req_valid),
    .be_req_ready(1'b1),
    .be_rsp_data(64'h0),
    .be_rsp_last(1'b0),
    .be_rsp_valid(1'b0),
    .be_rsp_ready(be_rsp_ready),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq)
  );

  // The request stream's data and last carry no meaning while be_req_valid
  // is low, and the scan outputs none in functional operation, so those are
  // judged only where they count.
  localparam int CHECKED = 12;
  string checked_name [CHECKED] = '{"phy_a_tx_data", "phy_a_tx_ctrl", "phy_b_tx_data", "phy_b_tx_ctrl",
                                    "be_req_valid", "be_req_last while be_req_valid", "be_rsp_ready",
                                    "ahb_hreadyout", "ahb_hrdata", "ahb_hresp", "ahb_irq",
                                    "be_req_data while be_req_valid"};
  int unknown_in_reset [CHECKED];
  int unknown_after_reset [CHECKED];
  realtime first_unknown [CHECKED];
  logic [63:0] unknown_bits [CHECKED];
  int samples_in_reset;
  int samples_after_reset;
  int data_unknown;
  int valid_samples;
  int primitives_a;
  int primitives_b;

  function automatic logic [63:0] checked_value(int index);
    case (index)
      0: return 64'(phy_a_tx_data);
      1: return 64'(phy_a_tx_ctrl);
      2: return 64'(phy_b_tx_data);
      3: return 64'(phy_b_tx_ctrl);
      4: return 64'(be_req_valid);
      5: return be_req_valid === 1'b1 ? 64'(be_req_last) : 64'h0;
      6: return 64'(be_rsp_ready);
      7: return 64'(ahb_hreadyout);
      8: return 64'(ahb_hrdata);
      9: return 64'(ahb_hresp);
      10: return 64'(ahb_irq);
      11: return be_req_valid === 1'b1 ? be_req_data : 64'h0;
      default: return 'x;
    endcase
  endfunction

  // Sample on every falling core edge. No other clock rises there within the
  // run, and every tgt and hclk cycle holds at least one such edge.
  always @(negedge core_clk) begin
    if ($realtime >= CHECK_START) begin
      logic in_reset;
      in_reset = rst_n !== 1'b1 || hresetn !== 1'b1;
      if (in_reset) samples_in_reset++;
      else samples_after_reset++;
      for (int index = 0; index < CHECKED; index++) begin
        logic [63:0] value;
        value = checked_value(index);
        if ($isunknown(value)) begin
          for (int position = 0; position < 64; position++) begin
            if ($isunknown(value[position])) unknown_bits[index][position] = 1'b1;
          end
          if (unknown_in_reset[index] + unknown_after_reset[index] == 0) first_unknown[index] = $realtime;
          if (in_reset) unknown_in_reset[index]++;
          else unknown_after_reset[index]++;
        end
      end
      if (be_req_valid === 1'b1) valid_samples++;
      if (phy_a_tx_ctrl === 4'b1000) primitives_a++;
      if (phy_b_tx_ctrl === 4'b1000) primitives_b++;
      if ($isunknown(be_req_data)) data_unknown++;
    end
  end

  int failed;

  initial begin
    samples_in_reset = 0;
    samples_after_reset = 0;
    data_unknown = 0;
    valid_samples = 0;
    primitives_a = 0;
    primitives_b = 0;
    for (int index = 0; index < CHECKED; index++) begin
      unknown_in_reset[index] = 0;
      unknown_after_reset[index] = 0;
      unknown_bits[index] = '0;
    end

    $display("reset x: both resets low from time 0, checks from %0.1f ns", CHECK_START);
    #(HRESETN_RELEASE) hresetn = 1'b1;
    $display("reset x: hresetn released at %0.1f ns", $realtime);
    #(RST_N_RELEASE - HRESETN_RELEASE) rst_n = 1'b1;
    $display("reset x: rst_n released at %0.1f ns", $realtime);
    for (int cycle = 0; cycle < CYCLES_AFTER_RESET; cycle++) begin
      @(posedge core_clk);
      if (cycle % 100 == 99) $display("reset x: core cycle %0d of %0d after reset", cycle + 1, CYCLES_AFTER_RESET);
    end
    @(negedge core_clk);
    #1;

    // report every checked output
    failed = 0;
    $display("reset x: %0d samples in reset, %0d after; lanes A and B sent %0d and %0d primitives", samples_in_reset,
             samples_after_reset, primitives_a, primitives_b);
    for (int index = 0; index < CHECKED; index++) begin
      if (unknown_in_reset[index] + unknown_after_reset[index] == 0) begin
        $display("  %s: known", checked_name[index]);
      end else begin
        $display("  %s: UNKNOWN in %0d samples in reset and %0d after, first at %0.3f ns, bits %h", checked_name[index],
                 unknown_in_reset[index], unknown_after_reset[index], first_unknown[index], unknown_bits[index]);
        failed++;
      end
    end
    $display("  be_req_data (not checked while be_req_valid is low): unknown in %0d samples, valid in %0d",
             data_unknown, valid_samples);
    $display("  scan_out: not checked, since it carries the chains' last flops only in shift mode");
    if (samples_in_reset == 0 || samples_after_reset < CYCLES_AFTER_RESET) begin
      $error("RESET X FAIL: too few samples (%0d in reset, %0d after)", samples_in_reset, samples_after_reset);
    end else if (failed != 0) begin
      $error("RESET X FAIL: %0d outputs unknown", failed);
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
