// DATA frame check runs

  // Lane A keeps the tag engine's port busy with one-dword DATA frames while
  // lane B sends its own, so that lane B's checks meet lane A's requests and
  // the modify-stage writes of lane A's commits.
  task automatic frame_check_burst(string label, int lane_a_bytes, int lane_b_bytes, int bad_empty, int wrong_offset);
    ssp_command busy;
    ssp_command command;
    int injected_empty = 0;
    int injected_wrong = 0;
    int errors_before = errors;
    busy = issue(0, OP_WRITE10, lane_a_bytes, 4);
    command = issue(1, OP_WRITE10, lane_b_bytes, 4);
    progress($sformatf("%s: %0d and %0d bytes in one-dword DATA frames on lanes A and B", label, lane_a_bytes,
                       lane_b_bytes));
    while (command.xfer_rdys == 0 || busy.xfer_rdys == 0) core_cycles(8);

    // spread the injected frames over lane B's burst
    while ((injected_empty < bad_empty || injected_wrong < wrong_offset) && command.state == CMD_SENT) begin
      core_cycles(40 + $urandom_range(60));
      if (!command.burst_valid || command.send_offset + 16 > command.burst_offset + command.burst_length) continue;
      if (injected_empty < bad_empty) begin
        u_init_b.inject_bad_empty(command);
        injected_empty++;
      end
      if (injected_wrong < wrong_offset) begin
        u_init_b.inject_short_damaged(command, command.send_offset + 8, 4, command.serial + 2000 + injected_wrong);
        injected_wrong++;
      end
    end
    wait_quiet(200.0);
    progress($sformatf("%s: %0d empty DATA frames with a bad CRC and %0d with a wrong offset sent on lane B", label,
                       injected_empty, injected_wrong));
    if (injected_empty != bad_empty || injected_wrong != wrong_offset)
      fail($sformatf("%s: lane B's burst ended after %0d of %0d empty and %0d of %0d wrong-offset frames", label,
                     injected_empty, bad_empty, injected_wrong, wrong_offset));
    if (busy.state != CMD_DONE || busy.data_next != busy.length)
      fail($sformatf("%s: lane A's write ended %s with %0d of %0d bytes at the backend", label, busy.state.name(),
                     busy.data_next, busy.length));
    if (command.state != CMD_DONE || command.data_next != command.length)
      fail($sformatf("%s: lane B's write ended %s with %0d of %0d bytes at the backend", label, command.state.name(),
                     command.data_next, command.length));
    if (errors == errors_before)
      progress($sformatf("%s: every short frame committed, its data at the backend in order", label));
  endtask

  // Two writes on lane B whose DATA frames alternate, one dword for the first
  // and two for the second, back to back while lane A's one-dword frames
  // run alongside. Each commit must carry its own frame's tag and index, and
  // the page reports of the two writes alternate.
  task automatic frame_check_interleaved(string label, int lane_a_bytes, int lane_b_bytes);
    ssp_command busy;
    ssp_command first;
    ssp_command second;
    int switches_before;
    int errors_before = errors;
    u_init_b.hold_data = 1;
    busy = issue(0, OP_WRITE10, lane_a_bytes, 4);
    first = issue(1, OP_WRITE10, lane_b_bytes, 4);
    second = issue(1, OP_WRITE10, lane_b_bytes, 8);
    progress($sformatf("%s: %0d bytes on lane A, two writes of %0d bytes in 4- and 8-byte DATA frames on lane B", label,
                       lane_a_bytes, lane_b_bytes));

    // release lane B's data once both writes have their first burst
    while (first.xfer_rdys == 0 || second.xfer_rdys == 0 || busy.xfer_rdys == 0) core_cycles(8);
    switches_before = u_init_b.data_switches;
    u_init_b.hold_data = 0;
    wait_quiet(200.0);
    progress($sformatf("%s: %0d of lane B's DATA frames followed the other write's", label,
                       u_init_b.data_switches - switches_before));
    if (u_init_b.data_switches - switches_before < 2 * (lane_b_bytes / 8))
      fail($sformatf("%s: lane B's DATA frames switched writes %0d times, expected %0d at least", label,
                     u_init_b.data_switches - switches_before, 2 * (lane_b_bytes / 8)));
    if (busy.state != CMD_DONE || busy.data_next != busy.length)
      fail($sformatf("%s: lane A's write ended %s with %0d of %0d bytes at the backend", label, busy.state.name(),
                     busy.data_next, busy.length));
    if (first.state != CMD_DONE || first.data_next != first.length)
      fail($sformatf("%s: lane B's first write ended %s with %0d of %0d bytes at the backend", label,
                     first.state.name(), first.data_next, first.length));
    if (second.state != CMD_DONE || second.data_next != second.length)
      fail($sformatf("%s: lane B's second write ended %s with %0d of %0d bytes at the backend", label,
                     second.state.name(), second.data_next, second.length));
    if (errors == errors_before)
      progress($sformatf("%s: both writes committed frame by frame, their data at the backend in order", label));
  endtask

  // Lane B's one-dword DATA frames of two writes alternate while lane A's
  // short lock drops start the tag engine's release scan again and again.
  // The backend holds the RESPONSEs of 30 TEST UNIT READYs on lane B and the
  // ABORT_DONEs of lane A's lost writes, so that the scan writes a context in
  // each free cycle of the engine's port. Lane A comes back at once with a
  // write in one-dword frames, whose checks and commits go ahead of lane B's,
  // and lane B's commits then wait until the next frame's header is in.
  task automatic frame_check_scan(string label, int rounds);
    ssp_command first;
    ssp_command second;
    int drops = 0;
    int guard;
    int errors_before = errors;
    int outstanding_a = u_init_a.max_outstanding;
    int outstanding_b = u_init_b.max_outstanding;
    bit eager = u_init_a.eager_identify;
    progress($sformatf("%s: lane A drops for 3 to 5 ns while lane B's one-dword DATA frames of two writes alternate",
                       label));
    u_init_a.max_outstanding = 64;
    u_init_b.max_outstanding = 64;
    u_init_a.eager_identify = 1;
    u_init_b.hold_data = 1;
    first = issue(1, OP_WRITE10, 6144, 4);
    second = issue(1, OP_WRITE10, 6144, 4);
    for (guard = 0; guard < 4000 && (first.xfer_rdys == 0 || second.xfer_rdys == 0); guard++) core_cycles(8);
    while (drops < rounds && (first.state == CMD_SENT || second.state == CMD_SENT)) begin

      // answer the last batch, then hold 30 tags on lane B
      u_init_b.hold_data = 1;
      u_backend.hold_responses = 0;
      for (guard = 0; guard < 4000 && tags_held() > 2; guard++) core_cycles(8);
      u_backend.hold_responses = 1;
      for (int i = 0; i < 30; i++) void'(issue(1, OP_TEST_UNIT_READY, 0));
      for (guard = 0; guard < 4000 && tags_held() < 32; guard++) core_cycles(8);
      u_init_b.hold_data = 0;

      // drop lock A every 230 to 290 cycles, a new write after each
      for (int k = 0; k < 30 && drops < rounds && (first.state == CMD_SENT || second.state == CMD_SENT); k++) begin
        lane_stop(0, 3.0 + 0.25 * $urandom_range(8), 0);
        drops++;
        void'(issue(0, OP_WRITE10, 1024, 4));
        core_cycles(230 + $urandom_range(60));
      end
    end
    u_backend.hold_responses = 0;
    u_init_a.eager_identify = eager;
    wait_identified(0);
    wait_quiet(200.0);
    u_init_a.max_outstanding = outstanding_a;
    u_init_b.max_outstanding = outstanding_b;
    progress($sformatf("%s: %0d drops of lane A", label, drops));
    if (first.state != CMD_DONE || first.data_next != first.length)
      fail($sformatf("%s: lane B's first write ended %s with %0d of %0d bytes at the backend", label,
                     first.state.name(), first.data_next, first.length));
    if (second.state != CMD_DONE || second.data_next != second.length)
      fail($sformatf("%s: lane B's second write ended %s with %0d of %0d bytes at the backend", label,
                     second.state.name(), second.data_next, second.length));
    if (errors == errors_before)
      progress($sformatf("%s: both of lane B's writes committed frame by frame, their data at the backend in order",
                         label));
  endtask

  task automatic test_frame_check();
    progress("DATA frame checks with the tag engine's port busy");
    u_backend.response_delay_max = 20;

    // the empty bad frame that ends in the cycle after its header
    frame_check_burst("empty bad frames", 2048, 1024, 24, 0);

    // short frames back to back, wrong offsets among them
    frame_check_burst("wrong offsets", 2048, 2048, 0, 24);

    // short frames of two writes alternating on lane B
    frame_check_interleaved("interleaved writes", 2048, 1024);

    // lane B's commits behind the release scan and lane A's requests
    frame_check_scan("scan", 120);
    final_checks();
  endtask
