// Register file smoke test

`timescale 1ns / 1ps

module registers_tb;
  import ssp_pkg::*;

  logic hclk = 1'b0;
  logic core_clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;
  logic hclk_rst_n;
  logic core_rst_n;

  always #6.666 hclk = ~hclk;
  always #3.333 core_clk = ~core_clk;

  // domain resets through their own synchronizers
  ssp_reset_sync u_hclk_reset (
    .clk(hclk),
    .arst_n(hresetn),
    .test_mode(1'b0),
    .test_rst_n(hresetn),
    .rst_n(hclk_rst_n)
  );

  ssp_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(rst_n),
    .test_mode(1'b0),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic [1:0]  cfg_lane_enable;
  logic [2:0]  cfg_max_burst;
  logic [4:0]  cfg_reseq_limit;
  logic [19:0] cfg_ack_timeout;
  logic [11:0] cfg_done_timeout;
  logic [63:0] cfg_port_a_addr;
  logic [63:0] cfg_port_b_addr;

  logic [1:0]  ev_command = '0;
  logic        ev_response_cut = 1'b0;
  logic        ev_record_resent = 1'b0;
  logic [1:0]  lane_identified = '0;
  logic [1:0]  lane_connected = '0;
  logic        backend_idle = 1'b0;
  logic [6:0]  tags_in_use = '0;
  logic [3:0]  pages_free = '0;
  logic [4:0]  reseq_in_use = '0;

  ssp_register_file #(
    .RESEQ_DEPTH(16)
  ) u_registers (
    .hclk(hclk),
    .hresetn(hresetn),
    .hclk_rst_n(hclk_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .cfg_lane_enable(cfg_lane_enable),
    .cfg_max_burst(cfg_max_burst),
    .cfg_reseq_limit(cfg_reseq_limit),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_done_timeout(cfg_done_timeout),
    .cfg_port_a_addr(cfg_port_a_addr),
    .cfg_port_b_addr(cfg_port_b_addr),
    .ev_crc_error(2'b00),
    .ev_nak_received(2'b00),
    .ev_ack_timeout(2'b00),
    .ev_command(ev_command),
    .ev_xfer_rdy(2'b00),
    .ev_data_frame(2'b00),
    .ev_task_set_full(2'b00),
    .ev_data_dropped(2'b00),
    .ev_response_cut(ev_response_cut),
    .ev_record_resent(ev_record_resent),
    .lane_identified(lane_identified),
    .lane_connected(lane_connected),
    .lane_a_down(1'b0),
    .lane_b_down(1'b0),
    .backend_idle(backend_idle),
    .tags_in_use(tags_in_use),
    .pages_free(pages_free),
    .reseq_in_use(reseq_in_use),
    .*
  );

  int    errors = 0;
  int    checks = 0;
  string fault = "none";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // one AHB-Lite transfer, address phase then data phase
  // Inputs change at the falling edge and outputs are sampled there, away
  // from the simulator's ordering of the rising edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                          output int waits);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused_data;
    bit error;
    int waits;
    transfer(1'b1, address, 3'b010, value, unused_data, error, waits);
    if (error) begin
      fail($sformatf("write %h answered ERROR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    int waits;
    transfer(1'b0, address, 3'b010, 32'd0, value, error, waits);
    checks++;
    if (error || value !== expected) begin
      fail($sformatf("%s: read %h = %h (error %0d), expected %h", what, address, value, error, expected));
    end
  endtask

  task automatic expect_core(input logic condition, input string what);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic pulse_core(ref logic signal_bit);
    @(negedge core_clk);
    signal_bit = 1'b1;
    @(negedge core_clk);
    signal_bit = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    int waits;
    void'($value$plusargs("fault=%s", fault));
    $display("register smoke test, fault injection: %s", fault);

    // Both resets start low with no edge, as a two-state simulator sees them.

    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;
    rst_n <= 1'b1;
    repeat (10) @(posedge hclk);

    $display("reset values");
    expect_read(R_ID, fault == "register_read" ? 32'h5353_5002 : ID_VALUE, "ID");
    expect_read(R_CONTROL, 32'h3, "CONTROL");
    expect_read(R_MAX_BURST, 32'd4, "MAX_BURST");
    expect_read(R_RESEQ_LIMIT, 32'd16, "RESEQ_LIMIT");
    expect_read(R_ACK_TIMEOUT, 32'd150000, "ACK_TIMEOUT");
    expect_read(R_DONE_TIMEOUT, 32'd64, "DONE_TIMEOUT");
    expect_read(R_PORT_A_ADDR_LO, 32'h1234_5670, "PORT_A_ADDR_LO");
    expect_read(R_PORT_B_ADDR_HI, 32'h5000_C500, "PORT_B_ADDR_HI");
    expect_read(12'h100, 32'd0, "unmapped");

    $display("writes, clamps and the copy to core");
    write_register(R_MAX_BURST, 32'd0);
    expect_read(R_MAX_BURST, 32'd1, "MAX_BURST 0");
    write_register(R_MAX_BURST, 32'd7);
    expect_read(R_MAX_BURST, 32'd4, "MAX_BURST 7");
    write_register(R_MAX_BURST, 32'd2);
    write_register(R_RESEQ_LIMIT, 32'd3);
    expect_read(R_RESEQ_LIMIT, 32'd8, "RESEQ_LIMIT 3");
    write_register(R_RESEQ_LIMIT, 32'd31);
    expect_read(R_RESEQ_LIMIT, 32'd16, "RESEQ_LIMIT 31");
    write_register(R_RESEQ_LIMIT, 32'd12);
    write_register(R_ACK_TIMEOUT, 32'h000F_1234);
    write_register(R_PORT_A_ADDR_HI, 32'hCAFE_F00D);
    repeat (20) @(posedge hclk);
    expect_core(cfg_max_burst == 3'd2, $sformatf("core MAX_BURST %0d", cfg_max_burst));
    expect_core(cfg_reseq_limit == 5'd12, $sformatf("core RESEQ_LIMIT %0d", cfg_reseq_limit));
    expect_core(cfg_ack_timeout == 20'hF1234, $sformatf("core ACK_TIMEOUT %h", cfg_ack_timeout));
    expect_core(cfg_port_a_addr == 64'hCAFE_F00D_1234_5670, $sformatf("core port A address %h", cfg_port_a_addr));

    $display("transfer size other than 32 bits");
    transfer(1'b1, R_DONE_TIMEOUT, 3'b000, 32'd5, value, error, waits);
    checks++;
    if (!error || waits != 1) begin
      fail($sformatf("byte write: error %0d after %0d waits, expected ERROR after 1", error, waits));
    end
    expect_read(R_DONE_TIMEOUT, 32'd64, "DONE_TIMEOUT after byte write");

    $display("counters and status from core");
    @(negedge core_clk);
    ev_command = 2'b11;
    @(negedge core_clk);
    ev_command = 2'b01;
    @(negedge core_clk);
    ev_command = 2'b00;
    repeat (5) begin
      pulse_core(ev_record_resent);
    end
    transfer(1'b0, R_CNT_COMMANDS, 3'b010, 32'd0, value, error, waits);
    checks++;
    if (value != 32'd3 || waits == 0) begin
      fail($sformatf("COMMANDS %0d after %0d waits, expected 3 with wait states", value, waits));
    end
    expect_read(R_CNT_RECORDS_RESENT, 32'd5, "RECORDS_RESENT");
    lane_identified <= 2'b01;
    lane_connected <= 2'b10;
    backend_idle <= 1'b1;
    tags_in_use <= 7'd5;
    pages_free <= 4'd9;
    reseq_in_use <= 5'd3;
    repeat (2) @(posedge hclk);
    expect_read(R_STATUS, 32'h0309_0519, "STATUS");

    $display("interrupts");
    pulse_core(ev_response_cut);
    repeat (12) @(posedge hclk);
    // backend idle rose with the status inputs above, so bit 5 is set too
    expect_read(R_IRQ_STATUS, 32'h60, "IRQ_STATUS after a response cut");
    expect_core(!ahb_irq, "ahb_irq high while disabled");
    write_register(R_IRQ_ENABLE, 32'h40);
    repeat (3) @(negedge hclk);
    expect_core(ahb_irq, "ahb_irq low while enabled and set");
    write_register(R_IRQ_STATUS, 32'h60);
    repeat (3) @(negedge hclk);
    expect_read(R_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    expect_core(!ahb_irq, "ahb_irq high after clearing");

    $display("core domain in reset");
    rst_n <= 1'b0;
    repeat (4) @(posedge hclk);
    transfer(1'b0, R_CNT_COMMANDS, 3'b010, 32'd0, value, error, waits);
    checks++;
    if (value != 32'd0 || waits != 0) begin
      fail($sformatf("COMMANDS in core reset: %0d after %0d waits, expected 0 with no wait", value, waits));
    end
    write_register(R_CONTROL, 32'h1);
    repeat (4) @(posedge hclk);
    rst_n <= 1'b1;
    repeat (20) @(posedge hclk);
    expect_core(cfg_lane_enable == 2'b01, $sformatf("core CONTROL %b after reset", cfg_lane_enable));
    expect_core(cfg_max_burst == 3'd2, $sformatf("core MAX_BURST %0d after reset", cfg_max_burst));
    expect_read(R_CNT_COMMANDS, 32'd0, "COMMANDS after core reset");

    $display("transfer in the first cycle after the register reset");
    write_register(R_MAX_BURST, 32'd3);
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    write_register(R_DONE_TIMEOUT, 32'd80);
    expect_read(R_DONE_TIMEOUT, 32'd80, "DONE_TIMEOUT written as hresetn rose");
    expect_read(R_MAX_BURST, 32'd4, "MAX_BURST after hresetn");
    repeat (20) @(posedge hclk);
    expect_core(cfg_max_burst == 3'd4, $sformatf("core MAX_BURST %0d after hresetn", cfg_max_burst));
    expect_core(cfg_done_timeout == 12'd80, $sformatf("core DONE_TIMEOUT %0d after hresetn", cfg_done_timeout));

    $display("registers: %0d checks", checks);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #200_000;
    fail("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
