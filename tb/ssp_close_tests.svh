// Close and BREAK runs

  localparam realtime NEVER_TIME = 1.0e15;

  // An ACK_TIMEOUT write reaches the core domain through the register copy, so a change in mid-wait is timed
  // from the end of the bus write plus this allowance.
  localparam int REGISTER_COPY_CYCLES = 32;

  function automatic int cycles_between(realtime start, realtime stop);
    return $floor((stop - start) / core_period + 0.01);
  endfunction

  task automatic wait_until(realtime time_ns);
    if ($realtime < time_ns) #(time_ns - $realtime);
  endtask

  // change ACK_TIMEOUT in the middle of a wait, with no settling time
  task automatic set_ack_timeout_now(int value);
    u_ahb.write(R_ACK_TIMEOUT, value);
    model.ack_timeout = value;
  endtask

  task automatic close_defaults();
    u_init_a.done_hold_until = 0;
    u_init_a.hold_frames = 0;
    u_init_a.close_answer = CLOSE_ANSWER;
    u_init_a.drop_next_close = 0;
    u_init_a.break_reply = REPLY_NOW;
    u_init_a.break_reply_delay = 0;
    u_init_a.break_now = 0;
    u_init_a.break_frame_kind = -1;
    u_init_a.break_target_dword = -1;
    u_init_a.break_target_open = 0;
    u_init_b.done_hold_until = 0;
  endtask

  // the next close run starts from power-on, with the model and options at their reset values
  task automatic close_restart();
    model.core_reset();
    registers_reset();
    close_defaults();
    u_init_a.open_answer_limit = 0;
    u_init_b.open_answer_limit = 0;
  endtask

  // a COMMAND whose RESPONSE the backend holds until the target has sent DONE
  task automatic command_to_done(bit lane, output ssp_command command);
    u_backend.hold_responses = 1;
    command = issue(lane, OP_TEST_UNIT_READY, 0);
    for (int guard = 0; guard < 20000; guard++) begin
      if (command.command_records > 0 && (lane ? u_init_b.done_received : u_init_a.done_received)) break;
      core_cycles(1);
    end
    if (command.command_records == 0 || !(lane ? u_init_b.done_received : u_init_a.done_received))
      fail($sformatf("no DONE from the target after serial %0d on lane %s", command.serial, lane ? "B" : "A"));
  endtask

  task automatic wait_command(ssp_command command, int limit_cycles, string label);
    for (int guard = 0; guard < limit_cycles && command.state != CMD_DONE; guard++) core_cycles(1);
    if (command.state != CMD_DONE)
      fail($sformatf("%s: serial %0d still %s %0d core cycles later", label, command.serial, command.state.name(),
                     limit_cycles));
  endtask

  // wait for one more close by the target, CLOSE or BREAK, on lane A
  task automatic wait_target_close(int closes, int limit_cycles, string label);
    for (int guard = 0; guard < limit_cycles && u_init_a.closes_by_target == closes; guard++) core_cycles(1);
    if (u_init_a.closes_by_target == closes)
      fail($sformatf("%s: no CLOSE from the target in %0d core cycles", label, limit_cycles));
  endtask

  task automatic wait_break(int breaks, int limit_cycles, string label);
    for (int guard = 0; guard < limit_cycles && u_init_a.breaks_received == breaks; guard++) core_cycles(1);
    if (u_init_a.breaks_received == breaks)
      fail($sformatf("%s: no BREAK from the target in %0d core cycles", label, limit_cycles));
  endtask

  // the target's OPEN for a frame that waits follows the end of the close
  function automatic void check_reopen(string label, realtime close_end, realtime open_time);
    int cycles = cycles_between(close_end, open_time);
    if (open_time <= close_end) fail($sformatf("%s: no target OPEN after the close", label));
    else if (cycles > REOPEN_LIMIT + ACK_LATENCY_LIMIT)
      fail($sformatf("%s: target OPEN %0d core cycles after the close ended", label, cycles));
    else progress($sformatf("%s: target OPEN %0d core cycles after the close ended", label, cycles));
  endfunction

  // the target's connected bit agrees with the initiator at rest
  task automatic check_connected(string label);
    logic [31:0] status;
    core_cycles(100);
    read_register(R_STATUS, status);
    if (status[2] != u_init_a.connected() || status[3] != u_init_b.connected())
      fail($sformatf("%s: STATUS connected bits %b, the initiators see lane A %s and lane B %s", label, status[3:2],
                     u_init_a.connection_name(), u_init_b.connection_name()));
  endtask

  // close bound after the target's DONE, and the new connection for a RESPONSE that waits
  task automatic test_close_timeout();
    ssp_command command;
    ssp_command probe;
    int bound;
    int closes;
    int close_cycles;
    int cycles;
    int normal_closes = 0;
    int target_closes = 0;
    realtime written;
    power_on();
    u_backend.response_delay_max = 0;
    u_init_a.open_answer_limit = 200;
    u_init_b.open_answer_limit = 200;
    set_register(R_ACK_TIMEOUT, 200);

    // the initiator never sends DONE, and a RESPONSE becomes ready after the target's DONE
    for (int lane = 0; lane < 2; lane++) begin
      string label = $sformatf("lane %s, RESPONSE ready after the target's DONE", lane ? "B" : "A");
      realtime close_end;
      realtime open_time;
      closes = lane ? u_init_b.closes_by_target : u_init_a.closes_by_target;
      progress($sformatf("%s, initiator silent, ACK_TIMEOUT 200", label));
      if (lane) u_init_b.done_hold_until = NEVER_TIME;
      else u_init_a.done_hold_until = NEVER_TIME;
      command_to_done(lane, command);
      u_backend.hold_responses = 0;
      wait_command(command, 8 * model.close_bound() + 2000, label);
      close_end = lane ? u_init_b.own_close_time : u_init_a.own_close_time;
      open_time = lane ? u_init_b.target_open_time : u_init_a.target_open_time;
      close_defaults();
      if ((lane ? u_init_b.closes_by_target : u_init_a.closes_by_target) != closes + 1)
        fail($sformatf("%s: %0d closes by the target, expected one", label,
                       (lane ? u_init_b.closes_by_target : u_init_a.closes_by_target) - closes));
      else check_reopen(label, close_end, open_time);
      wait_quiet(100.0);
    end

    // frames from the initiator restart the wait
    progress("three COMMANDs after the target's DONE, each half a bound after the last");
    u_init_a.done_hold_until = NEVER_TIME;
    command_to_done(0, command);
    closes = u_init_a.closes_by_target;
    for (int i = 0; i < 3; i++) begin
      core_cycles(model.close_bound() / 2);
      probe = issue(0, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 2000 && (probe.eof_time == 0 || u_init_a.unacked.size() > 0); guard++) core_cycles(1);
      if (u_init_a.closes_by_target != closes) fail($sformatf("target closed before COMMAND %0d after its DONE", i + 1));
    end
    wait_target_close(closes, 4 * model.close_bound(), "COMMANDs after DONE");
    cycles = cycles_between(u_init_a.own_eof_time, u_init_a.target_close_time);
    if (u_init_a.closes_by_target != closes) begin
      progress($sformatf("CLOSE %0d core cycles after the last COMMAND's EOF, bound %0d", cycles, model.close_bound()));
      if (cycles < model.close_bound() - 1)
        fail($sformatf("CLOSE %0d core cycles after the last COMMAND's EOF, bound %0d", cycles, model.close_bound()));
    end
    u_backend.hold_responses = 0;
    close_defaults();
    wait_quiet(100.0);

    // where the target's CLOSE falls after its DONE, with the bound at 100
    set_register(R_ACK_TIMEOUT, 100);
    bound = model.close_bound();
    u_init_a.done_hold_until = NEVER_TIME;
    command_to_done(0, command);
    closes = u_init_a.closes_by_target;
    wait_target_close(closes, 4 * bound + 500, "calibration");
    close_cycles = bound + 16;
    if (u_init_a.closes_by_target != closes) begin
      close_cycles = cycles_between(u_init_a.target_done_time, u_init_a.target_close_time);
      progress($sformatf("ACK_TIMEOUT 100: CLOSE %0d core cycles after DONE", close_cycles));
    end else begin
      progress($sformatf("ACK_TIMEOUT 100: no CLOSE, sweeps placed as for a CLOSE %0d core cycles after DONE", close_cycles));
    end
    u_backend.hold_responses = 0;
    close_defaults();
    wait_quiet(100.0);

    // the initiator's DONE in each cycle around the expiry
    progress("initiator DONE in each core cycle around the expiry");
    for (int k = bound - 20; k <= close_cycles + 2; k++) begin
      int normal = u_init_a.closes_normal;
      int by_target = u_init_a.closes_by_target;
      int breaks = u_init_a.breaks_received;
      u_init_a.done_hold_until = NEVER_TIME;
      command_to_done(0, command);
      u_init_a.done_hold_until = u_init_a.target_done_time + k * core_period;
      u_backend.hold_responses = 0;
      wait_command(command, 8 * bound + 2000, $sformatf("DONE %0d core cycles after the target's", k));
      if (u_init_a.breaks_received != breaks)
        fail($sformatf("initiator DONE %0d core cycles after the target's DONE ended in BREAK", k));
      if (u_init_a.closes_normal > normal) normal_closes++;
      if (u_init_a.closes_by_target > by_target) target_closes++;
      if (u_init_a.closes_normal == normal && u_init_a.closes_by_target == by_target)
        fail($sformatf("initiator DONE %0d core cycles after the target's DONE: no close seen", k));
    end
    close_defaults();
    wait_quiet(100.0);
    progress($sformatf("DONE sweep: %0d closes after both DONEs, %0d by the target's expiry", normal_closes,
                       target_closes));
    if (normal_closes == 0 || target_closes == 0)
      fail($sformatf("DONE sweep did not cross the expiry: %0d closes after both DONEs, %0d by the target",
                     normal_closes, target_closes));
    check_connected("after the DONE sweep");

    // a COMMAND and a DATA frame started in each cycle around the expiry, on a credit granted after DONE
    for (int kind = 0; kind < 2; kind++) begin
      int received = 0;
      int dropped = 0;
      int late = 0;
      string frame_name = kind ? "DATA" : "COMMAND";
      progress($sformatf("%s started in each core cycle around the target's CLOSE", frame_name));
      for (int k = close_cycles - 18; k <= close_cycles + 2; k++) begin
        int dropped_before;
        bit started;
        bit taken;
        string outcome;
        realtime done_time;
        realtime close_time;
        string label = $sformatf("%s %0d core cycles after the target's DONE", frame_name, k);
        closes = u_init_a.closes_by_target;
        u_init_a.done_hold_until = NEVER_TIME;
        command = null;
        if (kind == 0) begin
          command_to_done(0, command);
          u_init_a.hold_frames = 1;
          probe = issue(0, OP_TEST_UNIT_READY, 0);
        end else begin
          u_backend.hold_responses = 1;
          probe = issue(0, OP_WRITE10, 1024);
          probe.hold = 1;
          for (int guard = 0; guard < 20000 && !(probe.xfer_rdys > 0 && u_init_a.done_received); guard++)
            core_cycles(1);
          if (probe.xfer_rdys == 0 || !u_init_a.done_received) fail($sformatf("%s: no XFER_RDY and DONE", label));
        end
        dropped_before = u_init_a.frames_dropped + u_init_a.frames_cut;
        done_time = u_init_a.target_done_time;
        wait_until(done_time + k * core_period);
        started = u_init_a.closes_by_target == closes && u_init_a.credit > 0;
        if (kind == 0) u_init_a.hold_frames = 0;
        else probe.hold = 0;
        wait_target_close(closes, 4 * bound + 500, label);
        close_time = u_init_a.target_close_time;
        u_init_a.done_hold_until = 0;
        u_backend.hold_responses = 0;
        wait_command(probe, 8 * bound + 3000, label);
        if (command != null) wait_command(command, 8 * bound + 3000, label);
        // a frame that the target did not take is either dropped at its EOF or cut by the BREAK that ends the
        // CLOSE wait, when the initiator's CLOSE waits behind it
        taken = u_init_a.frames_dropped + u_init_a.frames_cut == dropped_before;
        if (!started) late++;
        else if (!taken) dropped++;
        else received++;
        outcome = !started ? "not started" : (taken ? "received" : "not taken");
        if (close_time > done_time)
          progress($sformatf("%s: %s, target CLOSE %0d core cycles after DONE", label, outcome,
                             cycles_between(done_time, close_time)));
        if (kind == 0 && probe.command_records != 1)
          fail($sformatf("%s: COMMAND record reached the backend %0d times", label, probe.command_records));
        if (kind == 1 && probe.data_next != 1024)
          fail($sformatf("%s: backend has %0d of 1024 bytes", label, probe.data_next));
      end
      close_defaults();
      wait_quiet(100.0);
      progress($sformatf("%s sweep: %0d received before the CLOSE, %0d not taken, %0d not started", frame_name,
                         received, dropped, late));
      if (received == 0 || dropped == 0)
        fail($sformatf("%s sweep did not cross the CLOSE: %0d received, %0d not taken, %0d not started", frame_name,
                       received, dropped, late));
    end
    check_connected("after the frame sweeps");

    // ACK_TIMEOUT lowered in the middle of the wait after DONE
    progress("ACK_TIMEOUT lowered from 3000 to 150, 300 core cycles after the target's DONE");
    set_register(R_ACK_TIMEOUT, 3000);
    u_init_a.done_hold_until = NEVER_TIME;
    command_to_done(0, command);
    closes = u_init_a.closes_by_target;
    core_cycles(300);
    set_ack_timeout_now(150);
    written = $realtime;
    wait_target_close(closes, 3500, "ACK_TIMEOUT lowered");
    cycles = cycles_between(written, u_init_a.target_close_time);
    if (u_init_a.closes_by_target != closes) begin
      progress($sformatf("ACK_TIMEOUT lowered: CLOSE %0d core cycles after the write", cycles));
      if (cycles > REGISTER_COPY_CYCLES + CLOSE_DRAIN_LIMIT + ACK_LATENCY_LIMIT)
        fail($sformatf("ACK_TIMEOUT lowered below the count: CLOSE %0d core cycles after the write", cycles));
    end
    u_backend.hold_responses = 0;
    close_defaults();
    wait_quiet(100.0);

    // raised in the middle of the wait
    progress("ACK_TIMEOUT raised from 300 to 1500, 100 core cycles after the target's DONE");
    set_register(R_ACK_TIMEOUT, 300);
    u_init_a.done_hold_until = NEVER_TIME;
    command_to_done(0, command);
    closes = u_init_a.closes_by_target;
    core_cycles(100);
    set_ack_timeout_now(1500);
    wait_target_close(closes, 2000, "ACK_TIMEOUT raised");
    cycles = cycles_between(u_init_a.target_done_time, u_init_a.target_close_time);
    if (u_init_a.closes_by_target != closes) begin
      progress($sformatf("ACK_TIMEOUT raised: CLOSE %0d core cycles after DONE", cycles));
      if (cycles < 1500 - 1 || cycles > 1500 + CLOSE_DRAIN_LIMIT + ACK_LATENCY_LIMIT)
        fail($sformatf("ACK_TIMEOUT raised to 1500 in the wait: CLOSE %0d core cycles after DONE", cycles));
    end
    u_backend.hold_responses = 0;
    close_defaults();
    wait_quiet(100.0);

    // zero gives the floor, set before the wait and in its middle
    for (int step = 0; step < 2; step++) begin
      string label = step ? "ACK_TIMEOUT 0 written 20 core cycles into the wait" : "ACK_TIMEOUT 0 before the wait";
      progress(label);
      set_register(R_ACK_TIMEOUT, step ? 3000 : 0);
      if (!step) u_ahb.expect_read(R_ACK_TIMEOUT, 0);
      u_init_a.done_hold_until = NEVER_TIME;
      command_to_done(0, command);
      closes = u_init_a.closes_by_target;
      if (step) begin
        core_cycles(20);
        set_ack_timeout_now(0);
      end
      wait_target_close(closes, 3500, label);
      cycles = cycles_between(u_init_a.target_done_time, u_init_a.target_close_time);
      if (u_init_a.closes_by_target != closes) begin
        progress($sformatf("%s: CLOSE %0d core cycles after DONE", label, cycles));
        if (cycles < CLOSE_BOUND_FLOOR - 1 ||
            cycles > CLOSE_BOUND_FLOOR + REGISTER_COPY_CYCLES + CLOSE_DRAIN_LIMIT + ACK_LATENCY_LIMIT)
          fail($sformatf("%s: CLOSE %0d core cycles after DONE, floor %0d", label, cycles, CLOSE_BOUND_FLOOR));
      end

      // restore ACK_TIMEOUT before the RESPONSE goes out, since at 0 the target's own frames time out at once
      set_register(R_ACK_TIMEOUT, 200);
      u_backend.hold_responses = 0;
      close_defaults();
      wait_quiet(100.0);
    end

    // changed in the middle of the CLOSE wait, which then ends in BREAK
    for (int step = 0; step < 3; step++) begin
      int first = step == 0 ? 300 : 1000;
      int second = step == 0 ? 1000 : (step == 1 ? 100 : 0);
      int breaks = u_init_a.breaks_received;
      int expected = second > CLOSE_BOUND_FLOOR ? second : CLOSE_BOUND_FLOOR;
      string label = $sformatf("ACK_TIMEOUT from %0d to %0d in the CLOSE wait", first, second);
      progress(label);
      set_register(R_ACK_TIMEOUT, first);
      u_init_a.done_hold_until = NEVER_TIME;
      u_init_a.close_answer = CLOSE_IGNORE;
      command_to_done(0, command);
      closes = u_init_a.closes_by_target;
      wait_target_close(closes, 2 * first + 500, label);
      core_cycles(step == 0 ? 50 : 200);
      set_ack_timeout_now(second);
      written = $realtime;
      wait_break(breaks, 3000, label);
      cycles = cycles_between(u_init_a.target_close_time, u_init_a.break_seen_time);
      if (u_init_a.breaks_received != breaks) begin
        progress($sformatf("%s: BREAK %0d core cycles after CLOSE", label, cycles));
        if (step == 0 && (cycles < second - 1 || cycles > second + BREAK_ANSWER_LIMIT + 1))
          fail($sformatf("%s: BREAK %0d core cycles after CLOSE", label, cycles));
        if (step > 0 && cycles_between(written, u_init_a.break_seen_time) >
                        REGISTER_COPY_CYCLES + BREAK_ANSWER_LIMIT + 1)
          fail($sformatf("%s: BREAK %0d core cycles after the write", label,
                         cycles_between(written, u_init_a.break_seen_time)));
      end
      set_register(R_ACK_TIMEOUT, 200);
      u_backend.hold_responses = 0;
      close_defaults();
      wait_command(command, 4 * expected + 3000, label);
      wait_quiet(100.0);
    end
    set_register(R_ACK_TIMEOUT, 1000);

    // an OPEN in the CLOSE wait is taken as the close, after the expiry and after both DONEs
    for (int step = 0; step < 2; step++) begin
      string label = step ? "OPEN after both DONEs, initiator CLOSE lost" : "OPEN after the expiry, initiator CLOSE lost";
      int breaks = u_init_a.breaks_received;
      int connections;
      progress($sformatf("%s, ACK_TIMEOUT 1000", label));
      if (step == 0) begin
        u_init_a.done_hold_until = NEVER_TIME;
        u_init_a.close_answer = CLOSE_DROP;
        command_to_done(0, command);
        closes = u_init_a.closes_by_target;
        wait_target_close(closes, 2500, label);
      end else begin
        int normal = u_init_a.closes_normal;
        u_init_a.drop_next_close = 1;
        command = issue(0, OP_TEST_UNIT_READY, 0);
        for (int guard = 0; guard < 5000 && u_init_a.closes_normal == normal; guard++) core_cycles(1);
        if (u_init_a.closes_normal == normal) fail($sformatf("%s: no close after both DONEs", label));
        if (u_init_a.closes_dropped == 0) fail($sformatf("%s: the initiator's CLOSE was not dropped", label));
      end
      close_defaults();
      u_backend.hold_responses = 0;
      connections = u_init_a.connections;
      probe = issue(0, OP_TEST_UNIT_READY, 0);
      wait_command(probe, 1500, label);
      cycles = cycles_between(u_init_a.open_line_time, u_init_a.open_answer_time);
      if (u_init_a.open_answer_time < u_init_a.open_line_time || u_init_a.connections == connections)
        fail($sformatf("%s: OPEN not accepted", label));
      else progress($sformatf("%s: OPEN answered after %0d core cycles, %0d BREAKs", label, cycles,
                              u_init_a.breaks_received - breaks));
      if (u_init_a.breaks_received != breaks) fail($sformatf("%s: the target sent BREAK", label));
      wait_command(command, 3000, label);
      wait_quiet(100.0);
    end
    check_connected("at the end");
    final_checks();
  endtask

  // BREAK after an unanswered CLOSE, and BREAK from the initiator
  task automatic test_close_break();
    ssp_command command;
    ssp_command probe;
    int bound;
    int breaks;
    int answered;
    int closes;
    int break_cycles;
    int first_side = 0;
    int second_side = 0;
    int crossed = 0;
    bit break_measured = 0;
    power_on();
    u_backend.response_delay_max = 0;
    u_init_a.open_answer_limit = 200;
    set_register(R_ACK_TIMEOUT, 200);
    bound = model.close_bound();
    model.counters_exact = 0;
    progress("counters not compared: the close rules do not say how a frame cut by BREAK is counted");

    // CLOSE never answered: BREAK, replied at once, late in the window, late after it, and never
    break_cycles = bound + BREAK_ANSWER_LIMIT / 2;
    for (int mode = 0; mode < 4; mode++) begin
      string names[4] = '{"at once", "half a bound late", "after the window", "never"};
      string label = $sformatf("CLOSE unanswered, BREAK replied %s", names[mode]);
      int replies = u_init_a.replies_sent;
      progress(label);
      breaks = u_init_a.breaks_received;
      answered = u_init_a.breaks_answered;
      u_init_a.done_hold_until = NEVER_TIME;
      u_init_a.close_answer = CLOSE_IGNORE;
      u_init_a.break_reply = mode == 0 ? REPLY_NOW : (mode == 3 ? REPLY_NEVER : REPLY_LATE);
      u_init_a.break_reply_delay = mode == 1 ? bound / 2 : bound + 40;
      command_to_done(0, command);
      closes = u_init_a.closes_by_target;
      wait_target_close(closes, 2 * bound + 500, label);
      u_backend.hold_responses = 0;
      wait_break(breaks, 2 * bound + 200, label);
      if (mode == 0 && u_init_a.breaks_received != breaks) begin
        break_cycles = cycles_between(u_init_a.target_close_time, u_init_a.break_seen_time);
        break_measured = 1;
      end
      wait_command(command, 6 * bound + 3000, label);
      case (mode)
        0, 1: check_reopen(label, u_init_a.reply_time, u_init_a.target_open_time);
        2: begin
          if (u_init_a.breaks_answered != answered + 1)
            fail($sformatf("%s: the reply after the window got %0d BREAK answers", label,
                           u_init_a.breaks_answered - answered));
          check_reopen(label, u_init_a.close_end_time, u_init_a.target_open_time);
        end
        default: begin
          if (u_init_a.replies_sent != replies) fail($sformatf("%s: a reply was sent", label));
          check_reopen(label, u_init_a.break_seen_time + bound * core_period, u_init_a.target_open_time);
        end
      endcase
      if (mode != 2 && u_init_a.breaks_received != breaks + 1)
        fail($sformatf("%s: %0d BREAKs from the target, expected one", label, u_init_a.breaks_received - breaks));
      close_defaults();
      wait_quiet(100.0);
    end
    if (break_measured) progress($sformatf("target BREAK %0d core cycles after its CLOSE", break_cycles));
    else progress($sformatf("no target BREAK, sweep placed as for a BREAK %0d core cycles after the CLOSE", break_cycles));

    // the initiator's own BREAK: in the wait after DONE, in the CLOSE wait, in a busy connection, while closed
    for (int place = 0; place < 5; place++) begin
      string names[5] = '{"in the wait after DONE", "in the CLOSE wait", "before the target's DONE",
                          "with no connection", "on the target's OPEN"};
      string label = $sformatf("initiator BREAK %s", names[place]);
      progress(label);
      answered = u_init_a.breaks_answered;
      command = null;
      case (place)
        0: begin
          u_init_a.done_hold_until = NEVER_TIME;
          command_to_done(0, command);
          u_backend.hold_responses = 0;
          core_cycles(bound / 2);
        end
        1: begin
          u_init_a.done_hold_until = NEVER_TIME;
          u_init_a.close_answer = CLOSE_IGNORE;
          command_to_done(0, command);
          closes = u_init_a.closes_by_target;
          wait_target_close(closes, 2 * bound + 500, label);
          u_backend.hold_responses = 0;
          core_cycles(bound / 2);
        end
        2: begin
          u_backend.hold_responses = 1;
          command = issue(0, OP_TEST_UNIT_READY, 0);
          for (int guard = 0; guard < 4000 && (command.command_records == 0 || u_init_a.unacked.size() > 0); guard++)
            core_cycles(1);
          if (u_init_a.done_received) fail($sformatf("%s: DONE came before the BREAK", label));
        end
        4: begin
          u_backend.hold_responses = 1;
          command = issue(0, OP_TEST_UNIT_READY, 0);
          for (int guard = 0; guard < 4000 && command.command_records == 0; guard++) core_cycles(1);
          for (int guard = 0; guard < 4000 && u_init_a.connected(); guard++) core_cycles(1);
          u_init_a.break_target_open = 1;
          u_backend.hold_responses = 0;
        end
        default: ;
      endcase
      if (place != 4) u_init_a.break_now = 1;
      for (int guard = 0; guard < 4000 && u_init_a.breaks_answered == answered; guard++) core_cycles(1);
      if (u_init_a.breaks_answered == answered) fail($sformatf("%s: never answered", label));
      if (place == 2) u_backend.hold_responses = 0;
      if (command != null) wait_command(command, 4 * bound + 3000, label);
      if (place < 2 || place == 4) check_reopen(label, u_init_a.close_end_time, u_init_a.target_open_time);
      close_defaults();
      wait_quiet(100.0);
    end

    // both sides start BREAK at about the same time
    progress("initiator BREAK in each core cycle around the target's BREAK");
    for (int k = break_cycles - 20; k <= break_cycles + 2; k++) begin
      string label = $sformatf("initiator BREAK %0d core cycles after the target's CLOSE", k);
      int sent = u_init_a.breaks_sent;
      breaks = u_init_a.breaks_received;
      u_init_a.done_hold_until = NEVER_TIME;
      u_init_a.close_answer = CLOSE_IGNORE;
      command_to_done(0, command);
      closes = u_init_a.closes_by_target;
      wait_target_close(closes, 2 * bound + 500, label);
      u_backend.hold_responses = 0;
      wait_until(u_init_a.target_close_time + k * core_period);
      if (u_init_a.breaks_received == breaks) u_init_a.break_now = 1;
      wait_break(breaks, 2 * bound, label);
      wait_command(command, 4 * bound + 3000, label);
      if (u_init_a.breaks_sent == sent) second_side++;
      else if (u_init_a.break_seen_time < u_init_a.own_break_time + BREAK_ANSWER_LIMIT / 4 * core_period) crossed++;
      else first_side++;
      if (u_init_a.breaks_received != breaks + 1)
        fail($sformatf("%s: %0d BREAKs from the target, expected one", label, u_init_a.breaks_received - breaks));
      close_defaults();
      wait_quiet(50.0);
    end
    progress($sformatf("BREAK sweep: the target answered the initiator's BREAK in %0d cases, the two crossed in %0d, the initiator replied in %0d",
                       first_side, crossed, second_side));
    check_connected("after the BREAK sweep");
    progress($sformatf("BREAK answered at most %0d core cycles after the initiator's BREAK", u_init_a.break_answer_max));
    final_checks();
  endtask

  // frames cut by BREAK: the target's RESPONSE goes again, and COMMAND and DATA frames of the initiator leave
  // no tag behind
  task automatic test_close_cuts();
    ssp_command command;
    ssp_command probe;
    int bound;
    int answered;
    int positions[6] = '{2, 1, 3, 6, 14, 15};
    logic [31:0] status;
    power_on();
    u_backend.response_delay_max = 0;
    u_init_a.open_answer_limit = 200;
    set_register(R_ACK_TIMEOUT, 200);
    bound = model.close_bound();
    model.counters_exact = 0;
    progress("counters not compared: the close rules do not say how a frame cut by BREAK is counted");

    // COMMANDs cut by BREAK, each release its tag; 66 of them would leak more than the 64 tags
    progress("66 COMMANDs cut by the initiator's BREAK after 1 to 15 dwords");
    for (int i = 0; i < 66; i++) begin
      int position = positions[i % 6];
      int cut = u_init_a.frames_cut;
      string label = $sformatf("COMMAND cut after %0d dwords", position);
      answered = u_init_a.breaks_answered;
      u_init_a.break_frame_kind = FT_COMMAND;
      u_init_a.break_frame_position = position;
      probe = issue(0, OP_TEST_UNIT_READY, 0);
      for (int guard = 0; guard < 4000 && u_init_a.breaks_answered == answered; guard++) core_cycles(1);
      if (u_init_a.breaks_answered == answered || u_init_a.frames_cut == cut) begin
        fail($sformatf("%s: %0d BREAK answers, %0d frames cut", label, u_init_a.breaks_answered - answered,
                       u_init_a.frames_cut - cut));
        break;
      end
      if (i < 6) begin
        u_init_a.hold_frames = 1;
        core_cycles(40);
        read_register(R_STATUS, status);
        if (status[14:8] != 0) fail($sformatf("%s: STATUS shows %0d tags in use", label, status[14:8]));
        u_init_a.hold_frames = 0;
      end
      wait_command(probe, 3000, label);
      if (probe.command_records != 1)
        fail($sformatf("%s: COMMAND record reached the backend %0d times", label, probe.command_records));
    end
    close_defaults();
    wait_quiet(100.0);

    // DATA frames cut by BREAK go again and are taken once
    for (int i = 0; i < 2; i++) begin
      int position = i ? 100 : 2;
      string label = $sformatf("DATA cut after %0d dwords", position);
      progress(label);
      answered = u_init_a.breaks_answered;
      probe = issue(0, OP_WRITE10, 2048);
      probe.hold = 1;
      for (int guard = 0; guard < 4000 && probe.xfer_rdys == 0; guard++) core_cycles(1);
      for (int guard = 0; guard < 4000 && u_init_a.unacked.size() > 0; guard++) core_cycles(1);
      u_init_a.break_frame_kind = FT_DATA;
      u_init_a.break_frame_position = position;
      probe.hold = 0;
      for (int guard = 0; guard < 4000 && u_init_a.breaks_answered == answered; guard++) core_cycles(1);
      if (u_init_a.breaks_answered == answered) fail($sformatf("%s: the BREAK was not answered", label));
      wait_command(probe, 4000, label);
      if (probe.data_next != 2048) fail($sformatf("%s: backend has %0d of 2048 bytes", label, probe.data_next));
      close_defaults();
      wait_quiet(100.0);
    end

    // the target's RESPONSE cut by the initiator's BREAK goes out again, once
    u_backend.response_length_min = 120;
    for (int i = 0; i < 3; i++) begin
      int dword = 1 + 14 * i;
      string label = $sformatf("initiator BREAK after dword %0d of a RESPONSE", dword);
      int discarded = u_init_a.target_frames_discarded;
      progress(label);
      answered = u_init_a.breaks_answered;
      u_init_a.break_target_dword = dword;
      command = issue(0, OP_TEST_UNIT_READY, 0);
      wait_command(command, 4 * bound + 3000, label);
      if (u_init_a.breaks_answered != answered + 1 || u_init_a.target_frames_discarded == discarded)
        fail($sformatf("%s: %0d BREAK answers, %0d target frames cut", label, u_init_a.breaks_answered - answered,
                       u_init_a.target_frames_discarded - discarded));
      if (u_init_a.response_frames[command.tag] != 1)
        fail($sformatf("%s: %0d good RESPONSE frames for serial %0d", label, u_init_a.response_frames[command.tag],
                       command.serial));
      close_defaults();
      wait_quiet(100.0);
    end
    u_backend.response_length_min = 24;

    // every tag can still be taken
    progress("64 COMMANDs held after the cuts");
    begin
      int refused = u_init_a.task_set_full + u_init_b.task_set_full;
      u_backend.hold_responses = 1;
      u_init_a.max_outstanding = 64;
      u_init_b.max_outstanding = 64;
      for (int i = 0; i < 32; i++) begin
        void'(issue(0, OP_TEST_UNIT_READY, 0));
        void'(issue(1, OP_TEST_UNIT_READY, 0));
      end
      for (int guard = 0; guard < 400 && tags_held() < 64; guard++) core_cycles(64);
      read_register(R_STATUS, status);
      progress($sformatf("%0d tags held, STATUS shows %0d, %0d TASK SET FULL", tags_held(), status[14:8],
                         u_init_a.task_set_full + u_init_b.task_set_full - refused));
      if (tags_held() != 64 || status[14:8] != 64 || u_init_a.task_set_full + u_init_b.task_set_full != refused)
        fail($sformatf("after the cuts %0d of 64 COMMANDs took a tag, STATUS shows %0d, %0d TASK SET FULL", tags_held(),
                       status[14:8], u_init_a.task_set_full + u_init_b.task_set_full - refused));
      u_backend.hold_responses = 0;
    end
    progress($sformatf("BREAK answered at most %0d core cycles after the initiator's BREAK", u_init_a.break_answer_max));
    final_checks();
  endtask

  // lane loss, core reset and backend idle in each wait of the close
  task automatic test_close_resets();
    ssp_command command;
    ssp_command probe;
    int bound;
    string waits[3] = '{"the wait after DONE", "the CLOSE wait", "the BREAK window"};
    string events[3] = '{"lane loss", "core reset", "backend idle"};
    power_on();
    u_backend.response_delay_max = 0;
    set_register(R_ACK_TIMEOUT, 200);
    bound = model.close_bound();
    for (int place = 0; place < 3; place++) begin
      for (int event_kind = 0; event_kind < 3; event_kind++) begin
        string label = $sformatf("%s in %s", events[event_kind], waits[place]);
        int closes = u_init_a.closes_by_target;
        int breaks = u_init_a.breaks_received;
        progress(label);
        u_init_a.done_hold_until = NEVER_TIME;
        if (place > 0) u_init_a.close_answer = CLOSE_IGNORE;
        if (place > 1) u_init_a.break_reply = REPLY_NEVER;
        command_to_done(0, command);
        u_backend.hold_responses = 0;
        if (place > 0) wait_target_close(closes, 2 * bound + 500, label);
        if (place > 1) wait_break(breaks, 2 * bound + 200, label);
        core_cycles(bound / 2);
        case (event_kind)
          0: begin
            lane_stop(0, 50.0, 0);
            close_defaults();
            wait_identified(0, 600);
          end
          1: begin
            chip_reset(300.0);
            close_defaults();
            wait_identified(0, 2000);
            wait_identified(1, 2000);
            set_register(R_ACK_TIMEOUT, 200);
          end
          default: backend_idle(400, 0);
        endcase
        if (event_kind == 2) begin
          wait_command(command, 6 * bound + 3000, label);
          close_defaults();
        end else begin
          probe = issue(0, OP_TEST_UNIT_READY, 0);
          wait_command(probe, 3000, $sformatf("COMMAND after %s", label));
        end
        core_cycles(2 * bound);
        wait_quiet(200.0);
      end
    end
    final_checks();
  endtask
