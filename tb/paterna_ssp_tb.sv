// Proxy top-level testbench

`timescale 1ns/1ps

`include "tb/ssp_initiator.svh"
`include "tb/ssp_backend.svh"
`include "tb/ssp_ahb_master.svh"

module paterna_ssp_tb;

  import ssp_ref_model::*;

  string test = "workload";
  real period_ns = 6.666;
  real core_period;
  real rx_a_period;
  real rx_b_period;
  real tgt_period;
  real hclk_period;

  // clocks
  logic core_clk = 0;
  logic rx_a_clk = 0;
  logic rx_b_clk = 0;
  logic tgt_clk = 0;
  logic hclk = 0;
  bit rx_a_run = 1;
  bit rx_b_run = 1;

  // start both resets with an edge, so that a netlist from a random state is cleared at once
  initial begin
    #0.5;
    rst_n = 0;
    hresetn = 0;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    if ($value$plusargs("error_limit=%d", error_limit)) $display("error limit %0d", error_limit);
    core_period = period_ns;
    rx_a_period = period_ns * 1.0003;
    rx_b_period = period_ns * 0.9997;
    tgt_period = period_ns * 10.0 / 6.666;
    hclk_period = period_ns * 13.333 / 6.666;
  end

  initial begin
    #0.1;
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever begin
      if (!rx_a_run) begin
        wait (rx_a_run);
        #($urandom_range(1000) * rx_a_period / 1000.0);
      end
      #(rx_a_period / 2) rx_a_clk = ~rx_a_clk;
    end
  end

  initial begin
    #2.91;
    forever begin
      if (!rx_b_run) begin
        wait (rx_b_run);
        #($urandom_range(1000) * rx_b_period / 1000.0);
      end
      #(rx_b_period / 2) rx_b_clk = ~rx_b_clk;
    end
  end

  initial begin
    #0.77;
    forever begin
      if (!u_backend.clock_run) begin
        wait (u_backend.clock_run);
        #($urandom_range(1000) * tgt_period / 1000.0);
      end
      #(tgt_period / 2) tgt_clk = ~tgt_clk;
    end
  end

  initial begin
    #4.05;
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // design and models
  logic rst_n = 1;
  logic hresetn = 1;
  logic phy_a_lock = 0;
  logic phy_b_lock = 0;
  logic [31:0] phy_a_rx_data;
  logic [3:0] phy_a_rx_ctrl;
  logic [31:0] phy_a_tx_data;
  logic [3:0] phy_a_tx_ctrl;
  logic [31:0] phy_b_rx_data;
  logic [3:0] phy_b_rx_ctrl;
  logic [31:0] phy_b_tx_data;
  logic [3:0] phy_b_tx_ctrl;
  logic [63:0] be_req_data;
  logic be_req_last;
  logic be_req_valid;
  logic be_req_ready;
  logic [63:0] be_rsp_data;
  logic be_rsp_last;
  logic be_rsp_valid;
  logic be_rsp_ready;
  logic be_idle;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic ahb_irq;
  logic [11:0] scan_out;

  paterna_ssp dut (
    .rx_a_clk(rx_a_clk),
    .rx_b_clk(rx_b_clk),
    .core_clk(core_clk),
    .tgt_clk(tgt_clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .phy_a_rx_data(phy_a_rx_data),
    .phy_a_rx_ctrl(phy_a_rx_ctrl),
    .phy_a_lock(phy_a_lock),
    .phy_a_tx_data(phy_a_tx_data),
    .phy_a_tx_ctrl(phy_a_tx_ctrl),
    .phy_b_rx_data(phy_b_rx_data),
    .phy_b_rx_ctrl(phy_b_rx_ctrl),
    .phy_b_lock(phy_b_lock),
    .phy_b_tx_data(phy_b_tx_data),
    .phy_b_tx_ctrl(phy_b_tx_ctrl),
    .be_req_data(be_req_data),
    .be_req_last(be_req_last),
    .be_req_valid(be_req_valid),
    .be_req_ready(be_req_ready),
    .be_rsp_data(be_rsp_data),
    .be_rsp_last(be_rsp_last),
    .be_rsp_valid(be_rsp_valid),
    .be_rsp_ready(be_rsp_ready),
    .be_idle(be_idle),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'h0),
    .scan_out(scan_out)
  );

  ssp_initiator #(.LANE(0), .SAS_ADDRESS(INITIATOR_A_ADDR)) u_init_a (
    .clk(rx_a_clk),
    .core_clk(core_clk),
    .lock(phy_a_lock),
    .rst_n(rst_n),
    .phy_data(phy_a_rx_data),
    .phy_ctrl(phy_a_rx_ctrl),
    .target_data(phy_a_tx_data),
    .target_ctrl(phy_a_tx_ctrl)
  );

  ssp_initiator #(.LANE(1), .SAS_ADDRESS(INITIATOR_B_ADDR)) u_init_b (
    .clk(rx_b_clk),
    .core_clk(core_clk),
    .lock(phy_b_lock),
    .rst_n(rst_n),
    .phy_data(phy_b_rx_data),
    .phy_ctrl(phy_b_rx_ctrl),
    .target_data(phy_b_tx_data),
    .target_ctrl(phy_b_tx_ctrl)
  );

  ssp_backend u_backend (
    .clk(tgt_clk),
    .rst_n(rst_n),
    .req_data(be_req_data),
    .req_last(be_req_last),
    .req_valid(be_req_valid),
    .req_ready(be_req_ready),
    .rsp_data(be_rsp_data),
    .rsp_last(be_rsp_last),
    .rsp_valid(be_rsp_valid),
    .rsp_ready(be_rsp_ready),
    .idle(be_idle)
  );

  ssp_ahb_master u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  initial begin
    u_init_a.clk_period = rx_a_period;
    u_init_b.clk_period = rx_b_period;
    u_init_a.core_period = core_period;
    u_init_b.core_period = core_period;
  end

  // run control
  real watchdog_us = 3000.0;
  bit finished = 0;

  task automatic finish_bench();
    if (finished) return;
    finished = 1;
    $display("[%0t] summary: %0d commands, %0d data beats, %0d records, %0d idles, %0d errors", $realtime,
             model.next_serial - 1, u_backend.data_beats, u_backend.records, u_backend.idles, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #2;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test, watchdog_us));
    finish_bench();
  end

  always @(posedge core_clk) if (stop_requested) finish_bench();

  function automatic void progress(string message);
    $display("[%0t] %s: %s", $realtime, test, message);
  endfunction

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // lane tasks
  function automatic bit lane_identified(bit lane);
    return lane ? u_init_b.identified() : u_init_a.identified();
  endfunction

  task automatic wait_identified(bit lane, int rx_cycles = 600);
    int waited = 0;
    while (!lane_identified(lane) && waited < rx_cycles) begin
      if (lane) @(posedge rx_b_clk);
      else @(posedge rx_a_clk);
      waited++;
    end
    if (!lane_identified(lane))
      fail($sformatf("lane %s not identified %0d rx cycles after coming up", lane ? "B" : "A", rx_cycles));
  endtask

  function automatic ssp_command issue(bit lane, logic [7:0] opcode, int unsigned length, int frame_bytes = 1024);
    if (lane) return u_init_b.add_command(opcode, length, frame_bytes);
    return u_init_a.add_command(opcode, length, frame_bytes);
  endfunction

  function automatic logic [7:0] write_opcode();
    return $urandom_range(3) == 0 ? OP_WRITE16 : OP_WRITE10;
  endfunction

  function automatic int lane_busy(bit lane);
    return lane ? u_init_b.busy() : u_init_a.busy();
  endfunction

  function automatic int completed();
    int count = 0;
    foreach (model.commands[serial]) if (model.commands[serial].state == CMD_DONE) count++;
    return count;
  endfunction

  // indexes in use at the backend, from a COMMAND record to its RESPONSE or ABORT_DONE
  function automatic int tags_held();
    int count = 0;
    foreach (model.commands[serial]) if (model.commands[serial].index_busy) count++;
    return count;
  endfunction

  // sustained load
  bit feed_enable[2] = '{0, 0};
  int feed_keep = 8;
  int feed_min_kb = 4;
  int feed_max_kb = 64;
  int feed_frame_bytes[2] = '{1024, 1024};
  int feed_other_percent = 0;

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (feed_enable[lane] && lane_busy(lane) < feed_keep && lane_identified(lane)) begin
        void'(feed_one(lane));
      end
    end
  end

  function automatic ssp_command feed_one(bit lane);
    int choice = $urandom_range(99);
    if (choice < feed_other_percent / 2) return issue(lane, OP_TEST_UNIT_READY, 0);
    if (choice < feed_other_percent) return issue(lane, OP_WRITE10, 0);
    return issue(lane, write_opcode(), 1024 * $urandom_range(feed_max_kb, feed_min_kb), feed_frame_bytes[lane]);
  endfunction

  // registers
  int reseq_depth = 16;

  // a lower MAX_BURST takes effect in the model only once XFER_RDYs under the old one are out
  task automatic set_register(logic [11:0] address, logic [31:0] value);
    int pages;
    u_ahb.write(address, value);
    case (address)
      R_MAX_BURST: begin
        pages = config_readback(address, value, reseq_depth);
        if (pages < model.max_burst) wait_ns(3000.0);
        model.max_burst = pages;
      end
      R_DONE_TIMEOUT: begin
        if (value[11:0] > model.done_timeout) wait_ns(1000.0);
        model.done_timeout = value[11:0];
      end
      R_ACK_TIMEOUT: begin
        if (value[19:0] > model.ack_timeout) wait_ns(1000.0);
        model.ack_timeout = value[19:0];
      end
      R_PORT_A_ADDR_LO: model.port_addr[0][31:0] = value;
      R_PORT_A_ADDR_HI: model.port_addr[0][63:32] = value;
      R_PORT_B_ADDR_LO: model.port_addr[1][31:0] = value;
      R_PORT_B_ADDR_HI: model.port_addr[1][63:32] = value;
      default: ;
    endcase
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    u_ahb.read(address, value);
  endtask

  function automatic void registers_reset();
    model.max_burst = 4;
    model.ack_timeout = ACK_TIMEOUT_RESET;
    model.done_timeout = DONE_TIMEOUT_RESET;
    model.port_addr[0] = PORT_A_ADDR_RESET;
    model.port_addr[1] = PORT_B_ADDR_RESET;
  endfunction

  // resets
  task automatic power_on();
    rst_n = 0;
    hresetn = 0;
    phy_a_lock = 0;
    phy_b_lock = 0;
    wait_ns(400.0 + $urandom_range(50));
    hresetn = 1;
    wait_ns($urandom_range(20));
    rst_n = 1;
    wait_ns(60.0 + $urandom_range(100));
    phy_a_lock = 1;
    wait_ns($urandom_range(40));
    phy_b_lock = 1;
    wait_identified(0);
    wait_identified(1);
    begin
      logic [31:0] value;
      read_register(R_RESEQ_LIMIT, value);
      reseq_depth = value;
      model.reseq_depth = value;
      if (value < RESEQ_LIMIT_MIN || value > RESEQ_DEPTH_MAX)
        fail($sformatf("RESEQ_LIMIT resets to %0d, outside 8 to 24", value));
    end
    progress($sformatf("both lanes identified, resequencer depth %0d", reseq_depth));
  endtask

  task automatic chip_reset(real low_ns);
    rst_n = 0;
    model.core_reset();
    u_init_a.link_down(1);
    u_init_b.link_down(1);
    wait_ns(low_ns);
    rst_n = 1;
  endtask

  task automatic bus_reset(int cycles);
    @(posedge hclk);
    #1 hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #1 hresetn = 1;
    registers_reset();
    model.counters_exact = 0;
  endtask

  // drop a lane's lock, optionally stopping its clock
  task automatic lane_stop(bit lane, real down_ns, bit stop_clock);
    if (lane) phy_b_lock = 0;
    else phy_a_lock = 0;
    if (stop_clock) begin
      wait_ns(5.0 + $urandom_range(40));
      if (lane) rx_b_run = 0;
      else rx_a_run = 0;
      wait_ns(down_ns);
      if (lane) rx_b_run = 1;
      else rx_a_run = 1;
      repeat (4 + $urandom_range(30)) begin
        if (lane) @(posedge rx_b_clk);
        else @(posedge rx_a_clk);
      end
      wait_ns($urandom_range(7000) / 1000.0);
    end else begin
      wait_ns(down_ns);
    end
    if (lane) phy_b_lock = 1;
    else phy_a_lock = 1;
  endtask

  task automatic backend_idle(int hold_ns, bit stop_clock);
    u_backend.idle_hold_ns = hold_ns;
    u_backend.idle_stop_clock = stop_clock;
    u_backend.idle_now = 1;
    wait_backend_running();
  endtask

  task automatic wait_backend_running();
    int guard = 0;
    @(posedge core_clk);
    while ((be_idle || u_backend.idle_now || u_backend.countdown >= 0 ||
            u_backend.idle_at_request_beat >= 0 || u_backend.idle_after_request_last >= 0) && guard < 200000) begin
      @(posedge core_clk);
      guard++;
    end
  endtask

  // wait until every command is answered and the backend has nothing left
  task automatic wait_quiet(real limit_us);
    realtime start = $realtime;
    while ($realtime - start < limit_us * 1000.0) begin
      if (u_init_a.busy() == 0 && u_init_b.busy() == 0 && u_backend.pending() == 0 &&
          u_init_a.unacked.size() == 0 && u_init_b.unacked.size() == 0 && !be_idle) break;
      core_cycles(64);
    end
    if ($realtime - start >= limit_us * 1000.0)
      fail($sformatf("not quiet after %0.0f us: %0d and %0d commands open, %0d responses pending",
                     limit_us, u_init_a.busy(), u_init_b.busy(), u_backend.pending()));
    wait_ns(3000.0);
  endtask

  // end-of-run checks from the model
  task automatic final_checks(bit expect_all_done = 1);
    int done = 0;
    int lost = 0;
    int task_set_full = 0;
    int refusals = 0;
    logic [31:0] status;
    wait_quiet(600.0);
    foreach (model.commands[serial]) begin
      ssp_command command = model.commands[serial];
      string name = $sformatf("serial %0d lane %0d tag 0x%04h", serial, command.lane, command.tag);
      refusals += command.retries;
      case (command.state)
        CMD_DONE: begin
          done++;
          if (command.command_records != 1)
            fail($sformatf("COMMAND record reached the backend %0d times (%s)", command.command_records, name));
          if (command.has_data() && command.data_next != command.length)
            fail($sformatf("backend got %0d of %0d bytes (%s)", command.data_next, command.length, name));
          if (command.abort_records != 0 && !command.lost_after_response)
            fail($sformatf("completed command got an ABORT (%s)", name));
        end
        CMD_LOST: begin
          lost++;
          if (!command.reset_lost && command.command_records == 1 && command.abort_records != 1)
            fail($sformatf("lost command with a COMMAND record got %0d ABORTs (%s)", command.abort_records, name));
          if (command.abort_records == 1 && !command.abort_done_sent)
            fail($sformatf("ABORT never answered (%s)", name));
        end
        CMD_TASK_SET_FULL: begin
          task_set_full++;
          if (command.command_records != 0) fail($sformatf("TASK SET FULL command reached the backend (%s)", name));
        end
        default: if (expect_all_done)
          fail($sformatf("command never completed, state %s, %0d XFER_RDYs, burst %0d+%0d, sent to %0d, accepted to %0d, backend has %0d of %0d (%s)",
                         command.state.name(), command.xfer_rdys, command.burst_offset, command.burst_length,
                         command.send_offset, command.target_offset, command.data_next, command.length, name));
      endcase
    end
    progress($sformatf("%0d commands completed, %0d lost, %0d TASK SET FULL answers, %0d still refused", done, lost,
                       refusals, task_set_full));
    check_grant_order();

    // status at rest
    read_register(R_STATUS, status);
    if (status[14:8] != 0) fail($sformatf("STATUS shows %0d tags in use at rest", status[14:8]));
    if (status[19:16] != DATA_PAGES) fail($sformatf("STATUS shows %0d data pages free at rest", status[19:16]));
    if (status[28:24] != 0) fail($sformatf("STATUS shows %0d resequencer entries in use at rest", status[28:24]));
    if (status[0] != lane_identified(0) || status[1] != lane_identified(1))
      fail($sformatf("STATUS identified bits %b, lanes %b%b", status[1:0], lane_identified(1), lane_identified(0)));
    if (status[5]) fail("STATUS shows the core in reset");
    if (status[4] != be_idle) fail("STATUS backend idle bit differs from be_idle");
    if (model.counters_exact) check_counters();
    else progress("counters not compared: a lane loss or reset in this run makes them inexact");
  endtask

  // first XFER_RDYs of one lane follow the order in which its COMMANDs arrived
  function automatic void check_grant_order();
    ssp_command writes[$];
    foreach (model.commands[serial]) begin
      ssp_command command = model.commands[serial];
      if (command.state == CMD_DONE && command.has_data() && command.first_xfer_rdy_time > 0) writes.push_back(command);
    end
    foreach (writes[i]) begin
      foreach (writes[k]) begin
        if (writes[i].lane == writes[k].lane && writes[i].eof_time < writes[k].eof_time &&
            writes[i].first_xfer_rdy_time > writes[k].first_xfer_rdy_time) begin
          fail($sformatf("serial %0d got its first XFER_RDY after serial %0d, whose COMMAND came later on lane %0d",
                         writes[i].serial, writes[k].serial, writes[i].lane));
          return;
        end
      end
    end
  endfunction

  task automatic check_counter(logic [11:0] address, string name, int unsigned expected);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) fail($sformatf("%s counter reads %0d, expected %0d", name, value, expected));
  endtask

  task automatic check_counters();
    int errors_before = errors;
    check_counter(R_COMMANDS, "COMMANDS", model.count_commands);
    check_counter(R_XFER_RDYS, "XFER_RDYS", model.count_xfer_rdys);
    check_counter(R_DATA_FRAMES, "DATA_FRAMES", model.count_data_frames);
    check_counter(R_CRC_ERRORS, "CRC_ERRORS", model.count_crc_errors);
    check_counter(R_NAKS_RECEIVED, "NAKS_RECEIVED", model.count_naks_received);
    check_counter(R_ACK_TIMEOUTS, "ACK_TIMEOUTS", model.count_ack_timeouts);
    check_counter(R_TASK_SET_FULL, "TASK_SET_FULL", model.count_task_set_full);
    check_counter(R_RESPONSES_CUT, "RESPONSES_CUT", model.count_responses_cut);
    check_counter(R_DATA_DROPPED, "DATA_DROPPED", model.count_data_dropped);
    if (errors == errors_before) progress("counters match the model");
  endtask

  `include "tb/ssp_tests.svh"
  `include "tb/ssp_close_tests.svh"
  `include "tb/ssp_frame_check_tests.svh"

  initial begin
    #1;
    $display("[%0t] test %s, core period %0.3f ns", $realtime, test, core_period);
    case (test)
      "workload": begin watchdog_us = 2000.0; test_workload(0); end
      "workload_limit8": begin watchdog_us = 2000.0; test_workload(1); end
      "turnaround": begin test_turnaround(); test_response_pacing(); end
      "turnaround_burst_wait": begin power_on(); test_turnaround_burst_wait(); final_checks(); end
      "turnaround_other_lane_queued": begin power_on(); test_turnaround_other_lane_queued(); final_checks(); end
      "response_pacing": begin power_on(); test_response_pacing(); end
      "stop_restart": test_stop_restart();
      "resets": begin test_resets(); test_identify_first_edge(); end
      "identify_first_edge": begin power_on(); test_identify_first_edge(); end
      "link_errors": begin test_link_errors(); test_frame_check(); end
      "frame_check": begin power_on(); test_frame_check(); end
      "credit": test_credit();
      "reseq_depth": test_reseq_depth();
      "order_full_lane_b": begin power_on(); test_order_full_lane_b(); final_checks(); end
      "lane_loss": begin
        test_lane_loss();
        test_loss_xfer_rdy();
        test_loss_response();
        test_identify_after_short_drop();
      end
      "loss_xfer_rdy": begin power_on(); test_loss_xfer_rdy(); end
      "loss_response": begin power_on(); test_loss_response(); end
      "identify_after_short_drop": begin power_on(); test_identify_after_short_drop(); end
      "backend_idle": begin test_backend_idle(); test_response_in_stopped_idle(); end
      "response_in_stopped_idle": begin power_on(); test_response_in_stopped_idle(); end
      "registers": begin test_registers(); test_bus_first_cycle(); test_bus_reset_in_first_cycle_wait(); end
      "bus_first_cycle": begin power_on(); test_bus_first_cycle(); end
      "bus_reset_in_first_cycle_wait": begin power_on(); test_bus_reset_in_first_cycle_wait(); end
      "link_rules": test_link_rules();
      "close_timeout": test_close_timeout();
      "close_break": test_close_break();
      "close_cuts": test_close_cuts();
      "close_resets": test_close_resets();
      "link_rules_close": begin
        test_link_rules();
        close_restart();
        test_close_timeout();
        close_restart();
        test_close_break();
        close_restart();
        test_close_cuts();
        close_restart();
        test_close_resets();
      end
      "close": begin
        test_close_timeout();
        close_restart();
        test_close_break();
        close_restart();
        test_close_cuts();
        close_restart();
        test_close_resets();
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_bench();
  end

endmodule
