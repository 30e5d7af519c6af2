// Bench runs

  // sustained writes on both lanes
  task automatic test_workload(bit limit8);
    real window_us = 100.0;
    longint unsigned beats_start;
    longint unsigned cycles_start;
    longint unsigned beats;
    longint unsigned cycles;
    real percent;
    power_on();
    if (limit8) begin
      set_register(R_RESEQ_LIMIT, 8);
      u_ahb.expect_read(R_RESEQ_LIMIT, 8);
    end
    u_backend.stall_percent = 0;
    u_backend.response_delay_max = 20;
    feed_keep = 2;
    feed_min_kb = 4;
    feed_max_kb = 64;
    feed_enable = '{1, 1};
    progress("writes of 4 KB to 64 KB started on both lanes");
    while (model.data_beats == 0) core_cycles(100);
    wait_ns(10000.0);
    beats_start = model.data_beats;
    cycles_start = u_backend.cycles;
    for (int step = 0; step < 4; step++) begin
      wait_ns(window_us * 250.0);
      progress($sformatf("%0d commands completed, %0d data beats", completed(), model.data_beats));

      // end on small writes, so that the run drains soon after the window
      if (step == 1) feed_max_kb = 8;
    end
    beats = model.data_beats - beats_start;
    cycles = u_backend.cycles - cycles_start;
    feed_enable = '{0, 0};
    percent = 100.0 * beats / cycles;
    $display("FIGURE backend_write_pct %0d", int'($floor(percent)));
    progress($sformatf("%0d write beats in %0d tgt cycles (%0.2f%%)", beats, cycles, percent));
    if (percent < 95.0) fail($sformatf("backend_write_pct %0d is below its target of 95", int'($floor(percent))));
    final_checks();
  endtask

  // Lane A's WRITE ends just after the DATA frame that completes the first
  // burst of lane B's write, so that lane A's allocation meets lane B's wait
  // for its next burst. Lane B's frames of 4 to 12 bytes and to the page end
  // fill the 2-page burst, its last frame is 976 bytes and its next COMMAND
  // follows it. The backend stalls, so the record of the burst's first page
  // is still being accepted when that frame ends.
  task automatic test_turnaround_burst_wait();
    int steps = 24;
    int samples_before = u_init_a.turnaround_samples;
    int worst = 0;
    int records_open = 0;
    int stall_before = u_backend.stall_percent;
    progress("lane A's WRITE ends -1.5 to 4.25 core cycles after lane B's DATA frame that completes a burst, MAX_BURST 2");
    u_init_a.measure_turnaround = 1;
    model.exact_bursts = 1;
    set_register(R_MAX_BURST, 2);
    set_register(R_DONE_TIMEOUT, 4095);
    for (int step = 0; step < steps; step++) begin
      real offset = -1.5 + 0.25 * step;
      ssp_command write_a;
      ssp_command write_b;
      ssp_command next_b;
      ssp_frame last_frame;
      bit record_open;
      int cycles;

      // lane A connected with credit, its COMMAND held
      u_init_a.hold_commands = 1;
      write_a = issue(0, OP_WRITE10, 1024);
      for (int guard = 0; guard < 4000 && !(u_init_a.connected() && u_init_a.credit > 0); guard++) core_cycles(1);
      if (!(u_init_a.connected() && u_init_a.credit > 0)) begin
        fail("lane A has no connection with credit for its held COMMAND");
        u_init_a.hold_commands = 0;
        break;
      end

      // lane B's first burst in short frames, then the SOF of its last frame
      u_init_b.frame_plan = '{4, 8, 12, 8, 4, 12, 976, 12, 4, 8, 12, 8, 4, 976};
      u_backend.stall_percent = 50;
      write_b = issue(1, OP_WRITE10, 3072);
      for (int guard = 0; guard < 20000 && !(u_init_b.frame_active && !u_init_b.current.address &&
           u_init_b.current.command == write_b && u_init_b.current.offset == 1072); guard++) @(posedge rx_b_clk);
      if (!(u_init_b.frame_active && u_init_b.current.command == write_b && u_init_b.current.offset == 1072)) begin
        fail("lane B never sent the DATA frame at offset 1072 that ends its first burst");
        u_init_a.hold_commands = 0;
        break;
      end
      last_frame = u_init_b.current;
      next_b = issue(1, OP_WRITE10, 1024);

      // wait for the dword 21 rx cycles ahead of lane B's EOF, just after the initiator has moved on
      while (u_init_b.frame_active && u_init_b.current == last_frame && u_init_b.position < 232) begin
        @(posedge rx_b_clk);
        #0.1;
      end

      // release lane A's COMMAND, which takes 15 rx cycles from SOF to EOF
      wait_ns(21 * rx_b_period + offset * core_period - 15.5 * rx_a_period - 0.1);
      u_init_a.hold_commands = 0;
      for (int guard = 0; guard < 200 && last_frame.eof_time == 0; guard++) core_cycles(1);
      record_open = u_backend.request.size() > 0 && u_backend.request[0][63:60] == REC_DATA &&
                    u_backend.request[0][59] == 1'b1 && u_backend.request[0][31:0] == 0;
      if (record_open) records_open++;
      u_backend.stall_percent = stall_before;
      for (int guard = 0; guard < 2000 && (u_init_a.busy() + u_init_b.busy() > 0 || u_backend.pending() > 0); guard++)
        core_cycles(16);
      wait_ns(500.0);

      // lane A's turnaround as the bench measures it
      cycles = $ceil((write_a.first_xfer_rdy_time - write_a.eof_time) / core_period - 0.01);
      if (cycles > worst) worst = cycles;
      progress($sformatf("lane A's COMMAND EOF %0.2f core cycles after lane B's, XFER_RDY SOF %0d cycles after it, first page's record %0s",
                         (write_a.eof_time - last_frame.eof_time) / core_period, cycles,
                         record_open ? "being accepted" : "accepted"));
    end
    u_init_a.hold_commands = 0;
    u_init_b.frame_plan.delete();
    u_backend.stall_percent = stall_before;
    set_register(R_DONE_TIMEOUT, 64);
    set_register(R_MAX_BURST, 4);
    progress($sformatf("%0d of %0d turnarounds of lane A measured, worst %0d cycles, %0d with the first page's record being accepted",
                       u_init_a.turnaround_samples - samples_before, steps, worst, records_open));
    if (u_init_a.turnaround_samples - samples_before != steps)
      fail($sformatf("%0d of %0d turnarounds of lane A were measured", u_init_a.turnaround_samples - samples_before,
                     steps));
  endtask

  // both lanes at rest, with no connection open
  task automatic wait_lanes_closed(string label);
    for (int guard = 0; guard < 8000 && (u_init_a.busy() + u_init_b.busy() > 0 || u_backend.pending() > 0 ||
         u_init_a.connected() || u_init_b.connected()); guard++)
      core_cycles(1);
    if (u_init_a.connected() || u_init_b.connected())
      fail($sformatf("%s: a connection is still open, lane A %s, lane B %s", label, u_init_a.connection_name(),
                     u_init_b.connection_name()));
  endtask

  // Lane B's initiator grants no RRDY in a new connection and sends three
  // WRITEs, so that the first two hold their XFER_RDYs in the target (one
  // waiting for credit, one staged) and the third waits for its first burst.
  // Lane A's WRITE then arrives with pages free on an idle lane, in a
  // connection with three RRDYs granted, and lane B grants its RRDYs only
  // 300 core cycles after lane A's COMMAND.
  task automatic test_turnaround_other_lane_queued();
    int rounds = 4;
    int samples_before = u_init_a.turnaround_samples;
    int window_a = u_init_a.credit_window;
    int window_b = u_init_b.credit_window;
    bit measure_b = u_init_b.measure_turnaround;
    int worst = 0;
    int before_credit = 0;
    progress("lane A's WRITE while lane B holds back RRDY with three WRITEs in the target, MAX_BURST 1 to 4");
    u_init_a.measure_turnaround = 1;
    model.exact_bursts = 1;
    set_register(R_DONE_TIMEOUT, 64);
    wait_lanes_closed("before the first round");

    // lane B's XFER_RDYs wait for its own credit, so only lane A's turnaround counts
    u_init_b.measure_turnaround = 0;
    for (int round = 0; round < rounds; round++) begin
      int max_burst = round + 1;
      int pages_least = max_burst == 1 ? 10 : 4;
      int blocks[3];
      ssp_command writes_b[3];
      ssp_command write_a;
      int connections_b;
      int xfer_rdys_b;
      logic [31:0] status;
      realtime credit_time;
      int cycles;
      bit setup_done = 1;

      // lane A to grant three RRDYs and lane B none in their next connections
      u_init_a.credit_window = 3;
      u_init_b.credit_window = 0;
      set_register(R_MAX_BURST, max_burst);
      set_register(R_DONE_TIMEOUT, 4095);

      // lane A connected with credit, its COMMAND held
      u_init_a.hold_commands = 1;
      write_a = issue(0, OP_WRITE10, 512 * (1 + (round + 3) % 4));
      for (int guard = 0; guard < 4000 && !(u_init_a.connected() && u_init_a.credit > 0); guard++) core_cycles(1);
      if (!(u_init_a.connected() && u_init_a.credit > 0 && u_init_a.granted == 3)) begin
        fail($sformatf("MAX_BURST %0d: lane A has no connection with credit and three RRDYs granted for its held COMMAND",
                       max_burst));
        setup_done = 0;
      end

      // lane B's three WRITEs, each acknowledged and its record taken, one after the other
      connections_b = u_init_b.connections;
      xfer_rdys_b = u_init_b.xfer_rdys;
      foreach (writes_b[k]) begin
        if (!setup_done) break;
        blocks[k] = 1 + (round + k) % 4;
        writes_b[k] = issue(1, OP_WRITE10, 512 * blocks[k]);
        for (int guard = 0; guard < 4000 && (writes_b[k].command_records == 0 || u_init_b.unacked.size() > 0); guard++)
          core_cycles(1);
        if (writes_b[k].command_records != 1 || u_init_b.unacked.size() > 0) begin
          fail($sformatf("MAX_BURST %0d: lane B's WRITE %0d was not acknowledged and taken by the backend", max_burst,
                         k + 1));
          setup_done = 0;
        end
      end
      if (setup_done && (u_init_b.connections != connections_b + 1 || u_init_b.granted != 0 ||
                        u_init_b.xfer_rdys != xfer_rdys_b)) begin
        fail($sformatf("MAX_BURST %0d: lane B's WRITEs were not sent in one new connection with no RRDY granted",
                       max_burst));
        setup_done = 0;
      end
      core_cycles(32);
      read_register(R_STATUS, status);
      if (setup_done && status[19:16] < pages_least) begin
        fail($sformatf("MAX_BURST %0d: %0d data pages free before lane A's COMMAND, at least %0d needed", max_burst,
                       status[19:16], pages_least));
        setup_done = 0;
      end

      // lane A's COMMAND, then lane B's RRDYs well after lane A's turnaround
      u_init_a.hold_commands = 0;
      for (int guard = 0; guard < 400 && write_a.eof_time == 0; guard++) core_cycles(1);
      if (setup_done && write_a.eof_time == 0) begin
        fail($sformatf("MAX_BURST %0d: lane A's WRITE was never sent", max_burst));
        setup_done = 0;
      end
      if (write_a.eof_time > 0) wait_ns(write_a.eof_time + 300 * core_period - $realtime);
      credit_time = $realtime;
      u_init_b.credit_window = window_b;
      u_init_b.grant_credit();

      // every write of both lanes done
      for (int guard = 0; guard < 2000 && (u_init_a.busy() + u_init_b.busy() > 0 || u_backend.pending() > 0); guard++)
        core_cycles(16);
      if (u_init_a.busy() + u_init_b.busy() > 0)
        fail($sformatf("MAX_BURST %0d: %0d commands of lane A and %0d of lane B still open", max_burst, u_init_a.busy(),
                       u_init_b.busy()));

      // lane A's turnaround as the bench measures it
      if (write_a.first_xfer_rdy_time == 0) begin
        if (setup_done) fail($sformatf("MAX_BURST %0d: lane A's WRITE got no XFER_RDY", max_burst));
      end else begin
        cycles = $ceil((write_a.first_xfer_rdy_time - write_a.eof_time) / core_period - 0.01);
        if (cycles > worst) worst = cycles;
        if (write_a.first_xfer_rdy_time < credit_time) before_credit++;
        progress($sformatf("MAX_BURST %0d, lane B's WRITEs of %0d, %0d and %0d blocks, %0d pages free: lane A's XFER_RDY SOF %0d cycles after its COMMAND EOF, %0s lane B's RRDYs 300 cycles after that EOF",
                           max_burst, blocks[0], blocks[1], blocks[2], status[19:16], cycles,
                           write_a.first_xfer_rdy_time < credit_time ? "before" : "after"));
      end

      // end the round with both lanes closed
      u_init_a.credit_window = window_a;
      set_register(R_DONE_TIMEOUT, 64);
      wait_lanes_closed($sformatf("after the round with MAX_BURST %0d", max_burst));
    end
    u_init_a.hold_commands = 0;
    u_init_a.credit_window = window_a;
    u_init_b.credit_window = window_b;
    u_init_b.measure_turnaround = measure_b;
    set_register(R_MAX_BURST, 4);
    progress($sformatf("%0d of %0d turnarounds of lane A measured, worst %0d cycles, %0d before lane B's RRDY",
                       u_init_a.turnaround_samples - samples_before, rounds, worst, before_credit));
    if (u_init_a.turnaround_samples - samples_before != rounds)
      fail($sformatf("%0d of %0d turnarounds of lane A were measured", u_init_a.turnaround_samples - samples_before,
                     rounds));
  endtask

  // COMMAND EOF to XFER_RDY SOF
  task automatic test_turnaround();
    int samples;
    int worst;
    power_on();
    u_init_a.measure_turnaround = 1;
    u_init_b.measure_turnaround = 1;
    u_backend.response_delay_max = 5;
    model.exact_bursts = 1;
    fork
      for (int i = 0; i < 16; i++) begin
        ssp_command command = issue(0, write_opcode(), 1024 * $urandom_range(2, 1));
        while (command.state == CMD_SENT || command.state == CMD_QUEUED) core_cycles(8);
        core_cycles($urandom_range(200));
      end
      for (int i = 0; i < 16; i++) begin
        ssp_command command = issue(1, write_opcode(), 1024 * $urandom_range(2, 1));
        while (command.state == CMD_SENT || command.state == CMD_QUEUED) core_cycles(8);
        core_cycles($urandom_range(200));
      end
    join
    test_turnaround_burst_wait();
    test_turnaround_other_lane_queued();
    samples = u_init_a.turnaround_samples + u_init_b.turnaround_samples;
    worst = u_init_a.turnaround_max > u_init_b.turnaround_max ? u_init_a.turnaround_max : u_init_b.turnaround_max;
    progress($sformatf("%0d turnarounds measured", samples));
    if (samples < 20) fail($sformatf("only %0d turnarounds could be measured", samples));
    $display("FIGURE xfer_rdy_cycles %0d", worst);
    final_checks();
  endtask

  // RESPONSE frame pacing on lane A
  // Each frame's content dwords are recorded by their offset from SOF. The
  // ALIGN pair that the transmitter sends after every 2,046 other dwords is
  // followed as well, so that a frame that it may have delayed is left out.
  // An ALIGN outside a frame can only belong to that pair.
  int pacing_since_pair = -1;
  int pacing_pair_left = 0;
  realtime pacing_pair_time = 0;
  realtime pacing_sof_time = 0;
  bit pacing_in_frame = 0;
  bit pacing_lost = 0;
  bit pacing_inserted = 0;
  int pacing_position = 0;
  int pacing_offsets[$];
  int pacing_last[$];
  bit pacing_last_clean = 0;
  int pacing_frames = 0;

  always @(posedge core_clk) begin
    if (!rst_n || !phy_a_lock) begin
      pacing_since_pair = -1;
      pacing_pair_left = 0;
      pacing_in_frame = 0;
    end else begin
      pacing_sample(phy_a_tx_data, phy_a_tx_ctrl);
    end
  end

  function automatic void pacing_sample(logic [31:0] data, logic [3:0] ctrl);
    bit is_prim = ctrl == CTRL_PRIMITIVE && is_primitive(data, ctrl);
    logic [7:0] code = data[23:16];
    bit align = is_prim && code >= P_ALIGN0 && code <= P_ALIGN3;

    // follow the ALIGN pair
    if (pacing_pair_left > 0) begin
      pacing_pair_left--;
      pacing_pair_time = $realtime;
      if (!align) pacing_since_pair = -1;
      else if (pacing_pair_left == 0) pacing_since_pair = 0;
    end else if (align) begin
      if (pacing_since_pair == ALIGN_INTERVAL) begin
        pacing_pair_left = 1;
        pacing_pair_time = $realtime;
      end else if (!pacing_in_frame) begin
        pacing_since_pair = 0;
        pacing_pair_time = $realtime;
      end
    end else if (pacing_since_pair >= 0) begin
      pacing_since_pair++;
      if (pacing_since_pair > ALIGN_INTERVAL) pacing_since_pair = -1;
    end
    if (pacing_since_pair < 0) pacing_lost = 1;

    // record the content dwords of each frame
    if (is_prim && code == P_SOF) begin
      pacing_in_frame = 1;
      pacing_sof_time = $realtime;
      pacing_position = 0;
      pacing_lost = pacing_since_pair < 0;
      pacing_inserted = 0;
      pacing_offsets.delete();
      return;
    end
    if (!pacing_in_frame) return;
    pacing_position++;
    if (is_prim && code == P_EOF) begin
      pacing_in_frame = 0;
      pacing_last = pacing_offsets;
      pacing_last_clean = !pacing_lost && !pacing_inserted && pacing_pair_time < pacing_sof_time - 40 * core_period;
      pacing_frames++;
    end else if (is_prim && !align) begin
      pacing_inserted = 1;
    end else if (!is_prim) begin
      pacing_offsets.push_back(pacing_position);
    end
  endfunction

  // NAK the next RESPONSE frame on lane A, or ACK it, and wait for its EOF
  task automatic pacing_frame(bit nak);
    int frames = pacing_frames;
    int waited = 0;
    u_init_a.nak_next_response = nak;
    while (pacing_frames == frames && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (pacing_frames == frames) begin
      fail("no RESPONSE frame on lane A for 20000 core cycles");
      finish_bench();
    end
    core_cycles(1);
  endtask

  // RESPONSE frames sent again while lane B writes
  // With only lane B's writes and the response reads at the banks, no
  // requester is refused while urgent, so every bank arbiter's pointer stands
  // before the data reader and the response reader wins each meeting with
  // lane B (Unit interfaces, section Data buffer ports). A RESPONSE frame sent
  // again must then keep the pacing that it has with lane B idle. Lane B's
  // DATA frames all carry a bad CRC, so that no page completes and the data
  // reader stays idle. Their words still meet the response reader because
  // frame assembly writes a frame's words before its CRC is known, and
  // without that the check would see no meeting at all.
  task automatic test_response_pacing(int rounds = 160);
    ssp_command command;
    ssp_command writer;
    int baseline[$];
    int clean = 0;
    int differing = 0;
    progress("RESPONSE frames on lane A sent again, with lane B idle and then writing");
    for (int guard = 0; guard < 2 * ALIGN_INTERVAL && pacing_since_pair < 0; guard++) core_cycles(1);
    if (pacing_since_pair < 0) fail("no ALIGN pair seen on lane A outside a frame");

    // hold one 128-byte RESPONSE at the backend
    u_backend.response_length_min = 128;
    u_backend.response_length_max = 128;
    u_backend.hold_responses = 1;
    command = issue(0, OP_TEST_UNIT_READY, 0);
    for (int guard = 0; guard < 2000 && !command.response_planned; guard++) core_cycles(8);
    if (!command.response_planned) fail("the backend got no COMMAND record for the held RESPONSE");

    // measure the pacing with lane B idle
    u_init_a.nak_next_response = 1;
    u_backend.hold_responses = 0;
    pacing_frame(1);
    for (int i = 0; i < 6; i++) begin
      pacing_frame(1);
      if (!pacing_last_clean) continue;
      if (baseline.size() == 0) baseline = pacing_last;
      else if (pacing_last != baseline) fail("RESPONSE frames sent again with lane B idle differ in pacing");
    end
    if (baseline.size() == 0) begin
      fail("no RESPONSE frame with lane B idle was clear of the ALIGN pair");
      return;
    end
    progress($sformatf("with lane B idle: %0d content dwords, the last %0d cycles after SOF", baseline.size(),
                       baseline[baseline.size() - 1]));

    // send only damaged DATA frames on lane B
    u_init_b.hold_data = 1;
    writer = issue(1, OP_WRITE10, 4096);
    for (int guard = 0; guard < 100 && writer.xfer_rdys == 0; guard++) pacing_frame(1);
    if (writer.xfer_rdys == 0) fail("lane B got no XFER_RDY");
    u_init_b.corrupt_percent = 100;
    u_init_b.gap_percent = 10;
    u_init_b.hold_data = 0;
    repeat (3) pacing_frame(1);

    // compare each frame clear of the ALIGN pair with the idle pacing
    for (int i = 0; i < rounds; i++) begin
      pacing_frame(1);
      if (!pacing_last_clean) continue;
      clean++;
      if (pacing_last == baseline) continue;
      differing++;
      if (pacing_last.size() != baseline.size()) begin
        fail($sformatf("RESPONSE frame %0d sent again with lane B writing has %0d content dwords, %0d with lane B idle",
                       i, pacing_last.size(), baseline.size()));
        continue;
      end
      foreach (pacing_last[k]) begin
        if (pacing_last[k] != baseline[k]) begin
          fail($sformatf("RESPONSE frame %0d sent again with lane B writing: content dword %0d %0d cycles after SOF, %0d with lane B idle",
                         i, k, pacing_last[k], baseline[k]));
          break;
        end
      end
    end
    progress($sformatf("%0d of %0d frames clear of the ALIGN pair, %0d paced otherwise than with lane B idle",
                       clean, rounds, differing));
    if (clean < rounds * 3 / 4) fail($sformatf("only %0d of %0d RESPONSE frames were clear of the ALIGN pair", clean, rounds));

    // let both commands complete
    u_init_b.corrupt_percent = 0;
    u_init_b.gap_percent = 0;
    pacing_frame(0);
    u_backend.response_length_min = 24;
    final_checks();
  endtask

  // stop and restart of rx_a, rx_b and tgt under load
  task automatic lane_restart(bit lane);
    wait_ns(8000.0 + $urandom_range(8000));
    while (!(lane ? u_init_b.frame_active : u_init_a.frame_active)) @(posedge core_clk);
    wait_ns($urandom_range(1000));
    lane_stop(lane, 300.0 + $urandom_range(1500), 1);
    wait_identified(lane);
  endtask

  task automatic test_stop_restart();
    power_on();
    u_backend.stall_percent = 5;
    feed_keep = 2;
    feed_min_kb = 4;
    feed_max_kb = 8;
    feed_enable = '{1, 1};
    fork
      for (int i = 0; i < 8; i++) begin
        lane_restart(0);
        progress($sformatf("rx_a stop %0d done", i + 1));
      end
      for (int i = 0; i < 8; i++) begin
        lane_restart(1);
        progress($sformatf("rx_b stop %0d done", i + 1));
      end
      for (int i = 0; i < 8; i++) begin
        wait_ns(8000.0 + $urandom_range(8000));
        while (!be_req_valid) @(posedge tgt_clk);
        repeat ($urandom_range(60)) @(posedge tgt_clk);
        backend_idle(300 + $urandom_range(400), 1);
        progress($sformatf("tgt stop %0d done", i + 1));
      end
    join
    feed_enable = '{0, 0};
    progress($sformatf("ready time at most %0d and %0d rx cycles", u_init_a.ready_cycles_max,
                       u_init_b.ready_cycles_max));
    final_checks();
  endtask

  // one write used to see the core's copy of MAX_BURST
  task automatic probe_burst(int pages);
    ssp_command command;
    model.max_burst = pages;
    model.exact_bursts = 1;
    command = issue(0, OP_WRITE10, 4096);
    while (command.state == CMD_SENT || command.state == CMD_QUEUED) core_cycles(16);
    if (command.state == CMD_DONE && command.xfer_rdys != (4 + pages - 1) / pages)
      fail($sformatf("%0d XFER_RDYs for 4 KB with MAX_BURST %0d", command.xfer_rdys, pages));
    model.exact_bursts = 0;
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    power_on();
    feed_keep = 2;
    feed_min_kb = 2;
    feed_max_kb = 8;
    feed_enable = '{1, 1};
    u_backend.stall_percent = 10;
    wait_ns(10000.0);

    // register bus reset alone, then an access in its first cycle
    progress("hresetn alone in mid-traffic");
    set_register(R_MAX_BURST, 2);
    set_register(R_IRQ_ENABLE, 32'h1FF);
    @(posedge hclk);
    #1 hresetn = 0;
    repeat (4) @(posedge hclk);
    #1 hresetn = 1;
    registers_reset();
    model.counters_exact = 0;
    @(posedge hclk);
    u_ahb.transfer(R_DONE_TIMEOUT, 1, 3'd2, 32'd80, rdata, error);
    if (error) fail("write in the first cycle after hresetn got ERROR");
    u_ahb.expect_read(R_DONE_TIMEOUT, 80, 32'hFFFF_FFFF, "written in the first cycle after hresetn");
    model.done_timeout = 80;
    u_ahb.expect_read(R_MAX_BURST, 4, 32'hFFFF_FFFF, "after hresetn");
    u_ahb.expect_read(R_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "after hresetn");
    wait_ns(10000.0);

    // backend idle alone, with a transfer in the first cycle after it
    progress("be_idle alone in mid-traffic");
    u_backend.stall_percent = 0;
    backend_idle(300, 0);
    wait_ns(10000.0);

    // one lane's lock alone, with an IDENTIFY in its first cycle
    for (int i = 0; i < 4; i++) begin
      ssp_command probe;
      progress($sformatf("phy_a_lock alone in mid-traffic, IDENTIFY in the first rx cycle (%0d)", i));
      u_init_a.eager_identify = 1;
      while (!u_init_a.frame_active) @(posedge core_clk);
      wait_ns($urandom_range(7000) / 1000.0);
      lane_stop(0, 200.0 + $urandom_range(50), 0);
      wait_identified(0);
      probe = issue(0, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 1000 && probe.state != CMD_DONE; guard++) core_cycles(4);
      u_init_a.eager_identify = 0;
      if (probe.state != CMD_DONE) begin
        fail("IDENTIFY sent in the first rx cycle after phy_a_lock rose was not taken");
        lane_stop(0, 200.0, 0);
        wait_identified(0);
      end
      wait_ns(3000.0);
    end

    // chip reset alone, with a register write while it is low
    progress("rst_n alone in mid-traffic");
    feed_enable = '{0, 0};
    fork
      chip_reset(300.0);
      begin
        wait_ns(20.0);
        u_ahb.write(R_MAX_BURST, 2);
        model.max_burst = 2;
        u_ahb.wait_states = 0;
        @(posedge hclk);
        u_ahb.transfer(R_COMMANDS, 0, 3'd2, 0, rdata, error);
        if (rst_n == 0 && (rdata != 0 || u_ahb.wait_states != 0))
          fail($sformatf("COMMANDS read %0d with %0d wait states while rst_n is low", rdata, u_ahb.wait_states));
      end
    join
    @(posedge hclk);
    u_ahb.transfer(R_STATUS, 0, 3'd2, 0, rdata, error);
    if (error) fail("read in the first cycle after rst_n got ERROR");
    wait_identified(0, 2000);
    wait_identified(1, 2000);
    u_ahb.expect_read(R_MAX_BURST, 2, 32'hFFFF_FFFF, "written while rst_n was low");
    probe_burst(2);

    // every reset together at its minimum length
    progress("all resets together at their minimum lengths");
    feed_enable = '{1, 1};
    wait_ns(8000.0);
    fork
      chip_reset(300.0);
      bus_reset(4);
      backend_idle(300, 0);
      lane_stop(0, 2.0, 0);
      lane_stop(1, 2.0, 0);
    join
    feed_enable = '{0, 0};
    u_ahb.expect_read(R_COMMANDS, 0, 32'hFFFF_FFFF, "after all resets");
    wait_identified(0, 2000);
    wait_identified(1, 2000);
    u_ahb.expect_read(R_MAX_BURST, 4, 32'hFFFF_FFFF, "after all resets");
    feed_enable = '{1, 1};
    wait_ns(5000.0);

    // random start states
    for (int i = 0; i < 3; i++) begin
      int kind = $urandom_range(3);
      wait_ns(2000.0 + $urandom_range(8000));
      progress($sformatf("reset kind %0d from a random state", kind));
      case (kind)
        0: chip_reset(300.0 + $urandom_range(200));
        1: bus_reset(4 + $urandom_range(4));
        2: backend_idle(300 + $urandom_range(300), $urandom_range(1));
        default: lane_stop($urandom_range(1), 2.0 + $urandom_range(300), $urandom_range(1));
      endcase
      wait_identified(0, 2000);
      wait_identified(1, 2000);
    end
    feed_enable = '{0, 0};
    wait_quiet(300.0);

    // chip reset in each core cycle of a register crossing
    for (int k = 0; k < 8; k++) begin
      int pages = 1 + k % 4;
      progress($sformatf("rst_n %0d core cycles after a MAX_BURST write", k));
      set_register(R_MAX_BURST, pages);
      core_cycles(k);
      chip_reset(300.0);
      wait_identified(0, 2000);
      wait_identified(1, 2000);
      probe_burst(pages);
    end

    // chip reset in each core cycle of a counter fetch
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      progress($sformatf("rst_n %0d core cycles into a COMMANDS read", k));
      fork
        read_register(R_COMMANDS, value);
        begin
          @(posedge hclk);
          core_cycles(k + 1);
          chip_reset(300.0);
        end
      join
      wait_identified(0, 2000);
      wait_identified(1, 2000);
    end

    // chip reset while a RESPONSE is read from its slot and sent
    u_backend.response_length_min = 120;
    u_backend.response_delay_max = 0;
    for (int k = 0; k < 12; k++) begin
      bit lane = k % 2;
      int records = u_backend.response_records;
      ssp_command probe;
      progress($sformatf("rst_n %0d core cycles after a RESPONSE record for lane %s", 4 * k, lane ? "B" : "A"));
      void'(issue(lane, OP_TEST_UNIT_READY, 0));
      for (int guard = 0; guard < 4000 && u_backend.response_records == records; guard++) core_cycles(1);
      if (u_backend.response_records == records) fail("no RESPONSE record before the reset");
      core_cycles(4 * k);
      chip_reset(300.0);
      wait_identified(0, 2000);
      wait_identified(1, 2000);

      // the next RESPONSEs on both lanes carry their own bytes
      probe = issue(lane, OP_TEST_UNIT_READY, 0);
      void'(issue(!lane, OP_WRITE10, 2048));
      for (int guard = 0; guard < 4000 && probe.state != CMD_DONE; guard++) core_cycles(4);
      if (probe.state != CMD_DONE) fail($sformatf("no RESPONSE after a reset around a RESPONSE (%0d)", k));
      wait_quiet(100.0);
    end
    u_backend.response_length_min = 24;
    u_backend.response_delay_max = 40;

    // register bus reset in each hclk cycle of a crossing
    for (int k = 0; k < 4; k++) begin
      progress($sformatf("hresetn %0d hclk cycles after a MAX_BURST write", k));
      set_register(R_MAX_BURST, 1);
      repeat (k) @(posedge hclk);
      bus_reset(4);
      core_cycles(40);
      probe_burst(4);
    end
    final_checks();
  endtask

  // rx pins as sampled at each rx edge
  logic [35:0] rx_a_sampled;
  logic [35:0] rx_b_sampled;

  always @(posedge rx_a_clk) rx_a_sampled <= {phy_a_rx_ctrl, phy_a_rx_data};
  always @(posedge rx_b_clk) rx_b_sampled <= {phy_b_rx_ctrl, phy_b_rx_data};

  task automatic rx_edge(bit lane);
    if (lane) @(posedge rx_b_clk);
    else @(posedge rx_a_clk);
  endtask

  // The initiator's IDENTIFY with its SOAF on the pins at the first rx edge
  // after phy_X_lock or rst_n rises, on each lane, with the lock dropped for
  // 0.5 to 30 ns or rst_n held low for 300 ns, each ending at three phases
  // of the rx period. The lane must be identified from it and take a command.
  task automatic test_identify_first_edge();
    real low_times[$] = '{0.5, 2.0, 13.0, 30.0, 300.0};
    real phases[$] = '{0.15, 0.5, 0.85};
    progress("IDENTIFY at the first rx edge after phy_X_lock or rst_n rises, both lanes");
    feed_enable = '{0, 0};
    wait_quiet(200.0);
    for (int lane = 0; lane < 2; lane++) begin
      foreach (low_times[kind]) begin
        foreach (phases[phase]) begin
          identify_first_edge_round(lane, kind == low_times.size() - 1, low_times[kind], phases[phase]);
        end
      end
    end
    progress("IDENTIFY at the first rx edge: 30 rounds done");
  endtask

  task automatic identify_first_edge_round(bit lane, bit chip, real low_ns, real phase);
    real period = lane ? rx_b_period : rx_a_period;
    int edges = $rtoi(low_ns / period) + 2;
    string label = $sformatf("lane %s, %s low for %0.1f ns, rising %0.2f of an rx period after an edge",
                             lane ? "B" : "A", chip ? "rst_n" : "lock", low_ns, phase);
    logic [35:0] sampled;
    logic [31:0] status;
    ssp_command probe;

    // Time the end of the reset against the rx edge that launches the SOAF.
    rx_edge(lane);
    fork
      begin
        wait_ns((edges + phase) * period - low_ns);
        if (chip) begin
          chip_reset(low_ns);
        end else begin
          if (lane) phy_b_lock = 0;
          else phy_a_lock = 0;
          wait_ns(low_ns);
          if (lane) phy_b_lock = 1;
          else phy_a_lock = 1;
        end
      end
      begin
        repeat (edges - 1) rx_edge(lane);
        wait_ns(0.1);
        if (lane) u_init_b.place_identify();
        else u_init_a.place_identify();
      end
    join
    rx_edge(lane);
    wait_ns(0.05);
    sampled = lane ? rx_b_sampled : rx_a_sampled;
    if (sampled != {CTRL_PRIMITIVE, primitive_dword(P_SOAF)})
      fail($sformatf("%s: the bench put %09h, not the SOAF, on the pins at the first rx edge", label, sampled));

    // wait for the target's IDENTIFY, then read the lane's STATUS bit
    for (int guard = 0; guard < 2000 && !lane_identified(lane); guard++) core_cycles(1);
    core_cycles(40);
    read_register(R_STATUS, status);
    if (lane) u_init_b.identify_placed = 0;
    else u_init_a.identify_placed = 0;
    if (!lane_identified(lane) || !status[lane]) begin
      fail($sformatf("%s: IDENTIFY at the first rx edge not taken, STATUS %08h, bit %0d expected 1", label, status, lane));
      lane_stop(lane, 200.0, 0);
      wait_identified(lane);
    end else begin
      probe = issue(lane, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 1000 && probe.state != CMD_DONE; guard++) core_cycles(4);
      if (probe.state != CMD_DONE) fail($sformatf("%s: no RESPONSE to a command after the IDENTIFY", label));
    end
    if (chip) wait_identified(!lane, 2000);
  endtask

  // The initiator's IDENTIFY from the first rx edge that counts after a lock
  // drop of 2 to 6 ns with the rx clock running, on each lane in turn, at
  // rest after 0 to 3 commands or with a write's DATA frames on the lane.
  // The lane must be identified from it and take the next command.
  task automatic test_identify_after_short_drop();
    int rounds = 96;
    int missed = 0;
    bit taken;
    progress("IDENTIFY at the first rx edge after lock drops of 2 to 6 ns, both lanes, at rest and busy");
    feed_enable = '{0, 0};
    wait_quiet(200.0);
    for (int round = 0; round < rounds; round++) begin
      bit lane = round % 2;
      real period = lane ? rx_b_period : rx_a_period;
      short_drop_round(lane, (round / 2) % 2, (round / 4) % 4, 2.0 + 0.5 * ((round * 5) % 9),
                       3.05 + period * ((round * 7) % 16) / 17.0, taken);
      if (!taken) missed++;
    end
    progress($sformatf("%0d short drops, %0d IDENTIFYs from the first rx edge not taken", rounds, missed));
    final_checks();
  endtask

  task automatic short_drop_round(bit lane, bit busy, int commands, real low_ns, real gap_ns, output bit taken);
    real period = lane ? rx_b_period : rx_a_period;
    int edges = $rtoi((gap_ns + low_ns) / period) + 2;
    realtime rise_time;
    realtime edge_time;
    string traffic = busy ? "DATA frames on the lane" : $sformatf("at rest after %0d commands", commands);
    string label = $sformatf("lane %s, %s, lock low for %0.2f ns, first rx edge %0.2f ns after the rise",
                             lane ? "B" : "A", traffic, low_ns, gap_ns);
    logic [35:0] sampled;
    logic [31:0] status;
    ssp_command command;
    ssp_command probe;

    // traffic before the drop
    if (busy) begin
      command = issue(lane, OP_WRITE10, 4096 * (commands + 1));
      for (int guard = 0; guard < 4000 && command.send_offset == 0; guard++) core_cycles(1);
      core_cycles($urandom_range(120));
    end else begin
      for (int i = 0; i < commands; i++) void'(issue(lane, i % 2 ? OP_WRITE10 : OP_TEST_UNIT_READY, 1024 * (i % 2) * i));
      for (int guard = 0; guard < 4000 && lane_busy(lane) > 0; guard++) core_cycles(4);
      wait_ns($urandom_range(2000));
    end

    // Drop the lock so that the first rx edge at least 3 ns after the rise
    // comes gap_ns after it, with the SOAF launched at the edge before.
    rx_edge(lane);
    fork
      begin
        wait_ns(edges * period - gap_ns - low_ns);
        if (lane) phy_b_lock = 0;
        else phy_a_lock = 0;
        wait_ns(low_ns);
        if (lane) phy_b_lock = 1;
        else phy_a_lock = 1;
        rise_time = $realtime;
      end
      begin
        repeat (edges - 2) rx_edge(lane);
        wait_ns(0.1);
        if (lane) u_init_b.place_identify();
        else u_init_a.place_identify();
      end
    join
    edge_time = $realtime;
    while (edge_time < rise_time + 3.0) begin
      rx_edge(lane);
      edge_time = $realtime;
    end
    wait_ns(0.05);
    sampled = lane ? rx_b_sampled : rx_a_sampled;
    if (sampled != {CTRL_PRIMITIVE, primitive_dword(P_SOAF)} || edge_time - rise_time > 3.0 + period)
      fail($sformatf("%s: the bench put %09h on the pins %0.2f ns after the rise, not the SOAF at the first rx edge",
                     label, sampled, edge_time - rise_time));

    // the lane identified from that IDENTIFY, then a command through it
    for (int guard = 0; guard < 2000 && !lane_identified(lane); guard++) core_cycles(1);
    core_cycles(40);
    read_register(R_STATUS, status);
    if (lane) u_init_b.identify_placed = 0;
    else u_init_a.identify_placed = 0;
    taken = lane_identified(lane) && status[lane];
    if (!taken) begin
      fail($sformatf("%s: IDENTIFY from the first rx edge not taken, STATUS %08h, bit %0d expected 1", label, status,
                     lane));
      lane_stop(lane, 200.0, 0);
      wait_identified(lane);
    end
    probe = issue(lane, OP_TEST_UNIT_READY, 0);
    for (int guard = 0; guard < 1000 && probe.state != CMD_DONE; guard++) core_cycles(4);
    if (probe.state != CMD_DONE) fail($sformatf("%s: no RESPONSE to a command after the drop", label));
  endtask

  // CRC errors, NAKs, lost ACKs and damaged headers
  task automatic test_link_errors();
    ssp_command command;
    ssp_command other;
    power_on();
    set_register(R_ACK_TIMEOUT, 1500);
    u_ahb.expect_read(R_ACK_TIMEOUT, 1500);

    // random CRC errors and invalid dwords
    progress("CRC errors and invalid dwords on both lanes");
    u_init_a.corrupt_percent = 8;
    u_init_b.corrupt_percent = 8;
    u_init_a.invalid_percent = 4;
    u_init_b.invalid_percent = 4;
    u_init_a.gap_percent = 1;
    u_init_b.gap_percent = 1;
    for (int i = 0; i < 6; i++) begin
      void'(issue(0, write_opcode(), 1024 * $urandom_range(6, 2)));
      void'(issue(1, write_opcode(), 1024 * $urandom_range(6, 2), 1020));
    end
    wait_quiet(400.0);
    u_init_a.corrupt_percent = 0;
    u_init_b.corrupt_percent = 0;
    u_init_a.invalid_percent = 0;
    u_init_b.invalid_percent = 0;

    // NAK of the target's frames
    progress("NAK of XFER_RDY and RESPONSE frames");
    for (int i = 0; i < 3; i++) begin
      u_init_a.nak_next_xfer_rdy = 1;
      u_init_b.nak_next_response = 1;
      void'(issue(0, write_opcode(), 2048 * (i + 1)));
      void'(issue(1, write_opcode(), 2048));
      wait_quiet(200.0);
    end

    // lost ACK of an XFER_RDY with a late initiator
    progress("lost XFER_RDY ACK, DATA sent again below the expected offset");
    u_init_a.lose_next_xfer_rdy_ack = 1;
    u_init_a.late_frames = 2;
    command = issue(0, OP_WRITE10, 4096);
    wait_quiet(200.0);
    u_init_a.late_frames = -1;
    if (command.xfer_rdys != 2) fail($sformatf("lost ACK: %0d XFER_RDYs seen, expected 2", command.xfer_rdys));

    // ACK of an XFER_RDY withheld while the whole burst is sent
    progress("XFER_RDY ACK withheld until ACK_TIMEOUT while its data flows, next burst after the resend");
    u_init_a.lose_next_xfer_rdy_ack = 1;
    command = issue(0, OP_WRITE10, 8192);
    wait_quiet(200.0);
    progress($sformatf("%0d XFER_RDYs, %0d of %0d bytes at the backend", command.xfer_rdys, command.data_next,
                       command.length));
    if (command.state != CMD_DONE || command.xfer_rdys != 3 || command.data_next != command.length)
      fail($sformatf("withheld XFER_RDY ACK: %s with %0d XFER_RDYs, expected the first, its resend and the next burst",
                     command.state.name(), command.xfer_rdys));

    // lost ACK of a RESPONSE
    progress("lost RESPONSE ACK");
    u_init_b.lose_response_acks = 1;
    command = issue(1, OP_WRITE10, 4096);
    wait_quiet(200.0);
    for (int guard = 0; guard < 100 && u_init_b.retransmitted_responses == 0; guard++) wait_ns(500.0);
    if (u_init_b.retransmitted_responses == 0) fail("RESPONSE not sent again after its ACK was lost");

    // two RESPONSEs back to back, neither acknowledged
    progress("two RESPONSE ACKs lost");
    u_backend.hold_responses = 1;
    command = issue(1, OP_TEST_UNIT_READY, 0);
    other = issue(1, OP_TEST_UNIT_READY, 0);
    while (!command.response_planned || !other.response_planned) core_cycles(16);
    u_init_b.lose_response_acks = 2;
    begin
      int resent = u_init_b.retransmitted_responses;
      u_backend.hold_responses = 0;
      wait_quiet(200.0);
      for (int guard = 0; guard < 100 && u_init_b.retransmitted_responses < resent + 2; guard++) wait_ns(500.0);
      if (u_init_b.retransmitted_responses != resent + 2)
        fail($sformatf("%0d RESPONSEs sent again after two ACKs were lost", u_init_b.retransmitted_responses - resent));
    end

    // damaged headers with a good CRC
    progress("DATA frames with damaged offset or index and a good CRC");
    other = issue(0, OP_WRITE10, 16384);
    command = issue(0, OP_WRITE10, 8192);
    other.hold = 1;
    command.hold = 1;
    while (command.xfer_rdys == 0 || other.xfer_rdys == 0) core_cycles(16);
    command.hold = 0;
    while (command.acked_bytes < 2048) core_cycles(4);
    command.hold = 1;
    core_cycles(100);
    while (u_init_a.unacked.size() > 0 || u_init_a.frame_active) core_cycles(4);
    begin
      int expected = command.target_offset;
      u_init_a.inject_damaged(command, expected - 1024, command.transfer_tag, command.serial + 1000);
      u_init_a.inject_damaged(command, 0, command.transfer_tag, command.serial + 1001);
      u_init_a.inject_damaged(command, expected + 1024, command.transfer_tag, command.serial + 1002);
      u_init_a.inject_damaged(command, expected, other.transfer_tag, command.serial + 1003);
      u_init_a.inject_damaged(command, expected, {command.transfer_tag[15:6] + 10'd1, command.transfer_tag[5:0]},
                              command.serial + 1004);
      u_init_b.inject_damaged(command, expected, command.transfer_tag, command.serial + 1005);
    end
    core_cycles(2000);
    command.hold = 0;
    other.hold = 0;
    wait_quiet(200.0);

    // DATA sent again after its page went to another tag
    progress("DATA sent again after a lost ACK, its page regranted");
    u_init_a.lose_ack_next_data = 1;
    command = issue(0, OP_WRITE10, 4096);
    while (command.state != CMD_DONE) core_cycles(16);
    other = issue(0, OP_WRITE10, 8192);
    other.hold = 1;
    while (other.xfer_rdys == 0) core_cycles(16);
    u_init_a.send_late_copies();
    core_cycles(1500);
    other.hold = 0;
    wait_quiet(200.0);
    final_checks();
  endtask

  // TASK SET FULL and non-data commands
  task automatic test_credit();
    int held;
    logic [31:0] status;
    power_on();
    u_backend.stall_percent = 10;

    // both initiators queue 40 WRITEs
    progress("40 WRITEs queued on each lane");
    u_init_a.max_outstanding = 40;
    u_init_b.max_outstanding = 40;
    u_backend.hold_responses = 1;
    for (int i = 0; i < 40; i++) begin
      void'(issue(0, write_opcode(), 512 * $urandom_range(2, 1)));
      void'(issue(1, write_opcode(), 512 * $urandom_range(2, 1)));
      if (i % 8 == 0) begin
        void'(issue(0, OP_TEST_UNIT_READY, 0));
        void'(issue(1, OP_WRITE16, 0));
      end
    end
    wait_ns(15000.0);
    u_backend.hold_responses = 0;
    for (int round = 0; round < 40; round++) begin
      wait_ns(5000.0);
      held = u_init_a.requeue_task_set_full() + u_init_b.requeue_task_set_full();
      progress($sformatf("%0d completed, %0d TASK SET FULL so far, %0d sent again", completed(),
                         u_init_a.task_set_full + u_init_b.task_set_full, held));
      if (u_init_a.busy() + u_init_b.busy() == 0) break;
    end
    wait_quiet(400.0);
    if (u_init_a.task_set_full + u_init_b.task_set_full == 0)
      fail("80 queued WRITEs met no TASK SET FULL");

    // bad COMMAND frames on both lanes while 40 and more tags are held
    progress("bad COMMAND frames with 40 tags held");
    u_backend.hold_responses = 1;
    u_init_a.max_outstanding = 64;
    u_init_b.max_outstanding = 64;
    for (int i = 0; i < 40; i++) void'(issue(i < 20 ? 0 : 1, OP_TEST_UNIT_READY, 0));
    held = 0;
    for (int guard = 0; guard < 400 && held < 40; guard++) begin
      core_cycles(64);
      held = 0;
      foreach (model.commands[serial]) if (model.commands[serial].index_busy) held++;
    end
    if (held < 40) fail($sformatf("only %0d tags held before the bad COMMAND frames", held));
    for (int round = 0; round < 3; round++) begin
      u_init_a.corrupt_commands = 2;
      u_init_b.corrupt_commands = 2;
      for (int i = 0; i < 3; i++) begin
        void'(issue(0, OP_TEST_UNIT_READY, 0));
        void'(issue(1, OP_TEST_UNIT_READY, 0));
      end
      while (u_init_a.queued.size() + u_init_b.queued.size() > 0) core_cycles(16);
      core_cycles(500);
    end
    read_register(R_STATUS, status);
    progress($sformatf("%0d tags in use after 12 bad COMMAND frames", status[14:8]));
    if (status[14:8] != 58) fail($sformatf("STATUS shows %0d tags in use with 58 commands held", status[14:8]));
    u_backend.hold_responses = 0;
    wait_quiet(200.0);
    read_register(R_STATUS, status);
    if (status[14:8] != 0) fail($sformatf("STATUS shows %0d tags in use after the bad COMMAND frames", status[14:8]));

    // all tags held, then two COMMANDs back to back on two credits
    progress("64 tags held, two COMMANDs back to back");
    u_backend.hold_responses = 1;
    u_init_a.max_outstanding = 64;
    u_init_b.max_outstanding = 64;
    for (int i = 0; i < 32; i++) begin
      void'(issue(0, OP_TEST_UNIT_READY, 0));
      void'(issue(1, OP_TEST_UNIT_READY, 0));
    end
    held = 0;
    for (int guard = 0; guard < 400 && held < 64; guard++) begin
      core_cycles(64);
      held = 0;
      foreach (model.commands[serial]) if (model.commands[serial].index_busy) held++;
    end
    if (held < 64) fail($sformatf("only %0d tags held before the TASK SET FULL case", held));
    read_register(R_STATUS, status);
    if (status[14:8] != 64) fail($sformatf("STATUS shows %0d tags in use with 64 held", status[14:8]));
    u_init_a.hold_commands = 1;
    held = u_init_a.task_set_full;
    begin
      ssp_command first = issue(0, OP_TEST_UNIT_READY, 0);
      ssp_command second = issue(0, OP_WRITE10, 4096);
      logic [31:0] refused_before;
      logic [31:0] refused_after;
      int answers;
      int errors_before = errors;
      read_register(R_TASK_SET_FULL, refused_before);
      for (int guard = 0; guard < 2000 && u_init_a.credit < 2; guard++) core_cycles(1);
      if (u_init_a.credit < 2) fail($sformatf("only %0d credits granted with every tag in use", u_init_a.credit));

      // the first TASK SET FULL is answered with NAK and must come again
      u_init_a.nak_next_response = 1;
      u_init_a.hold_commands = 0;
      for (int guard = 0; guard < 2000 && u_init_a.task_set_full < held + 2; guard++) core_cycles(1);
      answers = u_init_a.task_set_full - held;
      progress($sformatf("back-to-back COMMANDs (serial %0d and %0d) ended %s and %s, %0d TASK SET FULL answers",
                         first.serial, second.serial, first.state.name(), second.state.name(), answers));
      if (first.state != CMD_TASK_SET_FULL || second.state != CMD_TASK_SET_FULL || answers != 2)
        fail($sformatf("back-to-back COMMANDs with every tag in use ended %s and %s, %0d TASK SET FULL answers",
                       first.state.name(), second.state.name(), answers));
      if (first.retries != 1 || second.retries != 1 || first.command_records != 0 || second.command_records != 0)
        fail($sformatf("back-to-back COMMANDs refused %0d and %0d times, %0d and %0d COMMAND records", first.retries,
                       second.retries, first.command_records, second.command_records));
      read_register(R_TASK_SET_FULL, refused_after);
      if (refused_after - refused_before != 2)
        fail($sformatf("TASK_SET_FULL counter rose by %0d for the two back-to-back COMMANDs", refused_after - refused_before));
      if (errors == errors_before)
        progress("both back-to-back COMMANDs got TASK SET FULL, the first after a NAK and a resend, counted twice");
    end
    u_backend.hold_responses = 0;
    wait_quiet(200.0);
    void'(u_init_a.requeue_task_set_full());
    void'(u_init_b.requeue_task_set_full());
    wait_quiet(200.0);
    final_checks();
  endtask

  // resequencer limit, page collisions and odd frame lengths
  task automatic test_reseq_depth();
    int entries_max = 0;
    int pages_min = DATA_PAGES;
    logic [31:0] status;
    power_on();
    set_register(R_RESEQ_LIMIT, 8);
    set_register(R_MAX_BURST, 1);
    u_ahb.expect_read(R_RESEQ_LIMIT, 8);
    u_backend.response_delay_max = 0;
    u_backend.stall_percent = 20;
    feed_frame_bytes = '{1020, 508};
    feed_keep = 6;
    feed_min_kb = 2;
    feed_max_kb = 4;
    feed_enable = '{1, 1};
    progress("RESEQ_LIMIT 8, one page a burst, frames of 1,020 and 508 bytes");
    for (int i = 0; i < 100; i++) begin
      read_register(R_STATUS, status);
      if (status[28:24] > 8) fail($sformatf("%0d resequencer entries in use with RESEQ_LIMIT 8", status[28:24]));
      if (status[28:24] > entries_max) entries_max = status[28:24];
      if (status[19:16] < pages_min) pages_min = status[19:16];
      if (status[19:16] > DATA_PAGES) fail($sformatf("STATUS shows %0d pages free", status[19:16]));
      wait_ns(500.0);
    end
    progress($sformatf("at most %0d entries in use, at least %0d pages free", entries_max, pages_min));
    if (entries_max < 8) fail($sformatf("writes never filled the 8 resequencer entries (at most %0d)", entries_max));

    progress("full depth, four pages a burst, responses racing both lanes");
    set_register(R_RESEQ_LIMIT, 31);
    u_ahb.expect_read(R_RESEQ_LIMIT, reseq_depth);
    set_register(R_MAX_BURST, 4);
    feed_frame_bytes = '{1024, 1020};
    feed_other_percent = 20;
    feed_keep = 4;
    feed_max_kb = 16;
    entries_max = 0;
    for (int i = 0; i < 40; i++) begin
      read_register(R_STATUS, status);
      if (status[28:24] > reseq_depth) fail($sformatf("%0d resequencer entries in use", status[28:24]));
      if (status[28:24] > entries_max) entries_max = status[28:24];
      wait_ns(1000.0);
    end
    progress($sformatf("at most %0d entries in use", entries_max));
    feed_enable = '{0, 0};
    wait_quiet(200.0);

    // started writes waiting for their next burst get it in COMMAND order
    progress("two blockers hold eight pages, four of six 4 KB writes finish their first burst in reverse order");
    u_init_a.max_outstanding = 16;
    begin
      ssp_command blockers[2];
      ssp_command writes[6];
      int guard;
      int granted;
      set_register(R_MAX_BURST, 4);
      foreach (blockers[i]) begin
        blockers[i] = issue(0, OP_WRITE10, 4096);
        blockers[i].hold = 1;
      end
      for (guard = 0; guard < 4000 && (blockers[0].xfer_rdys == 0 || blockers[1].xfer_rdys == 0); guard++)
        core_cycles(8);
      set_register(R_MAX_BURST, 1);
      foreach (writes[i]) begin
        writes[i] = issue(0, OP_WRITE10, 4096);
        writes[i].hold = 1;
      end
      for (guard = 0; guard < 4000 && writes[3].xfer_rdys == 0; guard++) core_cycles(8);
      core_cycles(200);
      u_backend.stall_percent = 100;
      for (int i = 3; i >= 0; i--) begin
        writes[i].hold = 0;
        for (guard = 0; guard < 4000 && writes[i].target_offset < 1024; guard++) core_cycles(4);
        writes[i].hold = 1;
      end
      core_cycles(500);
      foreach (writes[i])
        if (writes[i].xfer_rdys != (i < 4) || writes[i].target_offset != (i < 4 ? 1024 : 0))
          fail($sformatf("write %0d of the order case: %0d XFER_RDYs, %0d bytes accepted with no page free", i,
                         writes[i].xfer_rdys, writes[i].target_offset));

      // each of the four pages that the backend frees goes to the oldest waiting write
      u_backend.stall_percent = 0;
      for (guard = 0; guard < 4000; guard++) begin
        granted = 0;
        foreach (writes[i]) if (writes[i].xfer_rdys > (i < 4)) granted++;
        if (granted == 4) break;
        core_cycles(8);
      end
      core_cycles(500);
      progress($sformatf("%0d bursts granted after the backend ran, to writes %0d %0d %0d %0d %0d %0d", granted,
                         writes[0].xfer_rdys - 1, writes[1].xfer_rdys - 1, writes[2].xfer_rdys - 1,
                         writes[3].xfer_rdys - 1, writes[4].xfer_rdys, writes[5].xfer_rdys));
      for (int i = 0; i < 4; i++)
        if (writes[i].xfer_rdys != 2 || (i > 0 && writes[i - 1].next_xfer_rdy_time > writes[i].next_xfer_rdy_time))
          fail($sformatf("second burst of write %0d (serial %0d): %0d XFER_RDYs, at %0.1f ns, after the younger ones",
                         i, writes[i].serial, writes[i].xfer_rdys, writes[i].next_xfer_rdy_time));
      if (writes[4].xfer_rdys != 0 || writes[5].xfer_rdys != 0)
        fail("a younger write got a page while older started writes waited");
      foreach (blockers[i]) blockers[i].hold = 0;
      foreach (writes[i]) writes[i].hold = 0;
    end
    test_order_full_lane_b();
    final_checks();
  endtask

  // Lane B's order list at its depth
  // Two writes leave the list first, the older one while the younger is
  // still in it. Then as many 3 KB writes as there are resequencer entries
  // take their first burst with their data held, so that every slot of the
  // list is taken. Each write is let go for its first burst alone, in
  // COMMAND order, and every one must get its second burst while all are
  // still in the list, and its third once the data flows.
  task automatic test_order_full_lane_b();
    ssp_command pair[2];
    ssp_command writes[];
    int count = reseq_depth;
    int guard;
    int errors_before = errors;
    progress($sformatf("lane B's order list filled with %0d started writes of three bursts, MAX_BURST 1", count));
    wait_quiet(200.0);
    set_register(R_MAX_BURST, 1);
    u_backend.stall_percent = 0;
    u_init_b.max_outstanding = 16;

    // two started writes, the older one leaving the list first
    foreach (pair[i]) begin
      pair[i] = issue(1, OP_WRITE10, 2048);
      pair[i].hold = 1;
    end
    for (guard = 0; guard < 4000 && (pair[0].xfer_rdys == 0 || pair[1].xfer_rdys == 0); guard++) core_cycles(8);
    pair[0].hold = 0;
    for (guard = 0; guard < 4000 && pair[0].state != CMD_DONE; guard++) core_cycles(8);
    pair[1].hold = 0;
    for (guard = 0; guard < 4000 && pair[1].state != CMD_DONE; guard++) core_cycles(8);
    if (pair[0].state != CMD_DONE || pair[1].state != CMD_DONE)
      fail($sformatf("lane B's two 2 KB writes ended %s and %s", pair[0].state.name(), pair[1].state.name()));

    // every slot taken by a write whose first burst is granted
    writes = new[count];
    foreach (writes[i]) begin
      writes[i] = issue(1, OP_WRITE10, 3072);
      writes[i].hold = 1;
    end
    for (guard = 0; guard < 4000 && writes[count - 1].xfer_rdys == 0; guard++) core_cycles(8);
    core_cycles(200);
    foreach (writes[i])
      if (writes[i].xfer_rdys != 1)
        fail($sformatf("write %0d of %0d on lane B (serial %0d) has %0d XFER_RDYs with its data held", i + 1, count,
                       writes[i].serial, writes[i].xfer_rdys));

    // first bursts one at a time, so that no write leaves the list yet
    foreach (writes[i]) begin
      writes[i].hold = 0;
      for (guard = 0; guard < 4000 && writes[i].send_offset < 1024; guard++) core_cycles(1);
      writes[i].hold = 1;
    end
    for (guard = 0; guard < 4000; guard++) begin
      int granted = 0;
      foreach (writes[i]) if (writes[i].xfer_rdys >= 2) granted++;
      if (granted == count) break;
      core_cycles(8);
    end
    core_cycles(200);
    foreach (writes[i])
      if (writes[i].xfer_rdys != 2)
        fail($sformatf("write %0d of %0d on lane B (serial %0d) has %0d XFER_RDYs after its first burst, 2 expected",
                       i + 1, count, writes[i].serial, writes[i].xfer_rdys));

    // the rest of the data
    foreach (writes[i]) writes[i].hold = 0;
    for (guard = 0; guard < 4000; guard++) begin
      int done = 0;
      foreach (writes[i]) if (writes[i].state == CMD_DONE) done++;
      if (done == count) break;
      core_cycles(8);
    end
    foreach (writes[i])
      if (writes[i].state != CMD_DONE || writes[i].xfer_rdys != 3)
        fail($sformatf("write %0d of %0d on lane B (serial %0d) ended %s with %0d XFER_RDYs and %0d of 3072 bytes at the backend",
                       i + 1, count, writes[i].serial, writes[i].state.name(), writes[i].xfer_rdys,
                       writes[i].data_next));
    set_register(R_MAX_BURST, 4);
    if (errors == errors_before)
      progress($sformatf("all %0d writes got their bursts with lane B's order list full", count));
  endtask

  // lane loss cases
  task automatic test_lane_loss();
    ssp_command command;
    ssp_command old_write;
    int old_index;
    bit reused;
    int phases = 12;
    logic [31:0] status;
    power_on();

    // short drops in every core phase
    feed_keep = 4;
    feed_min_kb = 4;
    feed_max_kb = 16;
    feed_enable = '{1, 1};
    for (int k = 0; k < phases; k++) begin
      bit lane = k % 2;
      wait_ns(3000.0 + $urandom_range(3000));
      @(posedge core_clk);
      wait_ns(core_period * k / phases);
      progress($sformatf("lock %s drop of %0.2f ns at core phase %0d/%0d", lane ? "B" : "A",
                         core_period * (0.2 + 0.06 * k), k, phases));
      lane_stop(lane, core_period * (0.2 + 0.06 * k), 0);
      wait_identified(lane, 400);
    end

    // COMMAND during the release scan
    progress("COMMAND arriving during the release scan");
    feed_enable = '{0, 1};
    u_init_a.max_outstanding = 32;
    for (int i = 0; i < 24; i++) begin
      command = issue(0, OP_WRITE10, 8192);
      command.hold = 1;
    end
    while (u_init_a.queued.size() > 0) core_cycles(16);
    wait_ns(5000.0);
    lane_stop(0, 3.0, 0);
    command = issue(0, OP_TEST_UNIT_READY, 0);
    old_write = issue(0, OP_WRITE10, 4096);
    wait_identified(0, 400);
    while (command.state == CMD_QUEUED || command.state == CMD_SENT) core_cycles(8);
    while (old_write.state == CMD_QUEUED || old_write.state == CMD_SENT) core_cycles(8);
    if (command.state != CMD_DONE || old_write.state != CMD_DONE)
      fail("a command sent during the release scan did not complete");

    // RESPONSE in flight when the lane is lost
    for (int beat = 0; beat < 4; beat += 2) begin
      progress($sformatf("lane A lost at beat %0d of a RESPONSE record", beat));
      command = issue(0, OP_WRITE10, 4096);
      u_backend.watch_lane = 0;
      u_backend.watch_beat = beat;
      u_backend.watch_lane_valid = 1;
      @(u_backend.response_beat_event);
      wait_ns($urandom_range(30));
      lane_stop(0, 50.0, 0);
      wait_identified(0, 400);
      wait_ns(2000.0);
    end
    for (int delay = 0; delay < 3; delay++) begin
      progress($sformatf("lane A lost %0d ns after a RESPONSE record", 200 * delay));
      command = issue(0, OP_TEST_UNIT_READY, 0);
      while (!command.response_sent && command.state == CMD_SENT || command.state == CMD_QUEUED) core_cycles(1);
      wait_ns(200.0 * delay);
      lane_stop(0, 50.0, 0);
      wait_identified(0, 400);
    end
    feed_enable = '{0, 0};
    wait_quiet(200.0);

    // tag reused after loss must not take the old write's DATA
    progress("old DATA on a tag reused after lane loss");
    old_write = issue(0, OP_WRITE10, 8192);
    old_write.hold = 1;
    while (old_write.xfer_rdys == 0) core_cycles(8);
    old_index = old_write.transfer_tag[5:0];
    lane_stop(0, 50.0, 0);
    wait_identified(0, 400);
    wait_ns(3000.0);
    reused = 0;
    for (int attempt = 0; attempt < 70 && !reused; attempt++) begin
      command = u_init_a.add_command_with_tag(old_write.tag, OP_WRITE10, 8192);
      command.hold = 1;
      while (command.xfer_rdys == 0 && command.state == CMD_SENT || command.state == CMD_QUEUED) core_cycles(8);
      reused = command.transfer_tag[5:0] == old_index;
      if (!reused) begin
        command.hold = 0;
        while (command.state == CMD_SENT) core_cycles(8);
      end
    end
    if (!reused) fail($sformatf("index %0d never given again after the loss", old_index));
    else begin
      progress($sformatf("index %0d given again, old transfer tag %04h, new %04h", old_index,
                         old_write.transfer_tag, command.transfer_tag));
      u_init_a.inject_damaged(command, 0, old_write.transfer_tag, old_write.serial);
      core_cycles(1500);
      command.hold = 0;
    end
    wait_quiet(200.0);

    // lane A lost while a COMMAND's tag is being allocated, 40 tags held on lane B
    progress("lane A lost 0 to 15 core cycles after a COMMAND frame, 40 tags held on lane B");
    u_backend.hold_responses = 1;
    u_init_b.max_outstanding = 64;
    for (int i = 0; i < 40; i++) void'(issue(1, OP_TEST_UNIT_READY, 0));
    for (int guard = 0; guard < 400 && u_init_b.queued.size() > 0; guard++) core_cycles(64);
    core_cycles(500);
    for (int k = 0; k < 16; k++) begin
      command = issue(0, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 4000 && command.eof_time == 0; guard++) core_cycles(1);
      core_cycles(k);
      lane_stop(0, 3.0, 0);
      wait_identified(0, 600);
    end

    // new COMMANDs on both lanes must find no index that lane B still holds
    for (int i = 0; i < 6; i++) begin
      void'(issue(0, OP_TEST_UNIT_READY, 0));
      void'(issue(1, OP_TEST_UNIT_READY, 0));
    end
    for (int guard = 0; guard < 400 && u_init_a.queued.size() + u_init_b.queued.size() > 0; guard++) core_cycles(64);
    core_cycles(500);
    u_backend.hold_responses = 0;
    wait_quiet(200.0);

    // drop each lane around the allocation of every index in turn
    u_init_a.max_outstanding = 64;
    u_init_b.max_outstanding = 64;
    for (int lane = 0; lane < 2; lane++) begin
      int delay = 0;
      int drops = 0;
      string name = lane ? "B" : "A";
      string order = "lowest";
      if (lane) order = "highest";
      progress($sformatf("lane %s lost around the allocation of a COMMAND on each index, ABORT_DONEs held", name));

      // hold ABORT_DONE, so that every index lost with a COMMAND record stays in use
      u_backend.hold_responses = 1;
      for (int step = 0; step < TAGS; step++) begin
        int index = lane ? TAGS - 1 - step : step;
        bit taken = 0;

        // A COMMAND lost without a record moves the next drop one core cycle later, and each index starts two
        // cycles before the drop that let the last one through, so that some drop falls between the frame's end
        // and its allocation.
        for (int attempt = 0; attempt < 12 && !taken; attempt++) begin
          command = issue(lane, OP_TEST_UNIT_READY, 0);
          for (int guard = 0; guard < 4000 && command.eof_time == 0; guard++) core_cycles(1);
          core_cycles(delay);
          lane_stop(lane, 3.0, 0);
          drops++;
          wait_identified(lane, 600);
          core_cycles(40);
          for (int guard = 0; guard < 400 && command.command_records > 0 && command.abort_records == 0; guard++)
            core_cycles(1);
          taken = command.command_records > 0;
          if (!taken) delay++;
        end
        if (!taken) begin
          fail($sformatf("no COMMAND of lane %s reached the backend in 12 drops at index %0d", name, index));
          break;
        end
        if (command.index != index) begin
          fail($sformatf("lane %s COMMAND took index %0d, where the %s free index is %0d", name, command.index, order,
                         index));
          break;
        end
        delay = delay > 2 ? delay - 2 : 0;
      end
      read_register(R_STATUS, status);
      progress($sformatf("%0d drops, STATUS shows %0d tags in use, the backend holds %0d", drops, status[14:8],
                         tags_held()));
      if (status[14:8] != tags_held())
        fail($sformatf("STATUS shows %0d tags in use while the backend holds %0d", status[14:8], tags_held()));
      u_backend.hold_responses = 0;
      wait_quiet(200.0);
    end

    // take all 64 tags again after the drops
    progress("64 COMMANDs held after the drops");
    u_backend.hold_responses = 1;
    for (int i = 0; i < 32; i++) begin
      void'(issue(0, OP_TEST_UNIT_READY, 0));
      void'(issue(1, OP_TEST_UNIT_READY, 0));
    end
    for (int guard = 0; guard < 400 && tags_held() < 64; guard++) core_cycles(64);
    read_register(R_STATUS, status);
    if (tags_held() != 64 || status[14:8] != 64)
      fail($sformatf("%0d of 64 COMMANDs took a tag after the drops, STATUS shows %0d in use", tags_held(),
                     status[14:8]));
    u_backend.hold_responses = 0;
    wait_quiet(200.0);

    // lock A chatters after a WRITE's COMMAND record, with ABORT_DONE up to 4 us late
    progress("lock A drops twice within 40 core cycles, then four times, after a WRITE's COMMAND record");
    u_backend.response_delay_max = 400;
    old_write = issue(0, OP_WRITE10, 8192);
    old_write.hold = 1;
    for (int guard = 0; guard < 4000 && old_write.command_records == 0; guard++) core_cycles(1);
    if (old_write.command_records == 0) fail("the WRITE's COMMAND record never reached the backend");
    old_index = old_write.index;
    u_init_a.dead_tag[old_write.tag] = 1;
    lane_stop(0, 3.0, 0);
    core_cycles(20);
    lane_stop(0, 3.0, 0);
    for (int i = 0; i < 4; i++) begin
      core_cycles(40);
      lane_stop(0, 3.0, 0);
    end
    wait_identified(0, 600);
    for (int i = 0; i < 8; i++) void'(issue(0, i % 2 ? OP_TEST_UNIT_READY : OP_WRITE10, 2048));
    wait_quiet(200.0);
    u_backend.response_delay_max = 40;
    progress($sformatf("chattered WRITE on index %0d ended %s with %0d ABORT, ABORT_DONE %0s", old_index,
                       old_write.state.name(), old_write.abort_records, old_write.abort_done_sent ? "sent" : "missing"));
    if (old_write.state != CMD_LOST || old_write.abort_records != 1 || !old_write.abort_done_sent)
      fail($sformatf("WRITE lost to a chattering lock ended %s with %0d ABORT records", old_write.state.name(),
                     old_write.abort_records));
    final_checks();
  endtask

  // Lane B lost while a WRITE's allocation is in the tag engine's pipeline.
  // The lock drops 5 to 13 core cycles after the COMMAND's EOF, with the rx
  // clock running, so that some allocation is issued in the cycle before the
  // loss is seen and reaches its modify stage after the epoch bump.
  task automatic test_loss_xfer_rdy();
    ssp_command command;
    real drops_ns[5] = '{0.5, 3.0, 7.0, 15.0, 30.0};
    int steps = 0;
    int stale = 0;
    progress("lane B lost 5 to 13 core cycles after the EOF of a WRITE(10) with TAG 0003");
    for (int quarter = 0; quarter <= 32; quarter++) begin
      foreach (drops_ns[k]) begin
        real offset = 5.0 + 0.25 * quarter;
        int xfer_rdys_before;
        u_init_b.dead_tag[16'h0003] = 0;
        command = u_init_b.add_command_with_tag(16'h0003, OP_WRITE10, 1024);
        for (int guard = 0; guard < 4000 && command.eof_time == 0; guard++) core_cycles(1);
        if (command.eof_time == 0) begin
          fail("lane B's WRITE with TAG 0003 was never sent");
          return;
        end

        // drop the lock at the offset, then count every XFER_RDY of lane B
        wait_ns(command.eof_time + offset * core_period - $realtime);
        xfer_rdys_before = u_init_b.xfer_rdys;
        u_init_b.dead_tag[16'h0003] = 1;
        lane_stop(1, drops_ns[k], 0);
        wait_identified(1, 600);
        wait_ns(1500.0);
        steps++;
        if (u_init_b.xfer_rdys != xfer_rdys_before) begin
          stale++;
          fail($sformatf("%0d XFER_RDY for TAG 0003 after lane B's loss, expected none (lock dropped %0.2f core cycles after the COMMAND EOF for %0.1f ns)",
                         u_init_b.xfer_rdys - xfer_rdys_before, offset, drops_ns[k]));
        end
      end
    end
    progress($sformatf("%0d drops of lock B after the WRITE's EOF, %0d followed by an XFER_RDY for the released tag",
                       steps, stale));
    final_checks();
  endtask

  // Lane A lost while the check of a RESPONSE record is in the tag engine's
  // pipeline. The lock drops 10 to 40 core cycles after the backend has sent
  // the record of TAG 000c on index 0, the ABORT is answered within 10 tgt
  // cycles, and TAG 000d is sent as soon as lane A is identified again, so
  // that it takes index 0.
  task automatic test_loss_response();
    ssp_command old_command;
    ssp_command command;
    real drops_ns[4] = '{0.5, 4.0, 12.0, 30.0};
    int steps = 0;
    int stale = 0;
    int reused = 0;
    progress("lane A lost 10 to 40 core cycles after the RESPONSE record of TAG 000c, TAG 000d sent after it");
    u_backend.response_delay_max = 10;
    for (int quarter = 0; quarter <= 120; quarter++) begin
      real offset = 10.0 + 0.25 * quarter;
      real drop_ns = drops_ns[quarter % 4];
      int frames_before;
      u_init_a.dead_tag[16'h000c] = 0;
      old_command = u_init_a.add_command_with_tag(16'h000c, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 4000 && !old_command.response_sent; guard++) core_cycles(1);
      if (!old_command.response_sent) begin
        fail("the backend never sent the RESPONSE record of TAG 000c");
        return;
      end

      // drop the lock at the offset, with TAG 000d queued behind the loss
      wait_ns(old_command.response_sent_time + offset * core_period - $realtime);
      frames_before = u_init_a.response_frames.exists(16'h000c) ? u_init_a.response_frames[16'h000c] : 0;
      u_init_a.dead_tag[16'h000c] = 1;
      lane_stop(0, drop_ns, 0);
      command = u_init_a.add_command_with_tag(16'h000d, OP_TEST_UNIT_READY, 0);
      wait_identified(0, 600);
      for (int guard = 0; guard < 400 && command.state != CMD_DONE; guard++) core_cycles(8);
      steps++;
      if (command.index == 0 && old_command.index == 0) reused++;
      if ((u_init_a.response_frames.exists(16'h000c) ? u_init_a.response_frames[16'h000c] : 0) != frames_before) begin
        stale++;
        fail($sformatf("RESPONSE for TAG 000c after lane A's loss, expected none (lock dropped %0.2f core cycles after its record for %0.1f ns)",
                       offset, drop_ns));
      end
      if (command.state != CMD_DONE)
        fail($sformatf("TAG 000d on index %0d not answered within 21 us, state %s, %0d COMMAND records, RESPONSE record %0s (lock dropped %0.2f core cycles after TAG 000c's record)",
                       command.index, command.state.name(), command.command_records,
                       command.response_sent ? "sent" : "not sent", offset));
      for (int guard = 0; guard < 400 && (u_init_a.busy() > 0 || u_backend.pending() > 0); guard++) core_cycles(16);
      wait_ns(1000.0);
    end
    progress($sformatf("%0d drops of lock A after TAG 000c's RESPONSE record, TAG 000d on index 0 after %0d, %0d followed by a RESPONSE for TAG 000c",
                       steps, reused, stale));
    final_checks();
  endtask

  // backend idle at every beat of a record
  task automatic test_backend_idle();
    int positions[10] = '{0, 1, 2, 3, 4, 5, 63, 64, 127, 128};
    power_on();
    set_register(R_MAX_BURST, 1);
    feed_keep = 3;
    feed_min_kb = 2;
    feed_max_kb = 8;
    feed_other_percent = 10;
    feed_enable = '{1, 1};
    u_backend.stall_percent = 15;
    wait_ns(10000.0);

    // request records, beat accepted and beat stalled
    for (int i = 0; i < 10; i++) begin
      for (int stalled = 0; stalled < 2; stalled++) begin
        u_backend.idle_at_request_stalled = stalled;
        u_backend.idle_at_request_beat = positions[i];
        wait_backend_running();
        wait_ns(500.0);
      end
    end
    progress($sformatf("request idles done, %0d partial records dropped", u_backend.partial_drops));

    // around the edge that completes a request record
    for (int delay = 0; delay < 4; delay++) begin
      u_backend.idle_after_request_last = delay;
      wait_backend_running();
      wait_ns(500.0);
    end

    // response records at every beat
    u_backend.long_response_percent = 30;
    for (int beat = 0; beat < 17; beat++) begin
      u_backend.idle_at_response_beat = beat;
      for (int guard = 0; guard < 20000 && u_backend.idle_at_response_beat >= 0; guard++) core_cycles(1);
      if (u_backend.idle_at_response_beat >= 0) fail($sformatf("no RESPONSE record reached beat %0d", beat));
      u_backend.idle_at_response_beat = -1;
      wait_backend_running();
    end
    u_backend.long_response_percent = 0;
    progress("response idles done");

    // idle in the edge that takes the last beat of a RESPONSE
    for (int i = 0; i < 6; i++) begin
      u_backend.idle_at_response_last = 1;
      for (int guard = 0; guard < 20000 && u_backend.idle_at_response_last; guard++) core_cycles(1);
      if (u_backend.idle_at_response_last) fail("no RESPONSE record ended while armed");
      wait_backend_running();
    end
    progress("idle with the last RESPONSE beat done");

    // clock stopped while idle, pages regranted under load
    for (int i = 0; i < 4; i++) begin
      wait_ns(2000.0 + $urandom_range(2000));
      backend_idle(300 + $urandom_range(300), 1);
    end
    feed_enable = '{0, 0};
    wait_quiet(200.0);

    // idle in the cycles after the last beat of a lone COMMAND record
    for (int delay = 0; delay < 3; delay++) begin
      logic [31:0] resent_before;
      logic [31:0] resent_after;
      ssp_command probe;
      read_register(R_RECORDS_RESENT, resent_before);
      u_backend.idle_after_kind = REC_COMMAND;
      u_backend.idle_after_request_last = delay;
      probe = issue(delay % 2, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 20000 && u_backend.idle_after_request_last >= 0; guard++) core_cycles(1);
      if (u_backend.idle_after_request_last >= 0) fail("no COMMAND record ended while armed");
      u_backend.idle_after_request_last = -1;
      wait_backend_running();
      for (int guard = 0; guard < 4000 && probe.state != CMD_DONE; guard++) core_cycles(4);
      read_register(R_RECORDS_RESENT, resent_after);
      progress($sformatf("idle %0d tgt cycles after a COMMAND record: %0d COMMAND records, RECORDS_RESENT +%0d",
                         delay + 1, probe.command_records, resent_after - resent_before));
      if (probe.state != CMD_DONE || probe.command_records != 1)
        fail($sformatf("COMMAND taken before idle: %s with %0d COMMAND records", probe.state.name(),
                       probe.command_records));
      if (resent_after != resent_before)
        fail($sformatf("RECORDS_RESENT rose by %0d with only a wholly taken COMMAND record before idle",
                       resent_after - resent_before));
    end
    u_backend.idle_after_kind = 4'd0;

    // idle after the header beat of a lone RESPONSE record
    for (int i = 0; i < 2; i++) begin
      ssp_command probe;
      int frames;
      u_backend.idle_at_response_beat = 0;
      probe = issue(i, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 20000 && u_backend.idle_at_response_beat >= 0; guard++) core_cycles(1);
      if (u_backend.idle_at_response_beat >= 0) fail("no RESPONSE record started while armed");
      u_backend.idle_at_response_beat = -1;
      wait_backend_running();
      for (int guard = 0; guard < 4000 && probe.state != CMD_DONE; guard++) core_cycles(4);
      wait_ns(5000.0);
      frames = i ? (u_init_b.response_frames.exists(probe.tag) ? u_init_b.response_frames[probe.tag] : 0) :
                   (u_init_a.response_frames.exists(probe.tag) ? u_init_a.response_frames[probe.tag] : 0);
      progress($sformatf("idle after a RESPONSE header on lane %s: %s, %0d RESPONSE frames", i ? "B" : "A",
                         probe.state.name(), frames));
      if (probe.state != CMD_DONE || frames != 1)
        fail($sformatf("RESPONSE cut by idle after its header: %s, %0d RESPONSE frames", probe.state.name(), frames));
    end
    final_checks();
    begin
      logic [31:0] value;
      read_register(R_RECORDS_RESENT, value);
      progress($sformatf("RECORDS_RESENT %0d, %0d partial records dropped", value, u_backend.partial_drops));
      if (value < u_backend.partial_drops)
        fail($sformatf("RECORDS_RESENT %0d below the %0d records cut by idle", value, u_backend.partial_drops));
    end
  endtask

  // Backend idle raised at the edge that takes the last beat of a RESPONSE
  // or ABORT_DONE record, with tgt_clk stopped at once for 20 us. Nothing of
  // the record may wait for a later tgt edge. With the clock running, the
  // RESPONSE frame's EOF follows that edge by up to about 155 core cycles
  // for a 128-byte record, as the reference rounds print, so 300 cycles
  // bound it here, far inside the stop.
  task automatic test_response_in_stopped_idle();
    int lengths[8] = '{24, 128, 72, 40, 104, 56, 120, 88};
    int bound_cycles = 300;
    int running_min = 1000000;
    int running_max = 0;
    int stopped_min = 1000000;
    int stopped_max = 0;
    int late = 0;
    u_backend.response_delay_max = 10;
    u_backend.idle_stop_ns = 20000;
    progress("RESPONSE and ABORT_DONE records whose last beat is taken just before be_idle rises and tgt_clk stops");

    // measure with the clock running
    for (int round = 0; round < 4; round++) begin
      ssp_command command;
      int cycles;
      u_backend.response_length_min = lengths[round];
      u_backend.response_length_max = lengths[round];
      command = issue(round % 2, OP_WRITE10, 512 * (1 + round));
      response_round(command, 0, bound_cycles, cycles);
      if (cycles >= 0 && cycles < running_min) running_min = cycles;
      if (cycles > running_max) running_max = cycles;
    end
    progress($sformatf("clock running: RESPONSE EOF %0d to %0d core cycles after the record's last beat",
                       running_min, running_max));

    // stop the clock at the last RESPONSE beat
    for (int round = 0; round < 8; round++) begin
      ssp_command command;
      int cycles;
      u_backend.response_length_min = lengths[round];
      u_backend.response_length_max = lengths[round];
      command = issue(round % 2, OP_WRITE10, 512 * (1 + (round / 2) % 4));
      response_round(command, 1, bound_cycles, cycles);
      if (cycles < 0) late++;
      else begin
        if (cycles < stopped_min) stopped_min = cycles;
        if (cycles > stopped_max) stopped_max = cycles;
      end
    end
    u_backend.response_length_min = 24;
    u_backend.response_length_max = 128;
    if (late < 8)
      progress($sformatf("clock stopped: %0d of 8 RESPONSE frames within %0d core cycles, EOF %0d to %0d cycles after the record's last beat",
                         8 - late, bound_cycles, stopped_min, stopped_max));
    else
      progress($sformatf("clock stopped: none of 8 RESPONSE frames within %0d core cycles", bound_cycles));

    // stop the clock at an ABORT_DONE
    for (int lane = 0; lane < 2; lane++) abort_done_round(lane, 2 + lane);
    u_backend.idle_stop_ns = 200;
    u_backend.response_delay_max = 40;
    final_checks();
  endtask

  // One WRITE(10) and its RESPONSE. With stop set, be_idle rises at the
  // edge that takes the record's last beat and tgt_clk stops at once.
  // cycles is the RESPONSE EOF's distance from that edge, or -1.
  task automatic response_round(ssp_command command, bit stop, int bound_cycles, output int cycles);
    string lane_name = command.lane ? "B" : "A";
    realtime last_beat;
    realtime eof = 0;
    int frames;
    cycles = -1;
    if (stop) begin
      u_backend.idle_stop_at_once = 1;
      u_backend.idle_at_response_last = 1;
    end

    // wait for the record's last beat
    for (int guard = 0; guard < 40000 && !command.response_sent; guard++) core_cycles(1);
    if (!command.response_sent) begin
      fail($sformatf("lane %s: the backend never sent the RESPONSE record of serial %0d", lane_name, command.serial));
      u_backend.idle_at_response_last = 0;
      u_backend.idle_stop_at_once = 0;
      return;
    end
    last_beat = command.response_sent_time;
    if (stop && (u_backend.idle_trigger_time != last_beat || u_backend.clock_run))
      fail($sformatf("lane %s: be_idle was not raised at the last beat of serial %0d's RESPONSE record", lane_name,
                     command.serial));

    // look for the EOF while stopped
    while (command.state != CMD_DONE && $realtime - last_beat < bound_cycles * core_period &&
           !(stop && u_backend.clock_run)) core_cycles(1);
    if (command.state == CMD_DONE && !(stop && u_backend.clock_run)) begin
      eof = command.lane ? u_init_b.rx_eof_time : u_init_a.rx_eof_time;
      cycles = int'($floor((eof - last_beat) / core_period));
    end
    if (stop) begin
      u_backend.idle_stop_at_once = 0;
      if (cycles < 0)
        fail($sformatf("lane %s: no RESPONSE frame within %0d core cycles of the last beat of a %0d-byte record, tgt_clk stopped (serial %0d, %0d-block WRITE(10))",
                       lane_name, bound_cycles, command.response_length, command.serial, command.length / 512));
      wait_backend_running();
    end else if (cycles < 0) begin
      fail($sformatf("lane %s: no RESPONSE frame within %0d core cycles of the record's last beat, clock running",
                     lane_name, bound_cycles));
    end

    // count the RESPONSE frames
    for (int guard = 0; guard < 4000 && command.state != CMD_DONE; guard++) core_cycles(4);
    if (command.state == CMD_DONE && cycles < 0)
      progress($sformatf("lane %s: RESPONSE frame of serial %0d %0.0f ns after tgt_clk ran again", lane_name,
                         command.serial, command.done_time - u_backend.clock_run_time));
    wait_ns(2000.0);
    frames = command.lane ? (u_init_b.response_frames.exists(command.tag) ? u_init_b.response_frames[command.tag] : 0) :
                            (u_init_a.response_frames.exists(command.tag) ? u_init_a.response_frames[command.tag] : 0);
    if (command.state != CMD_DONE || frames != 1)
      fail($sformatf("lane %s: serial %0d ended %s with %0d RESPONSE frames", lane_name, command.serial,
                     command.state.name(), frames));
    if (cycles >= 0)
      progress($sformatf("lane %s, %0d-block WRITE(10), %0d-byte RESPONSE, clock %s: EOF %0d core cycles after the last beat",
                         lane_name, command.length / 512, command.response_length, stop ? "stopped" : "running", cycles));
  endtask

  // A WRITE(10) whose RESPONSE the backend holds is lost with its lane, so
  // that its index stays in use, counted in STATUS, until the ABORT_DONE.
  // be_idle rises at the edge that takes the ABORT_DONE and tgt_clk stops
  // at once. STATUS must show no tag in use while the clock is stopped.
  task automatic abort_done_round(bit lane, int blocks);
    string lane_name = lane ? "B" : "A";
    int bound_ns = 2000;
    ssp_command command;
    ssp_command probe;
    realtime taken;
    realtime freed = 0;
    logic [31:0] status;
    u_backend.hold_responses = 1;
    u_backend.keep_response_percent = 0;
    command = issue(lane, OP_WRITE10, 512 * blocks);
    for (int guard = 0; guard < 40000 && !command.response_planned; guard++) core_cycles(1);
    if (!command.response_planned) begin
      fail($sformatf("lane %s: the backend never got the data of serial %0d", lane_name, command.serial));
      u_backend.hold_responses = 0;
      return;
    end

    // lose the lane
    wait_ns(200.0);
    if (lane) u_init_b.dead_tag[command.tag] = 1;
    else u_init_a.dead_tag[command.tag] = 1;
    lane_stop(lane, 50.0, 0);
    wait_identified(lane);
    for (int guard = 0; guard < 4000 && command.abort_records == 0; guard++) core_cycles(1);
    wait_ns(500.0);
    read_register(R_STATUS, status);
    if (command.abort_records != 1 || status[14:8] != 1)
      fail($sformatf("lane %s: %0d ABORT records and %0d tags in use before the ABORT_DONE, expected 1 and 1",
                     lane_name, command.abort_records, status[14:8]));

    // release the ABORT_DONE
    u_backend.idle_stop_at_once = 1;
    u_backend.idle_at_abort_done = 1;
    u_backend.hold_responses = 0;
    for (int guard = 0; guard < 40000 && !command.abort_done_sent; guard++) core_cycles(1);
    if (!command.abort_done_sent) begin
      fail($sformatf("lane %s: the backend never sent the ABORT_DONE of serial %0d", lane_name, command.serial));
      u_backend.idle_at_abort_done = 0;
      u_backend.idle_stop_at_once = 0;
      return;
    end
    taken = command.abort_done_time;
    if (u_backend.idle_trigger_time != taken || u_backend.clock_run)
      fail($sformatf("lane %s: be_idle was not raised at the ABORT_DONE of serial %0d", lane_name, command.serial));

    // poll STATUS while stopped
    while ($realtime - taken < bound_ns && !u_backend.clock_run) begin
      read_register(R_STATUS, status);
      if (status[14:8] == 0 && !u_backend.clock_run) begin
        freed = $realtime;
        break;
      end
    end
    u_backend.idle_stop_at_once = 0;
    if (freed == 0)
      fail($sformatf("lane %s: STATUS still shows %0d tag(s) in use %0d ns after the ABORT_DONE was taken, tgt_clk stopped",
                     lane_name, status[14:8], bound_ns));
    else
      progress($sformatf("lane %s: STATUS shows no tag in use %0.0f ns after the ABORT_DONE was taken, tgt_clk stopped",
                         lane_name, freed - taken));

    // send a command after the restart
    wait_backend_running();
    probe = issue(lane, OP_TEST_UNIT_READY, 0);
    for (int guard = 0; guard < 4000 && probe.state != CMD_DONE; guard++) core_cycles(4);
    if (probe.state != CMD_DONE || command.state != CMD_LOST)
      fail($sformatf("lane %s: after the restart the lost write is %s and a TEST UNIT READY %s", lane_name,
                     command.state.name(), probe.state.name()));
    if (lane) u_init_b.dead_tag[command.tag] = 0;
    else u_init_a.dead_tag[command.tag] = 0;
    u_backend.keep_response_percent = 50;
  endtask

  // register map, interrupts and bus rules
  task automatic test_registers();
    logic [11:0] config_registers[5] = '{R_MAX_BURST, R_RESEQ_LIMIT, R_ACK_TIMEOUT, R_DONE_TIMEOUT, R_IRQ_ENABLE};
    logic [31:0] config_values[5] = '{32'hFFFF_FFFF, 32'h0, 32'h0000_0005, 32'hA5A5_A5A5, 32'h0000_000C};
    logic [11:0] read_only[4] = '{R_ID, R_STATUS, R_COMMANDS, R_DATA_DROPPED};
    logic [11:0] unmapped[7] = '{12'h028, 12'h030, 12'h03C, 12'h04C, 12'h078, 12'h100, 12'hFFC};
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    logic [11:0] address;
    int unsigned dropped;
    logic [31:0] dropped_bit;
    power_on();

    // reset values
    progress("reset values");
    u_ahb.expect_read(R_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_ahb.expect_read(R_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL");
    u_ahb.expect_read(R_MAX_BURST, MAX_BURST_RESET, 32'hFFFF_FFFF, "MAX_BURST");
    u_ahb.expect_read(R_ACK_TIMEOUT, ACK_TIMEOUT_RESET, 32'hFFFF_FFFF, "ACK_TIMEOUT");
    u_ahb.expect_read(R_DONE_TIMEOUT, DONE_TIMEOUT_RESET, 32'hFFFF_FFFF, "DONE_TIMEOUT");
    u_ahb.expect_read(R_PORT_A_ADDR_LO, PORT_A_ADDR_RESET[31:0], 32'hFFFF_FFFF, "PORT_A_ADDR_LO");
    u_ahb.expect_read(R_PORT_A_ADDR_HI, PORT_A_ADDR_RESET[63:32], 32'hFFFF_FFFF, "PORT_A_ADDR_HI");
    u_ahb.expect_read(R_PORT_B_ADDR_LO, PORT_B_ADDR_RESET[31:0], 32'hFFFF_FFFF, "PORT_B_ADDR_LO");
    u_ahb.expect_read(R_PORT_B_ADDR_HI, PORT_B_ADDR_RESET[63:32], 32'hFFFF_FFFF, "PORT_B_ADDR_HI");
    u_ahb.expect_read(R_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    u_ahb.expect_read(R_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS");
    for (address = R_COMMANDS; address <= R_RECORDS_RESENT; address += 4)
      u_ahb.expect_read(address, 0, 32'hFFFF_FFFF, "counter");
    u_ahb.expect_read(R_STATUS, 32'h000C_0003, 32'hFFFF_FFFF, "STATUS at rest");
    if (ahb_irq) fail("ahb_irq high with IRQ_ENABLE zero");

    // fields, clamps and read-only registers
    progress("fields, clamps and read-only registers");
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 5; k++) begin
        set_register(config_registers[i], config_values[k]);
        u_ahb.expect_read(config_registers[i], config_readback(config_registers[i], config_values[k], reseq_depth));
      end
    end
    set_register(R_MAX_BURST, 4);
    set_register(R_RESEQ_LIMIT, reseq_depth);
    set_register(R_ACK_TIMEOUT, ACK_TIMEOUT_RESET);
    set_register(R_DONE_TIMEOUT, DONE_TIMEOUT_RESET);
    set_register(R_IRQ_ENABLE, 0);
    for (int i = 0; i < 4; i++) begin
      read_register(read_only[i], value);
      u_ahb.write(read_only[i], ~value);
      u_ahb.expect_read(read_only[i], value, 32'hFFFF_FFFF, "read-only after a write");
    end
    for (int i = 0; i < 7; i++) begin
      u_ahb.write(unmapped[i], 32'hFFFF_FFFF);
      u_ahb.expect_read(unmapped[i], 0, 32'hFFFF_FFFF, "unmapped");
    end

    // transfers narrower than 32 bits
    progress("8-bit and 16-bit transfers");
    for (int size = 0; size < 2; size++) begin
      @(posedge hclk);
      u_ahb.transfer(R_DONE_TIMEOUT, 1, 3'(size), 32'h0000_0123, rdata, error);
      if (!error) fail($sformatf("write of size %0d got no ERROR", size));
      @(posedge hclk);
      u_ahb.transfer(R_ID, 0, 3'(size), 0, rdata, error);
      if (!error) fail($sformatf("read of size %0d got no ERROR", size));
    end
    u_ahb.expect_read(R_DONE_TIMEOUT, DONE_TIMEOUT_RESET, 32'hFFFF_FFFF, "after narrow writes");

    // traffic and counters
    progress("counters after clean traffic");
    for (int i = 0; i < 6; i++) begin
      void'(issue(0, write_opcode(), 1024 * $urandom_range(12, 4)));
      void'(issue(1, write_opcode(), 1024 * $urandom_range(12, 4)));
    end
    void'(issue(0, OP_TEST_UNIT_READY, 0));
    wait_quiet(300.0);
    check_counters();

    // counter fetches pipelined, back to back and after short gaps
    progress("counter fetches pipelined and back to back");
    begin
      logic [11:0] counters[3] = '{R_COMMANDS, R_XFER_RDYS, R_DATA_FRAMES};
      int unsigned counts[3] = '{model.count_commands, model.count_xfer_rdys, model.count_data_frames};
      int pairs = 0;
      int errors_before = errors;
      for (int gap = 0; gap < 5; gap++) begin
        for (int first = 0; first < 3; first++) begin
          for (int second = 0; second < 3; second++) begin
            logic [31:0] first_data;
            logic [31:0] second_data;
            int first_waits;
            int second_waits;
            if (first == second) continue;
            u_ahb.read_two(counters[first], counters[second], gap, first_data, second_data, first_waits,
                           second_waits);
            pairs++;
            if (first_data != counts[first] || second_data != counts[second])
              fail($sformatf("reads of 0x%03h then 0x%03h with gap %0d gave %0d and %0d, expected %0d and %0d",
                             counters[first], counters[second], gap, first_data, second_data, counts[first],
                             counts[second]));
            if (first_waits == 0 || second_waits == 0)
              fail($sformatf("counter fetches of 0x%03h then 0x%03h with gap %0d took %0d and %0d wait states",
                             counters[first], counters[second], gap, first_waits, second_waits));
          end
        end
      end
      progress($sformatf("%0d pairs of counter reads, %0d mismatches", pairs, errors - errors_before));
    end

    // interrupts
    progress("interrupt bits, enable and W1C");
    u_ahb.write(R_IRQ_STATUS, 32'hFFFF_FFFF);
    u_ahb.expect_read(R_IRQ_STATUS, 0, 32'hFFFF_FFFF, "after clearing");
    set_register(R_IRQ_ENABLE, 32'h1 << IRQ_CRC_ERROR);
    dropped = model.count_data_dropped;
    u_init_a.corrupt_next_frames = 1;
    void'(issue(0, OP_WRITE10, 4096));
    wait_quiet(100.0);
    dropped_bit = (model.count_data_dropped != dropped) << IRQ_DATA_DROPPED;
    u_ahb.expect_read(R_IRQ_STATUS, (32'h1 << IRQ_CRC_ERROR) | dropped_bit, 32'h1FF, "after a CRC error");
    if (!ahb_irq) fail("ahb_irq low with CRC error enabled and set");
    set_register(R_IRQ_ENABLE, 32'h1 << IRQ_NAK_RECEIVED);
    core_cycles(20);
    if (ahb_irq) fail("ahb_irq high with only a disabled bit set");
    u_init_a.nak_next_xfer_rdy = 1;
    void'(issue(0, OP_WRITE10, 4096));
    wait_quiet(100.0);
    u_ahb.expect_read(R_IRQ_STATUS, (32'h1 << IRQ_CRC_ERROR) | (32'h1 << IRQ_NAK_RECEIVED) | dropped_bit, 32'h1FF,
                      "after a NAK");
    if (!ahb_irq) fail("ahb_irq low with NAK received enabled and set");
    u_ahb.write(R_IRQ_STATUS, 32'h1 << IRQ_NAK_RECEIVED);
    u_ahb.expect_read(R_IRQ_STATUS, (32'h1 << IRQ_CRC_ERROR) | dropped_bit, 32'h1FF, "after W1C of one bit");
    core_cycles(20);
    if (ahb_irq) fail("ahb_irq high after its bit was cleared");
    u_ahb.write(R_IRQ_STATUS, 32'hFFFF_FFFF);

    // events behind the other bits
    set_register(R_IRQ_ENABLE, 32'h1FF);
    set_register(R_ACK_TIMEOUT, 2000);
    u_init_b.lose_response_acks = 1;
    void'(issue(1, OP_TEST_UNIT_READY, 0));
    u_backend.long_response_percent = 100;
    void'(issue(0, OP_TEST_UNIT_READY, 0));
    wait_quiet(100.0);
    u_backend.long_response_percent = 0;
    begin
      ssp_command command = issue(0, OP_WRITE10, 8192);
      command.hold = 1;
      while (command.xfer_rdys == 0) core_cycles(8);
      u_init_a.inject_damaged(command, 4096, command.transfer_tag, command.serial);
      core_cycles(1000);
      command.hold = 0;
    end
    wait_quiet(100.0);
    backend_idle(300, 0);
    u_ahb.expect_read(R_IRQ_STATUS, (32'h1 << IRQ_ACK_TIMEOUT) | (32'h1 << IRQ_RESPONSE_CUT) |
                      (32'h1 << IRQ_DATA_DROPPED) | (32'h1 << IRQ_BACKEND_IDLE), 32'h1FF,
                      "after ACK timeout, cut response, dropped DATA and backend idle");
    check_counters();
    u_ahb.write(R_IRQ_STATUS, 32'hFFFF_FFFF);
    lane_stop(1, 100.0, 0);
    wait_identified(1);
    core_cycles(50);
    u_ahb.expect_read(R_IRQ_STATUS, 32'h1 << IRQ_PORT_B_LOST, 32'h1FF, "after losing port B");
    if (!ahb_irq) fail("ahb_irq low with port B lost enabled and set");
    u_ahb.write(R_IRQ_STATUS, 32'hFFFF_FFFF);
    set_register(R_IRQ_ENABLE, 0);
    set_register(R_ACK_TIMEOUT, ACK_TIMEOUT_RESET);

    // lane enable and port address
    progress("lane enable and port address");
    u_init_a.link_down(0);
    set_register(R_CONTROL, 32'h2);
    core_cycles(100);
    u_ahb.expect_read(R_STATUS, 32'h2, 32'h3, "with port A disabled");
    set_register(R_PORT_A_ADDR_LO, 32'h1234_5678);
    set_register(R_PORT_A_ADDR_HI, 32'h5000_C501);
    set_register(R_CONTROL, 32'h3);
    wait_identified(0, 1000);
    u_init_b.link_down(0);
    set_register(R_CONTROL, 32'h1);
    core_cycles(100);
    u_ahb.expect_read(R_STATUS, 32'h1, 32'h3, "with port B disabled");
    set_register(R_PORT_B_ADDR_LO, 32'h8765_4321);
    set_register(R_PORT_B_ADDR_HI, 32'h5000_C502);
    u_ahb.expect_read(R_PORT_B_ADDR_LO, 32'h8765_4321);
    u_ahb.expect_read(R_PORT_B_ADDR_HI, 32'h5000_C502);
    set_register(R_CONTROL, 32'h3);
    wait_identified(1, 1000);
    void'(issue(1, OP_TEST_UNIT_READY, 0));
    u_init_a.open_wrong_address = 1;
    void'(issue(0, OP_TEST_UNIT_READY, 0));
    wait_quiet(100.0);
    if (u_init_a.open_rejects == 0) fail("OPEN to another address was not rejected");

    // configuration written before a chip reset must reach the core again
    progress("configuration kept through rst_n");
    set_register(R_MAX_BURST, 3);
    wait_ns(500.0);
    chip_reset(300.0);
    wait_identified(0, 2000);
    wait_identified(1, 2000);
    u_ahb.expect_read(R_MAX_BURST, 3, 32'hFFFF_FFFF, "kept through rst_n");
    probe_burst(3);

    // write while the core domain is in reset
    progress("register writes while rst_n is low");
    rst_n = 0;
    model.core_reset();
    u_init_a.link_down(1);
    u_init_b.link_down(1);
    wait_ns(100.0);
    set_register(R_MAX_BURST, 2);
    set_register(R_DONE_TIMEOUT, 100);
    @(posedge hclk);
    u_ahb.transfer(R_STATUS, 0, 3'd2, 0, rdata, error);
    if ((rdata & ~32'h30) != 0 || u_ahb.wait_states != 0)
      fail($sformatf("STATUS read %08h with %0d wait states while rst_n is low", rdata, u_ahb.wait_states));
    @(posedge hclk);
    u_ahb.transfer(R_DATA_FRAMES, 0, 3'd2, 0, rdata, error);
    if (rdata != 0 || u_ahb.wait_states != 0)
      fail($sformatf("DATA_FRAMES read %0d with %0d wait states while rst_n is low", rdata, u_ahb.wait_states));
    wait_ns(300.0);
    rst_n = 1;
    wait_identified(0, 2000);
    wait_identified(1, 2000);
    u_ahb.expect_read(R_MAX_BURST, 2, 32'hFFFF_FFFF, "written while rst_n was low");
    u_ahb.expect_read(R_PORT_A_ADDR_LO, 32'h1234_5678, 32'hFFFF_FFFF, "kept through rst_n");
    probe_burst(2);
    final_checks();
  endtask

  // An access in the first hclk cycle after hresetn rises, after hresetn
  // low for 5 hclk cycles and rising at one of five phases of hclk: a write
  // to DONE_TIMEOUT, a read of it, an IDLE transfer, a COMMANDS fetch and a
  // byte write. HREADY is high in that cycle, as no data phase is pending.
  task automatic test_bus_first_cycle();
    real phases[5] = '{0.5, 3.3, 6.6, 10.0, 12.8};
    string kinds[5] = '{"write", "read", "IDLE", "COMMANDS fetch", "byte write"};
    int errors_before = errors;
    logic [31:0] commands;

    // a COMMANDS count that a lost fetch cannot give
    read_register(R_COMMANDS, commands);
    if (commands == 0) begin
      void'(issue(0, OP_TEST_UNIT_READY, 0));
      void'(issue(1, OP_TEST_UNIT_READY, 0));
      wait_quiet(100.0);
      read_register(R_COMMANDS, commands);
    end
    progress($sformatf("access in the first hclk cycle after hresetn, at five phases of its rise, COMMANDS %0d",
                       commands));
    for (int p = 0; p < 5; p++) begin
      for (int k = 0; k < 5; k++) begin
        logic [31:0] rdata;
        bit error;
        int address_waits;
        int waits;
        int samples = 0;
        int low = 0;
        string round = $sformatf("%s in the first hclk cycle, hresetn rising %0.1f ns after an hclk edge", kinds[k],
                                 phases[p]);

        // hresetn low for 5 hclk cycles, HREADYOUT watched at every edge
        @(posedge hclk);
        #1 hresetn = 0;
        #0.5;
        samples++;
        low += !ahb_hreadyout;
        repeat (5) begin
          @(negedge hclk);
          samples++;
          low += !ahb_hreadyout;
          @(posedge hclk);
          samples++;
          low += !ahb_hreadyout;
        end
        #(phases[p]);
        samples++;
        low += !ahb_hreadyout;
        hresetn = 1;
        registers_reset();
        model.counters_exact = 0;
        if (low != 0)
          fail($sformatf("%s: HREADYOUT low at %0d of %0d samples while hresetn was low, expected high", round, low,
                         samples));

        // the access, its address phase sampled at the second edge after the rise
        case (k)
          0: u_ahb.transfer_after_edge(1, R_DONE_TIMEOUT, 1, 3'd2, 32'h123, rdata, error, address_waits, waits);
          1: u_ahb.transfer_after_edge(1, R_DONE_TIMEOUT, 0, 3'd2, 32'h0, rdata, error, address_waits, waits);
          2: u_ahb.transfer_after_edge(0, R_DONE_TIMEOUT, 0, 3'd2, 32'h0, rdata, error, address_waits, waits);
          3: u_ahb.transfer_after_edge(1, R_COMMANDS, 0, 3'd2, 32'h0, rdata, error, address_waits, waits);
          default: u_ahb.transfer_after_edge(1, R_DONE_TIMEOUT, 1, 3'd0, 32'h5, rdata, error, address_waits, waits);
        endcase
        if (address_waits != 0)
          fail($sformatf("%s: HREADY low in the address phase for %0d cycles", round, address_waits));
        if (waits == 32) fail($sformatf("%s: HREADYOUT still low after 32 hclk cycles", round));
        if (error != (k == 4))
          fail($sformatf("%s: %s response, expected %s", round, error ? "ERROR" : "OKAY", k == 4 ? "ERROR" : "OKAY"));
        case (k)
          0: begin
            u_ahb.expect_read(R_DONE_TIMEOUT, 32'h123, 32'hFFFF_FFFF, {"after a ", round});
            model.done_timeout = 12'h123;
          end
          1: begin
            if (rdata !== DONE_TIMEOUT_RESET)
              fail($sformatf("%s: DONE_TIMEOUT reads %08h after %0d wait states, expected %08h", round, rdata, waits,
                             DONE_TIMEOUT_RESET));
          end
          2: begin
            if (waits != 0) fail($sformatf("%s: %0d wait states, expected none", round, waits));
          end
          3: begin
            if (rdata !== commands)
              fail($sformatf("%s: COMMANDS reads %0d after %0d wait states, expected %0d", round, rdata, waits,
                             commands));
          end
          default: begin
            u_ahb.expect_read(R_DONE_TIMEOUT, DONE_TIMEOUT_RESET, 32'hFFFF_FFFF, {"after a ", round});
          end
        endcase
        progress($sformatf("%s: %0d wait states", round, waits));
      end
    end
    if (errors == errors_before) progress("every access in the first hclk cycle after hresetn handled");
  endtask

  // Hold hresetn low from now, after_edge_ns past a rising edge of hclk, for
  // 5 hclk cycles and release it release_ns after the fifth edge. HREADYOUT
  // is sampled 0.3 ns after the fall, 0.2 ns ahead of each edge, which is
  // the level that edge takes, and again at the edge.
  task automatic bus_reset_watched(real after_edge_ns, real release_ns, string round, string which);
    int samples = 0;
    string low[$];
    string where = "";

    // fall and first sample
    hresetn = 0;
    #0.3;
    samples++;
    if (!ahb_hreadyout) low.push_back("0.3 ns after the fall");
    #(hclk_period - after_edge_ns - 0.5);

    // sample around each edge in reset
    for (int number = 1; number <= 5; number++) begin
      if (number > 1) #(hclk_period - 0.2);
      samples++;
      if (!ahb_hreadyout) low.push_back($sformatf("ahead of edge %0d", number));
      @(posedge hclk);
      samples++;
      if (!ahb_hreadyout) low.push_back($sformatf("at edge %0d", number));
    end
    #(release_ns);
    samples++;
    if (!ahb_hreadyout) low.push_back("at the release");
    hresetn = 1;
    registers_reset();
    model.counters_exact = 0;

    // report the low samples
    if (low.size() != 0) begin
      foreach (low[i]) where = i == 0 ? low[i] : {where, ", ", low[i]};
      fail($sformatf("%s: HREADYOUT low at %0d of %0d samples in the %s reset (%s), expected high", round, low.size(),
                     samples, which, where));
    end
  endtask

  // STATUS with both lanes identified and nothing in use
  function automatic void check_status_at_rest(logic [31:0] status, string round);
    if (status[1:0] != 2'b11 || status[14:8] != 0 || status[19:16] != DATA_PAGES)
      fail($sformatf("%s: STATUS reads %08h, expected both lanes identified, no tags and %0d pages free", round, status,
                     DATA_PAGES));
  endfunction

  // A word access in the first hclk cycle after hresetn, cut by hresetn
  // while its data phase waits for the held address phase. hresetn is low
  // for 5 hclk cycles and rises 0.3 to 6 ns after an edge, the access is
  // taken at the second edge after the rise with HREADY high, and hresetn
  // falls again 0, 1 or 2 edges into the data phase, 0.5 to 12 ns after the
  // edge, for another 5 hclk cycles. One round of each kind has no second
  // reset and must complete.
  task automatic test_bus_reset_in_first_cycle_wait();
    real releases[4] = '{0.3, 2.0, 4.0, 6.0};
    real falls[4] = '{0.5, 4.0, 8.0, 12.0};
    string kinds[4] = '{"DONE_TIMEOUT write", "DONE_TIMEOUT read", "STATUS read", "STATUS write"};
    logic [11:0] addresses[4] = '{R_DONE_TIMEOUT, R_DONE_TIMEOUT, R_STATUS, R_STATUS};
    bit writes[4] = '{1, 0, 0, 1};
    int errors_before = errors;
    int rounds = 0;
    int cut_rounds = 0;

    progress("hresetn again while an access of the first hclk cycle after hresetn waits");
    for (int k = 0; k < 4; k++) begin
      for (int e = -1; e < 3; e++) begin
        for (int f = 0; f < 2; f++) begin
          real first_release = releases[(k + e + f + 1) % 4];
          real fall = falls[(2 * f + k) % 4];
          real second_release = releases[(k + 2 * e + f + 4) % 4];
          logic [31:0] wdata = k == 0 ? 32'h100 + rounds : 32'hFFFF_FFFF;
          logic [31:0] rdata;
          logic [31:0] after;
          bit error;
          bit cut;
          int address_waits;
          int waits;
          string round;
          if (e < 0 && f > 0) continue;
          rounds++;
          if (e < 0)
            round = $sformatf("%s in the first hclk cycle, hresetn rising %0.1f ns after an edge", kinds[k],
                              first_release);
          else
            round = $sformatf("%s in the first hclk cycle, hresetn rising %0.1f ns after an edge, falling again %0d edge%s and %0.1f ns into the data phase",
                              kinds[k], first_release, e, e == 1 ? "" : "s", fall);

          // first reset, then the access and the second reset
          @(posedge hclk);
          #1;
          bus_reset_watched(1.0, first_release, round, "first");
          fork
            u_ahb.transfer_until_reset(addresses[k], writes[k], wdata, rdata, error, address_waits, waits, cut);
            begin
              if (e >= 0) begin
                repeat (e + 2) @(posedge hclk);
                #(fall);
                bus_reset_watched(fall, second_release, round, "second");
              end
            end
          join
          if (address_waits != 0)
            fail($sformatf("%s: HREADY low in the address phase for %0d cycles", round, address_waits));

          // the access completes when no reset follows
          if (e < 0) begin
            if (cut || waits == 32 || error)
              fail($sformatf("%s: %s after %0d wait states", round, cut ? "cut" : error ? "ERROR" : "no end", waits));
            case (k)
              0: begin
                u_ahb.expect_read(R_DONE_TIMEOUT, wdata, 32'hFFFF_FFFF, {"after a ", round});
                model.done_timeout = wdata[11:0];
              end
              1: begin
                if (rdata !== DONE_TIMEOUT_RESET)
                  fail($sformatf("%s: DONE_TIMEOUT reads %08h, expected %08h", round, rdata, DONE_TIMEOUT_RESET));
              end
              2: check_status_at_rest(rdata, round);
              default: begin
                read_register(R_STATUS, rdata);
                check_status_at_rest(rdata, {"after a ", round});
              end
            endcase
            progress($sformatf("%s: %0d wait states", round, waits));
            continue;
          end

          // an access cut by the reset, and the bus idle after it
          // The read comes after the held copy would have been taken, so that
          // a cut write carried over the reset shows. A write that landed
          // before the reset cannot show, because the reset clears it.
          cut_rounds++;
          if (!cut)
            fail($sformatf("%s: completed after %0d wait states, before hresetn fell", round, waits));
          repeat (4) @(posedge hclk);
          read_register(R_DONE_TIMEOUT, after);
          if (after !== DONE_TIMEOUT_RESET)
            fail($sformatf("%s: DONE_TIMEOUT reads %08h after the second reset, expected %08h", round, after,
                           DONE_TIMEOUT_RESET));

          // a normal write and reads after it
          u_ahb.write(R_DONE_TIMEOUT, 32'h200 + rounds);
          u_ahb.expect_read(R_DONE_TIMEOUT, 32'h200 + rounds, 32'hFFFF_FFFF, {"after a ", round});
          model.done_timeout = 12'h200 + rounds;
          read_register(R_STATUS, rdata);
          check_status_at_rest(rdata, {"after a ", round});
          progress($sformatf("%s: cut, DONE_TIMEOUT %0d after the second reset", round, after));
        end
      end
    end
    if (errors == errors_before)
      progress($sformatf("%0d rounds, %0d with hresetn in the data phase: HREADYOUT high in every reset", rounds,
                         cut_rounds));
  endtask

  // connection and framing rules
  task automatic test_link_rules();
    ssp_command command;
    power_on();
    progress("frames with ALIGN and NOTIFY inside, OPEN collisions, idle closes");
    u_init_a.gap_percent = 5;
    u_init_b.gap_percent = 5;
    u_init_a.open_retry_cycles = 1;
    for (int i = 0; i < 16; i++) begin
      void'(issue(i % 2, write_opcode(), 1024 * $urandom_range(4, 1)));
      wait_ns($urandom_range(3000));
    end
    wait_quiet(300.0);
    progress($sformatf("%0d and %0d connections", u_init_a.connections, u_init_b.connections));

    // the longest DONE_TIMEOUT
    progress("DONE_TIMEOUT 4095");
    set_register(R_DONE_TIMEOUT, 4095);
    void'(issue(0, OP_TEST_UNIT_READY, 0));
    wait_quiet(100.0);
    wait_ns(25000.0);
    set_register(R_DONE_TIMEOUT, DONE_TIMEOUT_RESET);

    // both sides open at once
    progress("OPEN collision");
    u_backend.response_delay_max = 200;
    for (int i = 0; i < 3; i++) begin
      u_init_a.collide_next_open = 1;
      void'(issue(0, OP_TEST_UNIT_READY, 0));
      wait_quiet(100.0);
    end
    u_backend.response_delay_max = 40;
    if (u_init_a.collisions == 0) fail("no OPEN collision came about");

    // TASK frames and a frame over the length limit
    progress("TASK frame and a frame of 300 dwords");
    command = issue(0, OP_WRITE10, 4096);
    command.hold = 1;
    while (command.xfer_rdys == 0) core_cycles(8);
    u_init_a.inject_task(command.tag);
    u_init_a.inject_long(command.tag, 300);
    u_init_a.inject_long(command.tag, 600);
    core_cycles(1500);
    command.hold = 0;
    wait_quiet(100.0);

    // an OPEN with a bad CRC gets no answer, and idle noise is ignored
    progress("OPEN with a bad CRC, noise between frames");
    u_init_a.corrupt_next_open = 1;
    u_init_a.noise_percent = 3;
    u_init_b.noise_percent = 3;
    for (int i = 0; i < 4; i++) void'(issue(i % 2, write_opcode(), 2048));
    wait_quiet(100.0);
    u_init_a.noise_percent = 0;
    u_init_b.noise_percent = 0;
    if (u_init_a.bad_opens_ignored != 1) fail("the OPEN with a bad CRC was not sent or not left unanswered");

    // the target opens again after OPEN_REJECT
    progress("OPEN_REJECT of the target's OPEN");
    u_backend.response_delay_max = 300;
    command = issue(1, OP_WRITE10, 4096);
    command.hold = 1;
    while (command.xfer_rdys == 0) core_cycles(8);
    u_init_b.reject_next_open = 1;
    command.hold = 0;
    wait_quiet(100.0);
    u_backend.response_delay_max = 40;
    if (u_init_b.reject_next_open) fail("no target OPEN came to be rejected");
    if (u_init_b.open_retries_seen == 0) fail("the target never opened again after OPEN_REJECT");
    else if (u_init_b.open_retry_min < 64)
      fail($sformatf("the target opened again %0d core cycles after OPEN_REJECT", u_init_b.open_retry_min));
    final_checks();
  endtask
