// Link unit testbench

`timescale 1ps / 1ps

module tb_link;
  import ssp_pkg::*;

  localparam int CORE_PERIOD = 6666;
  localparam int RX_PERIOD = 6672;
  localparam logic [63:0] TARGET_ADDR = 64'h5000_C500_1234_5670;
  localparam logic [63:0] WRITTEN_ADDR = 64'h5000_C501_1234_5678;
  localparam logic [63:0] INITIATOR_ADDR = 64'h5000_C500_AAAA_BB01;
  localparam logic [35:0] IDLE_DWORD = 36'h0;

  // Define BREAK here as well, so that the bench also builds against the
  // release 1.0 package, which has no such code.
  localparam logic [7:0] P_BREAK = 8'h34;

  typedef logic [31:0] dword_list_t[$];

  typedef struct {
    logic        address;
    logic        crc_ok;
    int          start_cycle;
    int          end_cycle;
    dword_list_t content;
  } tx_frame_t;

  typedef struct {
    logic [7:0] code;
    int         cycle;
  } tx_primitive_t;

  typedef struct {
    logic        good;
    int          end_cycle;
    dword_list_t content;
  } rx_frame_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_running = 1'b0;
  logic rst_n = 1'b0;
  logic lock = 1'b0;
  logic core_rst_n;
  logic rx_rst_n;
  logic lock_caught;
  logic lock_lost;
  logic lane_down;
  int   cycle = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  int rx_half_period = RX_PERIOD / 2;

  always begin
    #(rx_half_period);
    if (rx_running) begin
      rx_clk = !rx_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  ssp_reset_sync u_core_reset (
    .clk(core_clk),
    .arst_n(rst_n),
    .test_mode(1'b0),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n)
  );

  ssp_reset_sync u_rx_reset (
    .clk(rx_clk),
    .arst_n(rst_n && lock),
    .test_mode(1'b0),
    .test_rst_n(rst_n),
    .rst_n(rx_rst_n)
  );

  // Lane level as the chip makes it: caught, synchronized, registered. The
  // catch flop holds until its synchronized level is high.
  always_ff @(posedge core_clk or negedge (rst_n && lock)) begin
    if (!(rst_n && lock)) begin
      lock_caught <= 1'b1;
    end else begin
      lock_caught <= lock_caught && !lock_lost;
    end
  end

  ssp_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_lock_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(lock_caught),
    .q(lock_lost)
  );

  // Optionally the lane level comes one flop behind the catch flop, ahead
  // of the pointer synchronizers, to exercise the buffer's flush tail.
  logic fast_lane_level = 1'b0;
  logic lane_hold = 1'b0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_down <= 1'b1;
    end else begin
      lane_down <= (fast_lane_level ? lock_caught : lock_lost) || lane_hold;
    end
  end

  // device under test
  logic [31:0] phy_rx_data = '0;
  logic [3:0]  phy_rx_ctrl = '0;
  logic [31:0] phy_tx_data;
  logic [3:0]  phy_tx_ctrl;
  logic [63:0] cfg_sas_addr = TARGET_ADDR;
  logic [19:0] cfg_ack_timeout = 20'd150000;
  logic [11:0] cfg_done_timeout = 12'd4095;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        rx_first;
  logic        rx_end;
  logic        rx_good;
  logic        rx_credit_ok = 1'b0;
  logic        rx_credit_granted;
  logic [1:0]  credits_outstanding;
  logic        tx_req = 1'b0;
  logic        tx_start;
  logic        tx_valid = 1'b0;
  logic [31:0] tx_data = '0;
  logic        tx_last = 1'b0;
  logic        tx_ready;
  logic        tx_acked;
  logic        tx_naked;
  logic        tx_timeout;
  logic        identified;
  logic        connected;
  logic [23:0] peer_hashed_addr;
  logic        ev_crc_error;
  logic        ev_nak_received;
  logic        ev_ack_timeout;

  ssp_link u_dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(1'b0),
    .lane_down(lane_down),
    .phy_rx_data(phy_rx_data),
    .phy_rx_ctrl(phy_rx_ctrl),
    .phy_tx_data(phy_tx_data),
    .phy_tx_ctrl(phy_tx_ctrl),
    .cfg_sas_addr(cfg_sas_addr),
    .cfg_ack_timeout(cfg_ack_timeout),
    .cfg_done_timeout(cfg_done_timeout),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_first(rx_first),
    .rx_end(rx_end),
    .rx_good(rx_good),
    .rx_credit_ok(rx_credit_ok),
    .rx_credit_granted(rx_credit_granted),
    .credits_outstanding(credits_outstanding),
    .tx_req(tx_req),
    .tx_start(tx_start),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .tx_ready(tx_ready),
    .tx_acked(tx_acked),
    .tx_naked(tx_naked),
    .tx_timeout(tx_timeout),
    .identified(identified),
    .connected(connected),
    .peer_hashed_addr(peer_hashed_addr),
    .ev_crc_error(ev_crc_error),
    .ev_nak_received(ev_nak_received),
    .ev_ack_timeout(ev_ack_timeout)
  );

  // reference CRC and scrambler
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] data);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] scramble_step(ref logic [15:0] state);
    logic [31:0] mask;
    logic        feedback;
    for (int i = 0; i < 32; i++) begin
      mask[i] = state[15];
      feedback = state[15] ^ state[14] ^ state[12] ^ state[3];
      state = {state[14:0], feedback};
    end
    return mask;
  endfunction

  function automatic logic [35:0] prim_dword(logic [7:0] code);
    return {CTRL_PRIM, K28_5, code, PRIM_FILL};
  endfunction

  // results
  int passed = 0;
  int failed = 0;
  int test_errors = 0;
  string test_name = "";
  int protocol_errors = 0;

  function automatic void error(string message);
    test_errors++;
    $display("  error in %s at cycle %0d: %s", test_name, cycle, message);
  endfunction

  function automatic void protocol_error(string message);
    protocol_errors++;
    $display("  protocol error at cycle %0d: %s", cycle, message);
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    test_errors = 0;
    $display("running %s", name);
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s", test_name);
    end
  endtask

  // initiator: dwords queued for the rx pins
  logic [35:0] rx_queue[$];
  int          rx_sent_since_align = 0;
  int          last_end_cycle = 0;
  int          last_start_cycle = 0;
  logic        inject_bad_crc = 1'b0;

  // The initiator sends two clock-compensation dwords after every
  // align_spacing others, NOTIFY as the second one on request.
  int   align_spacing = 2046;
  logic align_notify = 1'b0;
  int   last_primitive_cycle[256];

  always @(posedge rx_clk) begin
    logic [35:0] dword;
    if (rx_sent_since_align >= align_spacing) begin
      if (rx_sent_since_align == align_spacing) begin
        dword = prim_dword(P_ALIGN0);
        rx_sent_since_align++;
      end else begin
        dword = prim_dword(align_notify ? P_NOTIFY : P_ALIGN1);
        rx_sent_since_align = 0;
      end
    end else begin
      dword = (rx_queue.size() != 0) ? rx_queue.pop_front() : IDLE_DWORD;
      rx_sent_since_align++;
    end
    if (dword == prim_dword(P_EOF) || dword == prim_dword(P_EOAF)) begin
      last_end_cycle = cycle;
    end
    if (dword == prim_dword(P_SOF) || dword == prim_dword(P_SOAF)) begin
      last_start_cycle = cycle;
    end
    if (dword[35:32] == CTRL_PRIM) begin
      last_primitive_cycle[dword[23:16]] = cycle;
    end
    phy_rx_ctrl <= dword[35:32];
    phy_rx_data <= dword[31:0];
  end

  task automatic send_primitive(logic [7:0] code);
    rx_queue.push_back(prim_dword(code));
  endtask

  // Build a frame: ALIGN at every index in align_before, CRC damaged on
  // request, or BREAK in place of content dword cut_at and all after it.
  task automatic send_frame(logic address, dword_list_t content, logic bad_crc = 1'b0, int align_before = -1, int align_before_end = 0, int invalid_before = -1, int cut_at = -1);
    logic [15:0] state;
    logic [31:0] crc;
    crc = CRC_SEED;
    state = SCRAMBLE_SEED;
    rx_queue.push_back(prim_dword(address ? P_SOAF : P_SOF));
    foreach (content[i]) begin
      if (i == cut_at) begin
        rx_queue.push_back(prim_dword(P_BREAK));
        return;
      end
      if (i == align_before) begin
        rx_queue.push_back(prim_dword(P_ALIGN1));
        rx_queue.push_back(prim_dword(P_NOTIFY));
      end
      if (i == invalid_before) begin
        rx_queue.push_back({4'b0100, content[i]});
        rx_queue.push_back(prim_dword(8'h7E));
      end
      crc = crc_step(crc, content[i]);
      rx_queue.push_back({4'b0000, content[i] ^ scramble_step(state)});
    end
    crc = ~crc;
    if (bad_crc) begin
      crc = crc ^ 32'h0000_0100;
    end
    rx_queue.push_back({4'b0000, crc ^ scramble_step(state)});
    if (align_before_end != 0) begin
      rx_queue.push_back(prim_dword(P_ALIGN2));
      rx_queue.push_back(prim_dword(P_ALIGN3));
    end
    rx_queue.push_back(prim_dword(address ? P_EOAF : P_EOF));
  endtask

  function automatic dword_list_t address_frame(logic [7:0] kind, logic [63:0] destination, logic [63:0] source);
    dword_list_t frame;
    frame.push_back({kind, 24'h0});
    frame.push_back(kind == AF_OPEN ? destination[63:32] : 32'h0);
    frame.push_back(kind == AF_OPEN ? destination[31:0] : 32'h0);
    frame.push_back(source[63:32]);
    frame.push_back(source[31:0]);
    frame.push_back(32'h0);
    frame.push_back(32'h0);
    return frame;
  endfunction

  function automatic dword_list_t ssp_content(int length, int seed);
    dword_list_t frame;
    for (int i = 0; i < length; i++) begin
      frame.push_back(32'h9E37_79B9 * (seed + 1) + 32'(i) * 32'h0101_0101);
    end
    return frame;
  endfunction

  // monitor of the tx pins
  tx_frame_t     tx_frames[$];
  tx_primitive_t tx_primitives[$];
  tx_frame_t     tx_current;
  logic          tx_in_frame = 1'b0;
  logic          tx_last_was_data = 1'b0;
  logic [15:0]   tx_scramble;
  int            tx_since_align = 0;
  int            tx_align_run = 0;
  logic          check_align = 1'b1;
  int            align_pairs = 0;
  logic          lane_down_last = 1'b1;
  int            align_last_code = -1;
  int            inserted_in_frame = 0;
  int            tx_cut_count = 0;

  // The initiator answers the target's CLOSE and BREAK after these delays,
  // or never when a delay is negative.
  int close_reply_delay = -1;
  int break_reply_delay = -1;
  int close_reply_due = -1;
  int break_reply_due = -1;

  // The output seen in a cycle was chosen in the cycle before it.
  always @(negedge core_clk) begin
    logic [7:0] code;
    logic       is_primitive;
    logic [31:0] crc;
    if (!core_rst_n) begin
      align_last_code = -1;
    end
    if (!lane_down_last && core_rst_n) begin
      is_primitive = phy_tx_ctrl == CTRL_PRIM && phy_tx_data[31:24] == K28_5 && phy_tx_data[15:0] == PRIM_FILL;
      code = phy_tx_data[23:16];
      if (tx_start != (is_primitive && code == P_SOF)) begin
        protocol_error("tx_start not with the SOF");
      end
      if (is_primitive && code >= P_ALIGN0 && code <= P_ALIGN3) begin
        if (align_last_code >= 0 && int'(code - P_ALIGN0) != (align_last_code + 1) % 4) begin
          protocol_error($sformatf("ALIGN(%0d) after ALIGN(%0d)", code - P_ALIGN0, align_last_code));
        end
        align_last_code = int'(code - P_ALIGN0);
        if (tx_align_run == 1) begin
          tx_align_run = 2;
          align_pairs++;
        end else if (tx_since_align == 2046) begin
          tx_align_run = 1;
          tx_since_align = 0;
        end else if (!tx_in_frame && check_align) begin
          protocol_error($sformatf("ALIGN outside a frame after %0d dwords", tx_since_align));
        end
      end else begin
        if (tx_align_run == 1 && check_align) begin
          protocol_error("single ALIGN");
        end
        tx_align_run = 0;
        tx_since_align++;
        if (tx_since_align > 2046 && check_align) begin
          protocol_error("ALIGN pair missing");
          tx_since_align = 0;
        end
        if (is_primitive) begin
          case (code)
            P_SOF, P_SOAF: begin
              if (tx_in_frame) begin
                protocol_error("SOF inside a frame");
              end
              tx_in_frame = 1'b1;
              tx_last_was_data = 1'b0;
              tx_current.address = code == P_SOAF;
              tx_current.start_cycle = cycle;
              tx_current.content = {};
              tx_scramble = SCRAMBLE_SEED;
            end
            P_EOF, P_EOAF: begin
              if (!tx_in_frame || (tx_current.address != (code == P_EOAF))) begin
                protocol_error("unmatched end of frame");
              end
              tx_in_frame = 1'b0;
              crc = CRC_SEED;
              for (int i = 0; i + 1 < tx_current.content.size(); i++) begin
                crc = crc_step(crc, tx_current.content[i]);
              end
              tx_current.crc_ok = tx_current.content.size() != 0 && ~crc == tx_current.content[$];
              if (tx_current.content.size() != 0) begin
                void'(tx_current.content.pop_back());
              end
              tx_current.end_cycle = cycle;
              tx_frames.push_back(tx_current);
            end
            P_BREAK: begin
              if (tx_in_frame) begin
                tx_in_frame = 1'b0;
                tx_cut_count++;
              end
              tx_primitives.push_back('{code: code, cycle: cycle});
              if (break_reply_delay >= 0) begin
                break_reply_due = cycle + break_reply_delay;
              end
            end
            P_ACK, P_NAK, P_RRDY, P_OPEN_ACCEPT, P_OPEN_REJECT, P_DONE, P_CLOSE: begin
              if (tx_in_frame && !(tx_last_was_data && (code == P_ACK || code == P_NAK || code == P_RRDY))) begin
                protocol_error($sformatf("primitive %02h inside a frame", code));
              end
              inserted_in_frame += int'(tx_in_frame);
              tx_primitives.push_back('{code: code, cycle: cycle});
              if (code == P_CLOSE && close_reply_delay >= 0) begin
                close_reply_due = cycle + close_reply_delay;
              end
            end
            default: protocol_error($sformatf("unknown primitive %02h", code));
          endcase
        end else if (phy_tx_ctrl == 4'b0000) begin
          if (tx_in_frame) begin
            tx_current.content.push_back(phy_tx_data ^ scramble_step(tx_scramble));
            tx_last_was_data = 1'b1;
          end else if (phy_tx_data != 32'h0) begin
            protocol_error("data outside a frame");
          end
        end else begin
          protocol_error("invalid dword");
        end
      end
    end else begin
      tx_in_frame = 1'b0;
      tx_since_align = 0;
      tx_align_run = 0;
      if (core_rst_n && (phy_tx_ctrl != 4'b0000 || phy_tx_data != 32'h0)) begin
        protocol_error("non-idle dword while the lane is down");
      end
    end
    lane_down_last = lane_down;
  end

  // send the initiator's replies
  always @(negedge core_clk) begin
    if (close_reply_due >= 0 && cycle >= close_reply_due) begin
      rx_queue.push_back(prim_dword(P_CLOSE));
      close_reply_due = -1;
    end
    if (break_reply_due >= 0 && cycle >= break_reply_due) begin
      rx_queue.push_back(prim_dword(P_BREAK));
      break_reply_due = -1;
    end
  end

  // No control output may be unknown once core is out of reset. Only a
  // four-state simulator can fail this check.
  always @(negedge core_clk) begin
    if (core_rst_n && $isunknown({rx_valid, rx_first, rx_end, rx_good, rx_credit_granted, credits_outstanding,
                                  tx_start, tx_ready, tx_acked, tx_naked, tx_timeout, identified, connected,
                                  ev_crc_error, ev_nak_received, ev_ack_timeout, phy_tx_ctrl, phy_tx_data})) begin
      protocol_error("control output unknown");
    end
  end

  // The buffer must never overwrite an entry that core has not read.
  // After a lane loss the writer starts again from zero some cycles before
  // core sees the loss, and the entries left from before it are dropped,
  // so the check waits until core has flushed.
  logic writer_restarted = 1'b0;

  always @(negedge rx_rst_n) begin
    writer_restarted = 1'b1;
  end

  always @(negedge lane_down) begin
    writer_restarted = 1'b0;
  end

  always @(posedge rx_clk) begin
    if (u_dut.u_elastic_buffer.write_accept && rx_rst_n && !lane_down && !writer_restarted
        && 4'(u_dut.u_elastic_buffer.write_binary - u_dut.u_elastic_buffer.read_binary) >= 4'd8) begin
      protocol_error("elastic buffer entry overwritten before it was read");
    end
  end

  // transport receive side
  rx_frame_t rx_frames[$];
  rx_frame_t rx_current;
  int        rx_last_valid = -10;
  int        rx_valid_count = 0;
  logic      rx_in_frame = 1'b0;

  // The transport flushes while the lane is down.
  always @(negedge core_clk) begin
    if (lane_down) begin
      rx_in_frame = 1'b0;
    end else if (rx_valid) begin
      if (rx_first) begin
        if (rx_in_frame) begin
          protocol_error("rx_first inside a frame");
        end
        rx_in_frame = 1'b1;
        rx_current.content = {};
      end else if (!rx_in_frame) begin
        protocol_error("rx_valid before rx_first");
      end
      rx_current.content.push_back(rx_data);
      rx_last_valid = cycle;
      rx_valid_count++;
    end
    if (rx_end && !lane_down) begin
      if (rx_good && rx_in_frame && rx_last_valid != cycle - 1) begin
        protocol_error($sformatf("rx_end %0d cycles after the last content dword", cycle - rx_last_valid));
      end
      if (!rx_in_frame) begin
        rx_current.content = {};
      end
      rx_current.good = rx_good;
      rx_current.end_cycle = cycle;
      rx_frames.push_back(rx_current);
      rx_in_frame = 1'b0;
    end
  end

  // Transport credit places, with rx_credit_ok two registers behind each grant.
  logic credit_model = 1'b0;
  int   credit_places = 0;
  int   credit_taken = 0;
  logic [2:0] grant_delay = '0;

  always @(negedge core_clk) begin
    if (credit_model) begin
      grant_delay = {grant_delay[1:0], rx_credit_granted};
      credit_taken += int'(grant_delay[2]);
      rx_credit_ok = credit_taken < credit_places;
    end
  end

  // event pulses seen by the transport
  int acked_count = 0;
  int naked_count = 0;
  int timeout_count = 0;
  int crc_error_count = 0;
  int nak_event_count = 0;
  int timeout_event_count = 0;
  int granted_count = 0;
  int tx_start_cycle = 0;

  always @(negedge core_clk) begin
    acked_count += int'(tx_acked);
    naked_count += int'(tx_naked);
    timeout_count += int'(tx_timeout);
    crc_error_count += int'(ev_crc_error);
    nak_event_count += int'(ev_nak_received);
    timeout_event_count += int'(ev_ack_timeout);
    granted_count += int'(rx_credit_granted);
    if (tx_start) begin
      tx_start_cycle = cycle;
    end
  end

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_primitive(logic [7:0] code, int limit, output int seen_cycle);
    seen_cycle = -1;
    for (int waited = 0; waited <= limit; waited++) begin
      foreach (tx_primitives[i]) begin
        if (tx_primitives[i].code == code) begin
          seen_cycle = tx_primitives[i].cycle;
          tx_primitives.delete(i);
          return;
        end
      end
      @(negedge core_clk);
    end
    error($sformatf("no primitive %02h within %0d cycles", code, limit));
  endtask

  task automatic wait_tx_frame(int limit, output tx_frame_t frame, output logic found);
    found = 1'b0;
    for (int waited = 0; waited <= limit; waited++) begin
      if (tx_frames.size() != 0) begin
        frame = tx_frames.pop_front();
        found = 1'b1;
        return;
      end
      @(negedge core_clk);
    end
    error($sformatf("no frame sent within %0d cycles", limit));
  endtask

  task automatic wait_rx_frame(int limit, output rx_frame_t frame, output logic found);
    found = 1'b0;
    for (int waited = 0; waited <= limit; waited++) begin
      if (rx_frames.size() != 0) begin
        frame = rx_frames.pop_front();
        found = 1'b1;
        return;
      end
      @(negedge core_clk);
    end
    error($sformatf("no frame delivered within %0d cycles", limit));
  endtask

  task automatic wait_idle_queue();
    while (rx_queue.size() != 0) begin
      @(negedge core_clk);
    end
    wait_cycles(12);
  endtask

  // a frame from the target within limit cycles, left in the queue
  task automatic wait_tx_queued(int limit, output logic found);
    found = tx_frames.size() != 0;
    for (int waited = 0; waited < limit && !found; waited++) begin
      @(negedge core_clk);
      found = tx_frames.size() != 0;
    end
  endtask

  // the initiator's IDENTIFY, after which the lane must be identified
  task automatic identify_lane(string when);
    send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
    wait_idle_queue();
    if (!identified) begin
      error($sformatf("lane not identified %s", when));
    end
  endtask

  function automatic logic primitive_seen(logic [7:0] code);
    foreach (tx_primitives[i]) begin
      if (tx_primitives[i].code == code) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // transport transmit side
  // A gap holds tx_valid low for two cycles before dword gap_at.
  // A hand-over that makes no progress for transport_stall_limit cycles
  // after its SOF is abandoned, when the limit is set.
  int   transport_stall_limit = 0;
  logic transport_stalled = 1'b0;
  int   transport_sends_done = 0;

  task automatic transport_send(dword_list_t content, int gap_at = -1, output int request_cycle);
    int index;
    int gap_left;
    int started;
    int last_progress;
    index = 0;
    gap_left = 2;
    started = 0;
    last_progress = 0;
    transport_stalled = 1'b0;
    @(negedge core_clk);
    tx_req = 1'b1;
    request_cycle = cycle;
    while (index < content.size()) begin
      tx_valid = !(index == gap_at && gap_left != 0);
      tx_data = content[index];
      tx_last = index == content.size() - 1;
      #1;
      if (tx_ready && tx_valid) begin
        index++;
        last_progress = cycle;
      end else if (tx_ready && gap_left != 0) begin
        gap_left--;
      end
      @(negedge core_clk);
      if (tx_start) begin
        tx_req = 1'b0;
        started = 1;
        last_progress = cycle;
      end
      if (lane_down) begin
        break;
      end
      if (started != 0 && transport_stall_limit != 0 && cycle - last_progress > transport_stall_limit) begin
        transport_stalled = 1'b1;
        break;
      end
    end
    tx_req = 1'b0;
    tx_valid = 1'b0;
    tx_last = 1'b0;
    transport_sends_done++;
  endtask

  function automatic logic same_content(dword_list_t got, dword_list_t expected);
    if (got.size() != expected.size()) begin
      return 1'b0;
    end
    foreach (got[i]) begin
      if (got[i] !== expected[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // bring the lane up and check the target's IDENTIFY
  task automatic lane_up(string name);
    time lock_time;
    int soaf_cycle;
    tx_frame_t frame;
    logic found;
    begin_test(name);
    rx_queue = {};
    tx_frames = {};
    tx_primitives = {};
    rx_running = 1'b1;
    lock = 1'b1;
    lock_time = $time;
    wait_tx_queued(400, found);
    if (!found) begin
      error("no IDENTIFY sent");
    end else begin
      frame = tx_frames.pop_front();
      soaf_cycle = frame.start_cycle;
      if (!frame.address || !frame.crc_ok) begin
        error("IDENTIFY malformed or bad CRC");
      end
      if (!same_content(frame.content, address_frame(AF_IDENTIFY, 64'h0, TARGET_ADDR))) begin
        error("IDENTIFY content wrong");
      end
      if (($time - lock_time) > 256 * RX_PERIOD) begin
        error($sformatf("IDENTIFY SOAF %0d rx periods after lock", ($time - lock_time) / RX_PERIOD));
      end
      $display("  IDENTIFY SOAF within %0d rx periods of lock", ($time - lock_time) / RX_PERIOD + 1);
    end
    end_test();
  endtask

  task automatic identify(string name);
    begin_test(name);
    send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
    wait_idle_queue();
    if (!identified) begin
      error("lane not identified");
    end
    if (peer_hashed_addr != INITIATOR_ADDR[23:0]) begin
      error($sformatf("peer_hashed_addr %06h", peer_hashed_addr));
    end
    end_test();
  endtask

  task automatic open_from_initiator(string name);
    int seen;
    begin_test(name);
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 60, seen);
    wait_cycles(2);
    if (!connected) begin
      error("not connected after OPEN_ACCEPT");
    end
    end_test();
  endtask

  task automatic close_both(string name);
    int seen;
    begin_test(name);
    cfg_done_timeout = 12'd64;
    wait_primitive(P_DONE, 200, seen);
    wait_cycles(40);
    if (primitive_seen(P_CLOSE)) begin
      error("CLOSE before the initiator's DONE");
    end
    send_primitive(P_DONE);
    wait_primitive(P_CLOSE, 60, seen);
    if (!connected) begin
      error("closed before CLOSE was received");
    end
    send_primitive(P_CLOSE);
    wait_idle_queue();
    if (connected || credits_outstanding != 2'd0) begin
      error("connection still open after CLOSE both ways");
    end
    cfg_done_timeout = 12'd4095;
    end_test();
  endtask

  // close and BREAK steps

  // The close bound reads ACK_TIMEOUT with a floor of 64 cycles.
  function automatic int close_bound();
    return (cfg_ack_timeout > 20'd64) ? int'(cfg_ack_timeout) : 64;
  endfunction

  function automatic string primitive_name(logic [7:0] code);
    case (code)
      P_ACK: return "ACK";
      P_NAK: return "NAK";
      P_RRDY: return "RRDY";
      P_OPEN_ACCEPT: return "OPEN_ACCEPT";
      P_OPEN_REJECT: return "OPEN_REJECT";
      P_DONE: return "DONE";
      P_CLOSE: return "CLOSE";
      P_BREAK: return "BREAK";
      default: return $sformatf("primitive %02h", code);
    endcase
  endfunction

  // first target primitive of a kind in a range of cycles, -1 if none
  function automatic int primitive_cycle(logic [7:0] code, int from, int last = 32'h7FFF_FFFF);
    foreach (tx_primitives[i]) begin
      if (tx_primitives[i].code == code && tx_primitives[i].cycle >= from && tx_primitives[i].cycle <= last) begin
        return tx_primitives[i].cycle;
      end
    end
    return -1;
  endfunction

  function automatic int primitive_count(logic [7:0] code, int from, int last = 32'h7FFF_FFFF);
    int count = 0;
    foreach (tx_primitives[i]) begin
      if (tx_primitives[i].code == code && tx_primitives[i].cycle >= from && tx_primitives[i].cycle <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_until(int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // Send a primitive and return the cycle in which it reached the pins.
  task automatic send_primitive_now(logic [7:0] code, output int pin_cycle);
    send_primitive(code);
    while (rx_queue.size() != 0) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    pin_cycle = last_primitive_cycle[code];
  endtask

  // Expect the target's next primitive of a kind after a reference cycle,
  // from earliest to latest cycles after it.
  task automatic expect_primitive(logic [7:0] code, string after, int reference, int earliest, int latest, output int seen);
    seen = primitive_cycle(code, reference + 1);
    while (seen < 0 && cycle <= reference + latest) begin
      @(negedge core_clk);
      seen = primitive_cycle(code, reference + 1);
    end
    if (seen < 0) begin
      error($sformatf("no %s within %0d cycles of %s", primitive_name(code), latest, after));
    end else begin
      $display("  %s %0d cycles after %s", primitive_name(code), seen - reference, after);
      if (seen - reference < earliest || seen - reference > latest) begin
        error($sformatf("%s %0d cycles after %s, expected %0d to %0d", primitive_name(code), seen - reference, after, earliest, latest));
      end
    end
  endtask

  task automatic expect_no_primitive(logic [7:0] code, string when, int from, int last);
    int count;
    wait_until(last);
    count = primitive_count(code, from, last);
    if (count != 0) begin
      error($sformatf("%0d %s %s", count, primitive_name(code), when));
    end
  endtask

  function automatic logic is_target_open(tx_frame_t frame);
    return frame.address && frame.content.size() != 0 && frame.content[0][31:24] == AF_OPEN;
  endfunction

  // EOAF cycle of the last OPEN that expect_target_open found
  int target_open_end = -1;

  // Expect the target's first OPEN that starts after cycle from, at earliest
  // to latest cycles after a reference.
  task automatic expect_target_open(string after, int from, int reference, int earliest, int latest, output int start);
    int index;
    start = -1;
    forever begin
      index = -1;
      foreach (tx_frames[i]) begin
        if (index < 0 && is_target_open(tx_frames[i]) && tx_frames[i].start_cycle > from) begin
          index = i;
        end
      end
      if (index >= 0 || cycle > reference + latest + 12) begin
        break;
      end
      @(negedge core_clk);
    end
    if (index < 0) begin
      error($sformatf("no OPEN within %0d cycles of %s", latest, after));
      return;
    end
    start = tx_frames[index].start_cycle;
    $display("  OPEN %0d cycles after %s", start - reference, after);
    if (start - reference < earliest || start - reference > latest) begin
      error($sformatf("OPEN %0d cycles after %s, expected %0d to %0d", start - reference, after, earliest, latest));
    end
    if (!tx_frames[index].crc_ok || !same_content(tx_frames[index].content, address_frame(AF_OPEN, INITIATOR_ADDR, TARGET_ADDR))) begin
      error("OPEN content or CRC wrong");
    end
    target_open_end = tx_frames[index].end_cycle;
    tx_frames.delete(index);
  endtask

  // Accept the target's OPEN, grant one credit and check the frame it sends.
  task automatic accept_and_check_frame(dword_list_t content, string what);
    tx_frame_t frame;
    logic found;
    tx_frames = {};
    send_primitive(P_OPEN_ACCEPT);
    send_primitive(P_RRDY);
    wait_tx_frame(100 + content.size(), frame, found);
    if (found && (frame.address || !frame.crc_ok || !same_content(frame.content, content))) begin
      error($sformatf("%s wrong in the target's connection", what));
    end
    send_primitive(P_ACK);
    wait_idle_queue();
  endtask

  // Start from a new lane: lock dropped and regained, IDENTIFY both ways and,
  // on request, the initiator's OPEN accepted. DONE follows 64 idle cycles.
  task automatic fresh_connection(logic open_it = 1'b1);
    int seen;
    logic found;
    close_reply_delay = -1;
    break_reply_delay = -1;
    close_reply_due = -1;
    break_reply_due = -1;
    transport_stall_limit = 0;
    cfg_done_timeout = 12'd64;
    rx_credit_ok = 1'b1;
    lock = 1'b0;
    #200000;
    rx_queue = {};
    tx_frames = {};
    tx_primitives = {};
    lock = 1'b1;
    wait_tx_queued(400, found);
    if (!found) begin
      error("no IDENTIFY after the relock");
    end
    identify_lane("after the relock");
    if (open_it) begin
      send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
      wait_primitive(P_OPEN_ACCEPT, 60, seen);
      wait_cycles(2);
      if (!connected) begin
        error("not connected after OPEN_ACCEPT");
      end
    end
    if (primitive_count(P_CLOSE, 0) + primitive_count(P_BREAK, 0) != 0) begin
      error("CLOSE or BREAK sent after the relock");
    end
    tx_frames = {};
    tx_primitives = {};
    rx_frames = {};
    rx_valid_count = 0;
    tx_cut_count = 0;
    acked_count = 0;
    naked_count = 0;
    timeout_count = 0;
  endtask

  // Core reset, then IDENTIFY both ways and, on request, the initiator's OPEN.
  task automatic reset_and_reconnect(logic open_it = 1'b1);
    int seen;
    logic found;
    rst_n = 1'b0;
    wait_cycles(4);
    rx_queue = {};
    tx_frames = {};
    tx_primitives = {};
    rst_n = 1'b1;
    wait_tx_queued(400, found);
    if (!found) begin
      error("no IDENTIFY after core reset");
    end
    identify_lane("after core reset");
    if (open_it) begin
      send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
      wait_primitive(P_OPEN_ACCEPT, 60, seen);
      wait_cycles(2);
    end
  endtask

  // Close after the target's DONE with no DONE from the initiator: CLOSE
  // within the bound, answered at once, and no BREAK after it.
  task automatic check_timed_close(string when, int from);
    int done_cycle;
    int close_cycle;
    int bound;
    bound = close_bound();
    expect_primitive(P_DONE, "the connection", from, 1, 400, done_cycle);
    expect_primitive(P_CLOSE, $sformatf("DONE %s", when), done_cycle, bound - 2, bound + 64, close_cycle);
    send_primitive(P_CLOSE);
    wait_idle_queue();
    if (connected) begin
      error($sformatf("connection %s still open after CLOSE both ways", when));
    end
    expect_no_primitive(P_BREAK, $sformatf("after the close %s", when), done_cycle, done_cycle + 2 * bound + 100);
  endtask

  // Expect the target's BREAK in answer to the initiator's, and the connection closed.
  task automatic expect_break_answer(int initiator_break, output int answer);
    expect_primitive(P_BREAK, "the initiator's BREAK", initiator_break, 1, 16, answer);
    wait_cycles(2);
    if (connected || credits_outstanding != 2'd0) begin
      error("connection not closed by the BREAK");
    end
  endtask

  // close tests

  task automatic test_close_wait_expiry();
    int done_cycle;
    int close_cycle;
    begin_test("close_wait_expiry");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    close_reply_delay = 150;
    wait_primitive(P_DONE, 300, done_cycle);
    expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    wait_until(close_cycle + 180);
    if (connected || credits_outstanding != 2'd0) begin
      error("connection still open after CLOSE both ways");
    end
    expect_no_primitive(P_BREAK, "after a CLOSE answered within the bound", close_cycle, close_cycle + 250);
    end_test();
  endtask

  // Frames good and bad, each within the bound of the last, hold the close off.
  task automatic test_close_wait_restarted_by_frames();
    int done_cycle;
    int close_cycle;
    int last_eof;
    int early;
    begin_test("close_wait_restarted_by_frames");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    for (int index = 0; index < 4; index++) begin
      wait_until(done_cycle + 150 * index + 130);
      send_frame(1'b0, ssp_content(20, 500 + index), index == 1);
    end
    wait_idle_queue();
    last_eof = last_end_cycle;
    early = primitive_cycle(P_CLOSE, done_cycle, last_eof);
    if (early >= 0) begin
      error($sformatf("CLOSE %0d cycles after DONE while frames arrived within the bound", early - done_cycle));
    end
    expect_primitive(P_CLOSE, "the last EOF", last_eof, 198, 264, close_cycle);
    if (rx_frames.size() != 4 || primitive_count(P_ACK, done_cycle) != 3 || primitive_count(P_NAK, done_cycle) != 1) begin
      error($sformatf("%0d frames delivered, %0d ACK and %0d NAK, expected 4, 3 and 1", rx_frames.size(),
                      primitive_count(P_ACK, done_cycle), primitive_count(P_NAK, done_cycle)));
    end
    send_primitive(P_CLOSE);
    wait_idle_queue();
    if (connected) begin
      error("connection still open after CLOSE both ways");
    end
    end_test();
  endtask

  // The initiator's DONE arrives around the expiry, and in late cases after
  // the target's own CLOSE.
  task automatic test_initiator_done_around_expiry();
    int offsets[$];
    int done_cycle;
    int close_cycle;
    int reply_cycle;
    begin_test("initiator_done_around_expiry");
    for (int offset = -14; offset <= 6; offset++) begin
      offsets.push_back(offset);
    end
    offsets.push_back(24);
    offsets.push_back(48);
    offsets.push_back(72);
    cfg_ack_timeout = 20'd100;
    foreach (offsets[i]) begin
      fresh_connection();
      wait_primitive(P_DONE, 300, done_cycle);
      wait_until(done_cycle + 100 + offsets[i] - 1);
      send_primitive_now(P_DONE, reply_cycle);
      expect_primitive(P_CLOSE, $sformatf("DONE (initiator's DONE at %0d)", offsets[i]), done_cycle,
                       (offsets[i] < 0) ? 100 + offsets[i] : 98, 164, close_cycle);
      wait_until(close_cycle + 1);
      send_primitive(P_CLOSE);
      wait_idle_queue();
      if (connected || credits_outstanding != 2'd0) begin
        error($sformatf("initiator's DONE at %0d: connection still open after CLOSE both ways", offsets[i]));
      end
      wait_until(done_cycle + 400);
      if (primitive_count(P_CLOSE, done_cycle) > 1 || primitive_count(P_BREAK, done_cycle) != 0) begin
        error($sformatf("initiator's DONE at %0d: %0d CLOSE and %0d BREAK sent", offsets[i],
                        primitive_count(P_CLOSE, done_cycle), primitive_count(P_BREAK, done_cycle)));
      end
    end
    end_test();
  endtask

  // A frame that is being received when the wait expires is received,
  // answered ahead of CLOSE and followed by no RRDY.
  task automatic test_frame_across_expiry_answered();
    int done_cycle;
    int close_cycle;
    int ack_cycle;
    int eof_pin;
    int early;
    logic found;
    rx_frame_t got;
    dword_list_t content;
    begin_test("frame_across_expiry_answered");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    close_reply_delay = 0;
    wait_primitive(P_DONE, 300, done_cycle);
    wait_until(done_cycle + 170);
    content = ssp_content(100, 600);
    send_frame(1'b0, content);
    wait_rx_frame(300, got, found);
    eof_pin = last_end_cycle;
    if (found && (!got.good || !same_content(got.content, content))) begin
      error("frame across the expiry not delivered good");
    end
    early = primitive_cycle(P_CLOSE, done_cycle, eof_pin);
    if (early >= 0) begin
      error($sformatf("CLOSE sent %0d cycles before the EOF of a frame in reception", eof_pin - early));
    end
    expect_primitive(P_ACK, "the EOF", eof_pin, 1, 16, ack_cycle);
    expect_primitive(P_CLOSE, "the EOF", eof_pin, 1, 264, close_cycle);
    if (ack_cycle >= 0 && close_cycle >= 0 && close_cycle < ack_cycle) begin
      error("CLOSE ahead of the ACK");
    end
    wait_cycles(40);
    if (primitive_count(P_RRDY, done_cycle + 202) != 0) begin
      error($sformatf("RRDY %0d cycles after DONE, past the expiry", primitive_cycle(P_RRDY, done_cycle + 202) - done_cycle));
    end
    if (primitive_count(P_NAK, done_cycle) != 0 || primitive_count(P_ACK, done_cycle) != 1) begin
      error("frame not answered exactly once with ACK");
    end
    if (connected) begin
      error("connection still open after CLOSE both ways");
    end
    end_test();
  endtask

  // A COMMAND-sized and a DATA-sized frame started in each cycle around the
  // expiry are either received and answered ahead of CLOSE, or dropped with
  // nothing delivered and no answer. The receive path drains before CLOSE,
  // so a frame whose SOF reached the pins before the expiry is received.
  task automatic test_frames_around_expiry();
    int lengths[2] = '{13, 22};
    int done_cycle;
    int close_cycle;
    int sof_pin;
    int eof_pin;
    int answers;
    int delivered;
    int dropped;
    string label;
    rx_frame_t got;
    dword_list_t content;
    begin_test("frames_around_expiry");
    cfg_ack_timeout = 20'd100;
    delivered = 0;
    dropped = 0;
    foreach (lengths[l]) begin
      for (int offset = -16; offset <= 40; offset++) begin
        label = $sformatf("%0d dwords at %0d", lengths[l], offset);
        fresh_connection();
        close_reply_delay = 0;
        wait_primitive(P_DONE, 300, done_cycle);
        wait_until(done_cycle + 100 + offset - 1);
        content = ssp_content(lengths[l], 700 + offset);
        send_frame(1'b0, content);
        wait_idle_queue();
        sof_pin = last_start_cycle;
        eof_pin = last_end_cycle;
        close_cycle = primitive_cycle(P_CLOSE, done_cycle);
        for (int waited = 0; waited < 300 && close_cycle < 0; waited++) begin
          @(negedge core_clk);
          close_cycle = primitive_cycle(P_CLOSE, done_cycle);
        end
        wait_cycles(60);
        answers = primitive_count(P_ACK, done_cycle) + primitive_count(P_NAK, done_cycle);
        if (close_cycle < 0) begin
          error($sformatf("%s: no CLOSE", label));
        end else if (close_cycle - done_cycle < 98) begin
          error($sformatf("%s: CLOSE %0d cycles after DONE", label, close_cycle - done_cycle));
        end
        if (rx_frames.size() == 1) begin
          delivered++;
          got = rx_frames[0];
          if (!got.good || !same_content(got.content, content)) begin
            error($sformatf("%s: frame delivered bad", label));
          end
          if (answers != 1 || primitive_count(P_ACK, done_cycle) != 1) begin
            error($sformatf("%s: delivered frame got %0d answers", label, answers));
          end else if (close_cycle >= 0 && primitive_cycle(P_ACK, done_cycle) > close_cycle) begin
            error($sformatf("%s: ACK %0d cycles after CLOSE", label, primitive_cycle(P_ACK, done_cycle) - close_cycle));
          end
          if (close_cycle >= 0 && close_cycle - eof_pin > 164) begin
            error($sformatf("%s: CLOSE %0d cycles after the EOF", label, close_cycle - eof_pin));
          end
          if (got.end_cycle <= done_cycle + 97 && close_cycle >= 0 && close_cycle - got.end_cycle < 96) begin
            error($sformatf("%s: CLOSE %0d cycles after a frame's rx_end, the wait was not restarted", label, close_cycle - got.end_cycle));
          end
          if (got.end_cycle >= done_cycle + 103 && primitive_count(P_RRDY, done_cycle + 103) != 0) begin
            error($sformatf("%s: RRDY after the expiry", label));
          end
        end else if (rx_frames.size() == 0) begin
          dropped++;
          if (sof_pin <= done_cycle + 97) begin
            error($sformatf("%s: SOF %0d cycles after DONE, ahead of the expiry, but the frame was dropped", label, sof_pin - done_cycle));
          end
          if (rx_valid_count != 0) begin
            error($sformatf("%s: %0d dwords delivered with no rx_end", label, rx_valid_count));
          end
          if (answers != 0) begin
            error($sformatf("%s: dropped frame answered", label));
          end
          if (close_cycle >= 0 && close_cycle - done_cycle > 164) begin
            error($sformatf("%s: CLOSE %0d cycles after DONE", label, close_cycle - done_cycle));
          end
        end else begin
          error($sformatf("%s: %0d frame ends for one frame", label, rx_frames.size()));
        end
        if (connected) begin
          error($sformatf("%s: connection still open after CLOSE both ways", label));
        end
      end
    end
    $display("  %0d frames received and answered ahead of CLOSE, %0d dropped", delivered, dropped);
    if (delivered == 0 || dropped == 0) begin
      error("the frames did not span the CLOSE");
    end
    end_test();
  endtask

  task automatic test_frame_after_close_dropped();
    int done_cycle;
    int close_cycle;
    begin_test("frame_after_close_dropped");
    cfg_ack_timeout = 20'd100;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    expect_primitive(P_CLOSE, "DONE", done_cycle, 98, 164, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    wait_until(close_cycle + 4);
    send_frame(1'b0, ssp_content(13, 800));
    send_frame(1'b0, ssp_content(22, 801));
    wait_idle_queue();
    wait_cycles(30);
    if (rx_frames.size() != 0 || rx_valid_count != 0) begin
      error($sformatf("frames after CLOSE delivered: %0d ends, %0d dwords", rx_frames.size(), rx_valid_count));
    end
    if (primitive_count(P_ACK, done_cycle) + primitive_count(P_NAK, done_cycle) != 0) begin
      error("frames after CLOSE answered");
    end
    send_primitive(P_CLOSE);
    wait_idle_queue();
    if (connected) begin
      error("connection still open after CLOSE both ways");
    end
    end_test();
  endtask

  task automatic test_close_wait_break();
    int done_cycle;
    int close_cycle;
    int break_cycle;
    begin_test("close_wait_break");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    expect_primitive(P_BREAK, "CLOSE", close_cycle, 198, 216, break_cycle);
    if (break_cycle < 0) begin
      end_test();
      return;
    end
    wait_cycles(2);
    if (connected || credits_outstanding != 2'd0) begin
      error("connection not closed by the target's BREAK");
    end
    if (break_cycle >= 0) begin
      expect_no_primitive(P_BREAK, "after the first with no reply", break_cycle + 1, break_cycle + 500);
    end
    end_test();
  endtask

  // BREAK tests

  // The target's BREAK after an unanswered CLOSE, with a frame waiting. The
  // initiator's BREAK reply comes after reply_delay cycles, or never.
  task automatic test_break_window(string name, int reply_delay);
    int done_cycle;
    int close_cycle;
    int break_cycle;
    int reply_cycle;
    int open_start;
    int request;
    dword_list_t content;
    begin_test(name);
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    break_reply_delay = reply_delay;
    wait_primitive(P_DONE, 300, done_cycle);
    content = ssp_content(13, 810 + reply_delay);
    fork
      transport_send(content, -1, request);
    join_none
    expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    expect_primitive(P_BREAK, "CLOSE", close_cycle, 198, 216, break_cycle);
    if (break_cycle < 0) begin
      end_test();
      return;
    end
    if (reply_delay >= 0) begin
      reply_cycle = -1;
      for (int waited = 0; waited < reply_delay + 20 && reply_cycle < 0; waited++) begin
        @(negedge core_clk);
        if (last_primitive_cycle[P_BREAK] > break_cycle) begin
          reply_cycle = last_primitive_cycle[P_BREAK];
        end
      end
      expect_target_open("the initiator's BREAK", break_cycle, reply_cycle, 1, 64, open_start);
    end else begin
      expect_target_open("the target's BREAK", break_cycle, break_cycle, 198, 266, open_start);
    end
    if (primitive_count(P_BREAK, break_cycle + 1) != 0) begin
      error("BREAK sent again in the BREAK window");
    end
    accept_and_check_frame(content, "frame waiting since DONE");
    end_test();
  endtask

  // The initiator's BREAK comes only after the window, while the target's
  // OPEN is out, and is answered.
  task automatic test_break_reply_after_window();
    int done_cycle;
    int close_cycle;
    int break_cycle;
    int late_break;
    int answer;
    int open_start;
    int request;
    dword_list_t content;
    begin_test("break_reply_after_window");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    content = ssp_content(13, 830);
    fork
      transport_send(content, -1, request);
    join_none
    expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    expect_primitive(P_BREAK, "CLOSE", close_cycle, 198, 216, break_cycle);
    if (break_cycle < 0) begin
      end_test();
      return;
    end
    expect_target_open("the target's BREAK", break_cycle, break_cycle, 198, 266, open_start);
    send_primitive_now(P_BREAK, late_break);
    expect_break_answer(late_break, answer);
    if (answer >= 0) begin
      expect_target_open("the target's answering BREAK", answer, answer, 1, 64, open_start);
      accept_and_check_frame(content, "frame waiting since DONE");
    end
    end_test();
  endtask

  task automatic test_break_answered_in_connection();
    int initiator_break;
    int answer;
    int seen;
    begin_test("break_answered_in_connection");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    cfg_done_timeout = 12'd4095;
    wait_cycles(20);
    send_primitive_now(P_BREAK, initiator_break);
    expect_break_answer(initiator_break, answer);
    expect_no_primitive(P_CLOSE, "after the BREAK", initiator_break, initiator_break + 300);
    if (primitive_count(P_BREAK, initiator_break) > 1 || primitive_count(P_DONE, initiator_break) != 0) begin
      error("BREAK or DONE sent after the answering BREAK");
    end
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 60, seen);
    wait_cycles(2);
    if (!connected) begin
      error("initiator's OPEN after the BREAK not accepted");
    end
    end_test();
  endtask

  // A BREAK cuts the target's frame, which is still handed over to its end,
  // reported for sending again and sent again in a later connection.
  task automatic test_break_answered_while_sending();
    int initiator_break;
    int answer;
    int request;
    int open_start;
    int sends_before;
    dword_list_t content;
    begin_test("break_answered_while_sending");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    cfg_done_timeout = 12'd4095;
    send_primitive(P_RRDY);
    wait_idle_queue();
    content = ssp_content(120, 840);
    transport_stall_limit = 300;
    sends_before = transport_sends_done;
    fork
      transport_send(content, -1, request);
    join_none
    for (int waited = 0; waited < 100 && !tx_in_frame; waited++) begin
      @(negedge core_clk);
    end
    wait_cycles(20);
    send_primitive_now(P_BREAK, initiator_break);
    expect_break_answer(initiator_break, answer);
    if (tx_cut_count != 1 || tx_frames.size() != 0) begin
      error($sformatf("frame being sent not cut by the BREAK (%0d cut, %0d ended)", tx_cut_count, tx_frames.size()));
    end
    for (int waited = 0; waited < 400 && transport_sends_done == sends_before; waited++) begin
      @(negedge core_clk);
    end
    if (transport_sends_done == sends_before || transport_stalled) begin
      error("hand-over of the cut frame did not end");
    end
    wait_until(initiator_break + 64);
    if (acked_count != 0 || timeout_count + naked_count != 1) begin
      error($sformatf("cut frame reported %0d times for sending again (tx_timeout %0d, tx_naked %0d, tx_acked %0d)",
                      timeout_count + naked_count, timeout_count, naked_count, acked_count));
    end
    transport_stall_limit = 0;
    fork
      transport_send(content, -1, request);
    join_none
    wait_cycles(1);
    expect_target_open("the request to send again", cycle - 1, cycle - 1, 1, 64, open_start);
    accept_and_check_frame(content, "cut frame sent again");
    end_test();
  endtask

  // Frames sent and not answered when a BREAK ends the connection are
  // reported as after an ACK timeout and sent again.
  task automatic test_break_unanswered_frames_resent();
    int initiator_break;
    int answer;
    int request;
    int open_start;
    logic found;
    tx_frame_t sent;
    dword_list_t first;
    dword_list_t second;
    begin_test("break_unanswered_frames_resent");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    cfg_done_timeout = 12'd4095;
    send_primitive(P_RRDY);
    send_primitive(P_RRDY);
    wait_idle_queue();
    first = ssp_content(9, 850);
    second = ssp_content(11, 851);
    transport_send(first, -1, request);
    transport_send(second, -1, request);
    wait_tx_frame(100, sent, found);
    wait_tx_frame(100, sent, found);
    send_primitive_now(P_BREAK, initiator_break);
    expect_break_answer(initiator_break, answer);
    send_primitive(P_ACK);
    wait_until(initiator_break + 64);
    $display("  tx_timeout %0d, tx_naked %0d, tx_acked %0d after the BREAK", timeout_count, naked_count, acked_count);
    if (acked_count != 0 || timeout_count + naked_count != 2) begin
      error($sformatf("%0d of 2 unanswered frames reported for sending again, %0d acknowledged", timeout_count + naked_count, acked_count));
    end
    fork
      begin
        transport_send(first, -1, request);
        transport_send(second, -1, request);
      end
    join_none
    wait_cycles(1);
    expect_target_open("the request to send again", cycle - 1, cycle - 1, 1, 64, open_start);
    tx_frames = {};
    send_primitive(P_OPEN_ACCEPT);
    send_primitive(P_RRDY);
    send_primitive(P_RRDY);
    wait_tx_frame(120, sent, found);
    if (found && !same_content(sent.content, first)) begin
      error("first frame not sent again first");
    end
    wait_tx_frame(120, sent, found);
    if (found && !same_content(sent.content, second)) begin
      error("second frame not sent again");
    end
    send_primitive(P_ACK);
    send_primitive(P_ACK);
    wait_idle_queue();
    if (acked_count != 2) begin
      error($sformatf("%0d of 2 frames sent again acknowledged", acked_count));
    end
    end_test();
  endtask

  // A BREAK after the target's OPEN is answered, and a second BREAK, sent
  // from 1 to 64 cycles after the first, meets the next OPEN before, on or
  // after the line. The frame goes out after the last OPEN.
  task automatic test_break_answered_while_opening();
    int first_break;
    int second_break;
    int answer;
    int request;
    int open_start;
    int asked;
    int cut_opens;
    string label;
    dword_list_t content;
    begin_test("break_answered_while_opening");
    cfg_ack_timeout = 20'd200;
    cut_opens = 0;
    for (int delay = 1; delay <= 64; delay++) begin
      label = $sformatf("second BREAK %0d cycles after the first", delay);
      fresh_connection(1'b0);
      content = ssp_content(13, 860 + delay);
      asked = cycle;
      fork
        transport_send(content, -1, request);
      join_none
      expect_target_open("the request", asked, asked, 1, 64, open_start);
      send_primitive_now(P_BREAK, first_break);
      wait_until(first_break + delay - 1);
      send_primitive_now(P_BREAK, second_break);
      expect_primitive(P_BREAK, "the initiator's first BREAK", first_break, 1, 16, answer);
      expect_break_answer(second_break, answer);
      if (answer < 0) begin
        break;
      end
      cut_opens += tx_cut_count;
      expect_target_open($sformatf("the answer to a %s", label), answer, answer, 1, 64, open_start);
      accept_and_check_frame(content, label);
    end
    $display("  %0d OPEN cut by an answering BREAK", cut_opens);
    if (cut_opens == 0) begin
      error("no second BREAK met an OPEN on the line");
    end
    end_test();
  endtask

  task automatic test_break_answered_while_closed();
    int initiator_break;
    int answer;
    int seen;
    begin_test("break_answered_while_closed");
    cfg_ack_timeout = 20'd200;
    fresh_connection(1'b0);
    send_primitive_now(P_BREAK, initiator_break);
    expect_break_answer(initiator_break, answer);
    wait_cycles(300);
    if (tx_frames.size() != 0 || primitive_count(P_BREAK, initiator_break) > 1) begin
      error("OPEN or more BREAK sent after the answer while closed");
    end
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 60, seen);
    end_test();
  endtask

  // The initiator's BREAK in the wait after the target's DONE or CLOSE is
  // answered, and nothing of the close follows.
  task automatic test_break_answered_in_wait(string name, logic after_close);
    int done_cycle;
    int close_cycle;
    int initiator_break;
    int answer;
    begin_test(name);
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    if (after_close) begin
      expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
      if (close_cycle < 0) begin
        end_test();
        return;
      end
      wait_until(close_cycle + 50);
    end else begin
      wait_until(done_cycle + 50);
    end
    send_primitive_now(P_BREAK, initiator_break);
    expect_break_answer(initiator_break, answer);
    expect_no_primitive(P_CLOSE, "after the answering BREAK", initiator_break, initiator_break + 500);
    if (primitive_count(P_BREAK, initiator_break) > 1) begin
      error("BREAK sent again after the answering BREAK");
    end
    end_test();
  endtask

  // A BREAK after some content dwords of a frame ends the frame towards the
  // transport as bad, with no ACK or NAK.
  task automatic test_frame_cut_by_break_ended_bad();
    int lengths[2] = '{13, 22};
    int cuts[5] = '{0, 1, 2, 3, 8};
    int partly_delivered;
    int initiator_break;
    int answer;
    string label;
    dword_list_t content;
    begin_test("frame_cut_by_break_ended_bad");
    cfg_ack_timeout = 20'd200;
    partly_delivered = 0;
    foreach (lengths[l]) begin
      foreach (cuts[c]) begin
        label = $sformatf("%0d dwords cut at %0d", lengths[l], cuts[c]);
        fresh_connection();
        cfg_done_timeout = 12'd4095;
        content = ssp_content(lengths[l], 870 + c);
        send_frame(1'b0, content, 1'b0, -1, 0, -1, cuts[c]);
        wait_idle_queue();
        initiator_break = last_primitive_cycle[P_BREAK];
        expect_break_answer(initiator_break, answer);
        wait_cycles(30);
        if (rx_frames.size() != 1) begin
          error($sformatf("%s: %0d frame ends towards the transport, expected 1", label, rx_frames.size()));
        end else begin
          if (rx_frames[0].good) begin
            error($sformatf("%s: ended with rx_good high", label));
          end
          if (rx_frames[0].content.size() > cuts[c]) begin
            error($sformatf("%s: %0d dwords delivered", label, rx_frames[0].content.size()));
          end
          $display("  %s: %0d dwords delivered, then rx_end with rx_good low", label, rx_frames[0].content.size());
          partly_delivered += int'(rx_frames[0].content.size() != 0);
        end
        if (primitive_count(P_ACK, 0) + primitive_count(P_NAK, 0) != 0) begin
          error($sformatf("%s: cut frame answered", label));
        end
      end
    end
    if (partly_delivered == 0) begin
      error("no cut frame reached the transport before its end");
    end
    end_test();
  endtask

  // Idle dwords after a frame cut by BREAK stay out of the elastic buffer,
  // as they do after EOF. With the initiator clock 10% fast, a buffer that
  // filled with idle would drop a dword of the OPEN that follows.
  task automatic test_idle_after_break_not_buffered();
    int initiator_break;
    int answer;
    int errors_before;
    int seen;
    logic found;
    rx_frame_t got;
    dword_list_t content;
    begin_test("idle_after_break_not_buffered");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    cfg_done_timeout = 12'd4095;
    errors_before = protocol_errors;
    crc_error_count = 0;
    rx_half_period = (CORE_PERIOD * 45) / 100;
    send_frame(1'b0, ssp_content(13, 920), 1'b0, -1, 0, -1, 3);
    wait_idle_queue();
    initiator_break = last_primitive_cycle[P_BREAK];
    expect_break_answer(initiator_break, answer);
    wait_cycles(400);
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 60, seen);
    rx_half_period = RX_PERIOD / 2;
    if (crc_error_count != 0) begin
      error("OPEN after the idle received bad");
    end
    content = ssp_content(20, 921);
    send_frame(1'b0, content);
    rx_frames = {};
    wait_rx_frame(200, got, found);
    if (found && (!got.good || !same_content(got.content, content))) begin
      error("frame after the idle delivered wrong");
    end
    if (protocol_errors != errors_before) begin
      error($sformatf("%0d protocol errors after the BREAK", protocol_errors - errors_before));
    end
    end_test();
  endtask

  // An OPEN in the wait for the initiator's CLOSE is taken as the close and
  // answered as in a closed connection.
  task automatic test_open_in_close_wait(string name, logic matching);
    int done_cycle;
    int close_cycle;
    int seen;
    logic found;
    rx_frame_t got;
    begin_test(name);
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    wait_until(close_cycle + 10);
    cfg_done_timeout = 12'd4095;
    send_frame(1'b1, address_frame(AF_OPEN, matching ? TARGET_ADDR : TARGET_ADDR ^ 64'h1, INITIATOR_ADDR));
    wait_primitive(matching ? P_OPEN_ACCEPT : P_OPEN_REJECT, 60, seen);
    wait_cycles(2);
    if (connected != matching) begin
      error($sformatf("connected %0d after the OPEN in the CLOSE wait", connected));
    end
    expect_no_primitive(P_BREAK, "after the OPEN in the CLOSE wait", close_cycle, close_cycle + 300);
    if (matching) begin
      if (credits_outstanding != 2'(CREDIT_MAX)) begin
        error($sformatf("%0d credits granted in the new connection", credits_outstanding));
      end
      send_frame(1'b0, ssp_content(13, 880));
      wait_rx_frame(200, got, found);
      if (found && !got.good) begin
        error("frame in the new connection delivered bad");
      end
      wait_primitive(P_ACK, 40, seen);
      cfg_done_timeout = 12'd64;
      check_timed_close("in the connection opened in the CLOSE wait", cycle);
    end
    end_test();
  endtask

  // ACK_TIMEOUT read live

  task automatic test_ack_timeout_lowered_in_wait();
    int done_cycle;
    int close_cycle;
    int break_cycle;
    int change;
    begin_test("ack_timeout_lowered_in_wait");
    cfg_ack_timeout = 20'd3000;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    wait_until(done_cycle + 200);
    cfg_ack_timeout = 20'd100;
    change = cycle;
    if (primitive_count(P_CLOSE, done_cycle) != 0) begin
      error("CLOSE before ACK_TIMEOUT was lowered");
    end
    expect_primitive(P_CLOSE, "ACK_TIMEOUT was lowered", change, 1, 64, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    cfg_ack_timeout = 20'd3000;
    wait_until(close_cycle + 150);
    cfg_ack_timeout = 20'd100;
    change = cycle;
    if (primitive_count(P_BREAK, close_cycle) != 0) begin
      error("BREAK before ACK_TIMEOUT was lowered");
    end
    expect_primitive(P_BREAK, "ACK_TIMEOUT was lowered in the CLOSE wait", change, 1, 18, break_cycle);
    end_test();
  endtask

  task automatic test_ack_timeout_raised_in_wait();
    int done_cycle;
    int close_cycle;
    int break_cycle;
    begin_test("ack_timeout_raised_in_wait");
    cfg_ack_timeout = 20'd100;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    wait_until(done_cycle + 50);
    cfg_ack_timeout = 20'd400;
    expect_primitive(P_CLOSE, "DONE, ACK_TIMEOUT raised to 400", done_cycle, 398, 464, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    cfg_ack_timeout = 20'd100;
    wait_until(close_cycle + 50);
    cfg_ack_timeout = 20'd300;
    expect_primitive(P_BREAK, "CLOSE, ACK_TIMEOUT raised to 300", close_cycle, 298, 316, break_cycle);
    end_test();
  endtask

  // ACK_TIMEOUT below 64, zero included, gives the floor of 64 to every wait.
  task automatic test_ack_timeout_floor();
    logic [19:0] values[2] = '{20'd0, 20'd40};
    int done_cycle;
    int close_cycle;
    int break_cycle;
    int open_start;
    int request;
    dword_list_t content;
    begin_test("ack_timeout_floor");
    foreach (values[v]) begin
      cfg_ack_timeout = values[v];
      $display("  ACK_TIMEOUT %0d", values[v]);
      fresh_connection();
      wait_primitive(P_DONE, 300, done_cycle);
      content = ssp_content(13, 890 + v);
      fork
        transport_send(content, -1, request);
      join_none
      expect_primitive(P_CLOSE, "DONE", done_cycle, 62, 128, close_cycle);
      if (close_cycle < 0) begin
        continue;
      end
      expect_primitive(P_BREAK, "CLOSE", close_cycle, 62, 80, break_cycle);
      if (break_cycle < 0) begin
        continue;
      end
      expect_target_open("the target's BREAK", break_cycle, break_cycle, 62, 130, open_start);
      accept_and_check_frame(content, "frame waiting since DONE");
    end
    end_test();
  endtask

  // ACK_TIMEOUT of 0, 63 and 64 gives the same waits, and 65 one cycle more.
  // Each connection starts on a new lane, so no ALIGN pair falls into them.
  task automatic test_ack_timeout_floor_edge();
    logic [19:0] values[4] = '{20'd0, 20'd63, 20'd64, 20'd65};
    int close_wait[4];
    int break_wait[4];
    int done_cycle;
    int close_cycle;
    int break_cycle;
    begin_test("ack_timeout_floor_edge");
    foreach (values[v]) begin
      close_wait[v] = -1;
      break_wait[v] = -1;
      cfg_ack_timeout = values[v];
      fresh_connection();
      wait_primitive(P_DONE, 300, done_cycle);
      expect_primitive(P_CLOSE, "DONE", done_cycle, 62, 130, close_cycle);
      if (close_cycle < 0) begin
        continue;
      end
      expect_primitive(P_BREAK, "CLOSE", close_cycle, 62, 82, break_cycle);
      if (break_cycle < 0) begin
        continue;
      end
      close_wait[v] = close_cycle - done_cycle;
      break_wait[v] = break_cycle - close_cycle;
    end
    if (close_wait[0] != close_wait[2] || close_wait[1] != close_wait[2] || close_wait[3] != close_wait[2] + 1) begin
      error($sformatf("CLOSE %0d, %0d, %0d and %0d cycles after DONE for ACK_TIMEOUT 0, 63, 64 and 65",
                      close_wait[0], close_wait[1], close_wait[2], close_wait[3]));
    end
    if (break_wait[0] != break_wait[2] || break_wait[1] != break_wait[2] || break_wait[3] != break_wait[2] + 1) begin
      error($sformatf("BREAK %0d, %0d, %0d and %0d cycles after CLOSE for ACK_TIMEOUT 0, 63, 64 and 65",
                      break_wait[0], break_wait[1], break_wait[2], break_wait[3]));
    end
    end_test();
  endtask

  // lane loss and core reset in each wait

  // Lose the lane in a wait, then check that the next connection starts with
  // no trace of it.
  task automatic lose_lane(string when);
    lock = 1'b0;
    #(300 * CORE_PERIOD);
    if (!lane_down || connected || identified) begin
      error($sformatf("lane state not cleared by the loss %s", when));
    end
  endtask

  task automatic test_lane_loss_in_done_wait();
    int done_cycle;
    begin_test("lane_loss_in_done_wait");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    wait_until(done_cycle + 150);
    lose_lane("in the wait after DONE");
    fresh_connection();
    check_timed_close("after the relock", cycle - 1);
    end_test();
  endtask

  task automatic test_lane_loss_in_drain();
    int done_cycle;
    begin_test("lane_loss_in_drain");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    wait_until(done_cycle + 170);
    send_frame(1'b0, ssp_content(100, 900));
    wait_until(done_cycle + 230);
    lose_lane("with a frame in reception after the expiry");
    if (rx_frames.size() != 0 || primitive_count(P_ACK, done_cycle) + primitive_count(P_NAK, done_cycle) != 0) begin
      error("frame cut by the loss ended or answered");
    end
    fresh_connection();
    wait_cycles(20);
    if (credits_outstanding != 2'(CREDIT_MAX)) begin
      error($sformatf("%0d credits granted after the relock", credits_outstanding));
    end
    check_timed_close("after the relock", cycle - 1);
    end_test();
  endtask

  task automatic test_lane_loss_in_close_wait();
    int done_cycle;
    int close_cycle;
    begin_test("lane_loss_in_close_wait");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    wait_until(close_cycle + 100);
    lose_lane("in the CLOSE wait");
    fresh_connection();
    check_timed_close("after the relock", cycle - 1);
    end_test();
  endtask

  // A window of 3,000 cycles, cut by a lane loss or core reset, must not
  // hold the next OPEN.
  task automatic test_loss_in_break_window(string name, logic core_reset);
    int done_cycle;
    int close_cycle;
    int break_cycle;
    int open_start;
    int request;
    int asked;
    dword_list_t content;
    begin_test(name);
    cfg_ack_timeout = 20'd3000;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    expect_primitive(P_CLOSE, "DONE", done_cycle, 2998, 3064, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    expect_primitive(P_BREAK, "CLOSE", close_cycle, 2998, 3016, break_cycle);
    if (break_cycle < 0) begin
      end_test();
      return;
    end
    wait_cycles(50);
    if (core_reset) begin
      reset_and_reconnect(1'b0);
    end else begin
      lose_lane("in the BREAK window");
      fresh_connection(1'b0);
    end
    content = ssp_content(13, 910);
    asked = cycle;
    fork
      transport_send(content, -1, request);
    join_none
    expect_target_open("the request", asked, asked, 1, 64, open_start);
    accept_and_check_frame(content, "frame after the window was cut");
    end_test();
  endtask

  task automatic test_core_reset_in_close_wait();
    int done_cycle;
    int close_cycle;
    begin_test("core_reset_in_close_wait");
    cfg_ack_timeout = 20'd200;
    fresh_connection();
    wait_primitive(P_DONE, 300, done_cycle);
    expect_primitive(P_CLOSE, "DONE", done_cycle, 198, 264, close_cycle);
    if (close_cycle < 0) begin
      end_test();
      return;
    end
    wait_until(close_cycle + 100);
    reset_and_reconnect();
    check_timed_close("after core reset", cycle - 1);
    if (primitive_count(P_BREAK, 0) != 0) begin
      error("BREAK sent after core reset");
    end
    end_test();
  endtask

  // connections that meet the target's own OPEN

  // The initiator's OPEN reaches the target from before its own OPEN starts
  // to after it ends. OPEN_ACCEPT must go ahead of every RRDY, because the
  // initiator takes credit only inside the connection.
  task automatic test_open_collision_in_own_open();
    int round_start;
    int request;
    int initiator_eoaf;
    int accept;
    int early;
    int granted;
    int met;
    int started;
    int delivered;
    tx_frame_t own_open;
    tx_frame_t sent;
    logic own_open_sent;
    logic found;
    string label;
    dword_list_t content;
    begin_test("open_collision_in_own_open");
    cfg_ack_timeout = 20'd2000;
    met = 0;
    for (int delay = 0; delay <= 24; delay++) begin
      label = $sformatf("request %0d cycles after the initiator's OPEN", delay);
      fresh_connection(1'b0);
      round_start = cycle;
      started = transport_sends_done;
      send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
      wait_cycles(delay);
      content = ssp_content(13, 940 + delay);
      fork
        transport_send(content, -1, request);
      join_none

      // wait for the answer to the initiator's OPEN
      while (rx_queue.size() != 0) begin
        @(negedge core_clk);
      end
      initiator_eoaf = last_end_cycle;
      accept = primitive_cycle(P_OPEN_ACCEPT, round_start);
      while (accept < 0 && cycle <= initiator_eoaf + 60) begin
        @(negedge core_clk);
        accept = primitive_cycle(P_OPEN_ACCEPT, round_start);
      end
      if (accept < 0) begin
        error($sformatf("%s: no OPEN_ACCEPT within 60 cycles of its EOAF", label));
        continue;
      end

      // The target acts on an OPEN about 10 cycles after its EOAF is driven,
      // which must fall inside its own OPEN for the two to meet on the line.
      own_open_sent = 1'b0;
      foreach (tx_frames[i]) begin
        if (!own_open_sent && is_target_open(tx_frames[i]) && tx_frames[i].start_cycle > round_start) begin
          own_open = tx_frames[i];
          own_open_sent = 1'b1;
        end
      end
      if (own_open_sent) begin
        $display("  %s: initiator's EOAF %0d cycles after the target's SOAF, OPEN_ACCEPT %0d after its EOAF",
                 label, initiator_eoaf - own_open.start_cycle, accept - own_open.end_cycle);
        if (own_open.start_cycle < initiator_eoaf + 10 && initiator_eoaf + 10 < own_open.end_cycle) begin
          met++;
        end
      end else begin
        $display("  %s: no OPEN of the target's own", label);
      end

      // no credit ahead of the connection, and all of it inside
      early = primitive_cycle(P_RRDY, round_start, accept - 1);
      if (early >= 0) begin
        error($sformatf("%s: %0d RRDY before OPEN_ACCEPT, the first %0d cycles ahead of it",
                        label, primitive_count(P_RRDY, round_start, accept - 1), accept - early));
      end
      wait_until(accept + 40);
      granted = primitive_count(P_RRDY, accept + 1, cycle);
      if (granted != CREDIT_MAX) begin
        error($sformatf("%s: %0d RRDY in the 40 cycles after OPEN_ACCEPT, expected %0d", label, granted, CREDIT_MAX));
      end

      // one frame for each credit of the connection, and the target's own
      rx_frames = {};
      for (int index = 0; index < granted; index++) begin
        send_frame(1'b0, ssp_content(13, 970 + 2 * delay + index));
      end
      send_primitive(P_RRDY);
      wait_idle_queue();
      wait_cycles(20);
      delivered = 0;
      foreach (rx_frames[i]) begin
        delivered += int'(rx_frames[i].good);
      end
      if (delivered != granted || primitive_count(P_ACK, accept) != granted) begin
        error($sformatf("%s: %0d of %0d frames delivered good, %0d ACK", label, delivered, granted,
                        primitive_count(P_ACK, accept)));
      end
      found = 1'b0;
      while (tx_frames.size() != 0 && !found) begin
        sent = tx_frames.pop_front();
        found = !sent.address;
      end
      if (!found || !sent.crc_ok || !same_content(sent.content, content)) begin
        error($sformatf("%s: the target's frame not sent in the connection", label));
      end
      send_primitive(P_ACK);
      wait_idle_queue();
      if (transport_sends_done == started) begin
        error($sformatf("%s: the transport's hand-over did not end", label));
      end
    end
    $display("  %0d initiator OPEN seen while the target's own was on the line", met);
    if (met == 0) begin
      error("no initiator OPEN was seen while the target's own OPEN was on the line");
    end
    cfg_ack_timeout = 20'd150000;
    end_test();
  endtask


  // The target's OPEN gets no answer, as when the line damaged it, and the
  // initiator sends nothing but, in one round, its reply to the BREAK. The
  // target must send BREAK B cycles after the OPEN's EOAF, open again when
  // the BREAK window ends and send its frame.
  task automatic test_target_open_unanswered();
    int timeouts[$] = '{2000, 2000, 0};
    int replies[$] = '{-1, 0, -1};
    int asked;
    int request;
    int first_open;
    int open_end;
    int break_cycle;
    int reply_cycle;
    int second_open;
    int bound;
    string reply_name;
    string label;
    dword_list_t content;
    begin_test("target_open_unanswered");
    foreach (timeouts[round]) begin
      cfg_ack_timeout = 20'(timeouts[round]);
      bound = close_bound();
      reply_name = replies[round] < 0 ? "BREAK not answered" : "BREAK answered at once";
      label = $sformatf("ACK_TIMEOUT %0d, %s", timeouts[round], reply_name);
      fresh_connection(1'b0);
      break_reply_delay = replies[round];
      content = ssp_content(13, 990 + round);
      asked = cycle;
      fork
        transport_send(content, -1, request);
      join_none
      expect_target_open("the request", asked, asked, 1, 64, first_open);
      if (first_open < 0) begin
        continue;
      end
      open_end = target_open_end;

      // BREAK at the bound, and nothing opened again ahead of it
      expect_primitive(P_BREAK, $sformatf("the EOAF of an unanswered OPEN (%s)", label), open_end, bound - 2, bound + 16,
                       break_cycle);
      if (break_cycle < 0) begin
        continue;
      end
      foreach (tx_frames[i]) begin
        if (is_target_open(tx_frames[i]) && tx_frames[i].start_cycle <= break_cycle) begin
          error($sformatf("%s: OPEN sent again %0d cycles after the first, ahead of the BREAK", label,
                          tx_frames[i].start_cycle - first_open));
        end
      end

      // the next OPEN when the window ends, at the reply or after B more cycles
      if (replies[round] >= 0) begin
        reply_cycle = -1;
        for (int waited = 0; waited < replies[round] + 20 && reply_cycle < 0; waited++) begin
          @(negedge core_clk);
          if (last_primitive_cycle[P_BREAK] > break_cycle) begin
            reply_cycle = last_primitive_cycle[P_BREAK];
          end
        end
        expect_target_open($sformatf("the initiator's BREAK (%s)", label), break_cycle, reply_cycle, 1, 64, second_open);
      end else begin
        expect_target_open($sformatf("the target's BREAK (%s)", label), break_cycle, break_cycle, bound - 2, bound + 66,
                           second_open);
      end
      if (primitive_count(P_BREAK, break_cycle + 1) != 0) begin
        error($sformatf("%s: BREAK sent again before the next OPEN", label));
      end
      if (second_open >= 0) begin
        accept_and_check_frame(content, $sformatf("frame behind an unanswered OPEN (%s)", label));
      end
    end
    cfg_ack_timeout = 20'd150000;
    end_test();
  endtask

  // IDENTIFY at the first rx edge after a reset

  // rx pins as sampled at each rx edge, and lane losses seen by core
  logic [35:0] rx_pins_sampled;
  int          lane_down_rises = 0;

  always @(posedge rx_clk) begin
    rx_pins_sampled <= {phy_rx_ctrl, phy_rx_data};
  end

  always @(posedge lane_down) begin
    lane_down_rises++;
  end

  // wait for the target's IDENTIFY after a lane loss
  task automatic wait_target_identify(string label, int downs_before, output logic found);
    wait_tx_queued(400, found);
    if (lane_down_rises == downs_before) begin
      error($sformatf("%s: the lane never went down", label));
    end
    if (!found) begin
      error($sformatf("%s: no IDENTIFY from the target", label));
    end
  endtask

  // Move the rx edges to offset ps after the core edges by stretching one
  // low half of the rx clock. The clock process has already started the
  // high half when this wakes at a rising edge, so the new half period
  // takes effect at the next falling edge and is restored there.
  time core_edge_time = 0;

  always @(posedge core_clk) begin
    core_edge_time = $time;
  end

  task automatic shift_rx_clock(int offset);
    int delta;
    int reached;
    @(posedge rx_clk);
    delta = (offset - int'($time - core_edge_time) + 2 * CORE_PERIOD) % CORE_PERIOD;
    rx_half_period = RX_PERIOD / 2 + delta;
    @(negedge rx_clk);
    rx_half_period = RX_PERIOD / 2;

    // check the new phase
    @(posedge rx_clk);
    #1;
    reached = int'($time - 1 - core_edge_time) % CORE_PERIOD;
    if (reached - offset > 50 || offset - reached > 50) begin
      error($sformatf("bench: rx edges %0d ps after core edges, %0d ps wanted", reached, offset));
    end
  endtask

  // Hold lock or rst_n low for low_time ps, ending rise_phase ps after the
  // rx edge that launches the SOAF of the initiator's IDENTIFY, so that the
  // SOAF is on the pins at the first rx edge after the reset ends.
  task automatic reset_under_identify(logic chip_reset, int low_time, int rise_phase, output logic on_time);
    int edges;
    edges = low_time / RX_PERIOD + 2;
    rx_queue = {};
    rx_sent_since_align = 0;
    @(posedge rx_clk);
    fork
      begin
        #(edges * RX_PERIOD + rise_phase - low_time);
        if (chip_reset) begin
          rst_n = 1'b0;
          #(low_time);
          rst_n = 1'b1;
        end else begin
          lock = 1'b0;
          #(low_time);
          lock = 1'b1;
        end
      end
      begin
        repeat (edges - 1) @(posedge rx_clk);
        @(negedge rx_clk);
        tx_frames = {};
        send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
      end
    join
    @(posedge rx_clk);
    #1;
    on_time = rx_pins_sampled == prim_dword(P_SOAF);
  endtask

  // The lane must come up identified from that IDENTIFY alone and accept
  // an OPEN, after each lock drop or chip reset at each phase.
  task automatic test_identify_at_first_rx_edge(string name, logic chip_reset);
    int low_times[$];
    int rise_phases[$];
    int core_offsets[$];
    int downs_before;
    int seen;
    logic on_time;
    logic found;
    string reset_name;
    string label;
    begin_test(name);
    if (chip_reset) begin
      reset_name = "rst_n";
      low_times = '{300000};
    end else begin
      reset_name = "lock";
      low_times = '{500, 2000, 6600, 13000, 30000};
    end
    rise_phases = '{400, 1500, 2600, 3700, 4800, 5900};
    core_offsets = '{0, 1300, 2600, 3900, 5200};
    foreach (low_times[drop]) begin
      foreach (rise_phases[phase]) begin
        foreach (core_offsets[offset]) begin
          label = $sformatf("%s low for %0d ps, rising %0d ps after an rx edge, rx edges %0d ps after core edges",
                            reset_name, low_times[drop], rise_phases[phase], core_offsets[offset]);
          wait_cycles(20);
          shift_rx_clock(core_offsets[offset]);
          downs_before = lane_down_rises;
          reset_under_identify(chip_reset, low_times[drop], rise_phases[phase], on_time);
          if (!on_time) begin
            error($sformatf("%s: bench did not present the SOAF at the first rx edge", label));
          end
          wait_target_identify(label, downs_before, found);
          wait_idle_queue();
          wait_cycles(60);
          if (!identified) begin
            error($sformatf("%s: IDENTIFY whose SOAF was at the first rx edge not taken, lane not identified", label));
            identify_lane("from a second IDENTIFY");
          end
          tx_primitives = {};
          send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
          wait_primitive(P_OPEN_ACCEPT, 100, seen);
        end
      end
    end
    end_test();
  endtask

  // IDENTIFY after a short lock drop, with the buffer away from zero

  // dwords that the elastic buffer took and refused
  int buffer_taken = 0;
  int buffer_refused = 0;

  always @(posedge rx_clk) begin
    if (rx_rst_n && u_dut.u_elastic_buffer.write_enable) begin
      if (u_dut.u_elastic_buffer.write_accept) begin
        buffer_taken++;
      end else begin
        buffer_refused++;
      end
    end
  end

  // content length of a frame that leaves the writer at position
  function automatic int frame_length_to(int position);
    int length;
    length = ((position - int'(u_dut.u_elastic_buffer.write_binary) - 3) % 16 + 16) % 16;
    return (length == 0) ? 16 : length;
  endfunction

  // Open a connection and receive one frame whose length leaves both
  // pointers at rest at position, or, on a busy lane, start a long frame and
  // return once the writer has reached position inside it.
  task automatic buffer_to_position(int position, logic busy, int core_offset, string label);
    int seen;
    logic found;
    rx_frame_t got;
    dword_list_t content;
    tx_primitives = {};
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 100, seen);
    if (seen < 0) begin
      error($sformatf("%s: OPEN before the drop not accepted", label));
    end
    rx_frames = {};
    if (busy) begin
      shift_rx_clock(core_offset);
      send_frame(1'b0, ssp_content(40, 600 + position));
      wait_cycles(8);
      while (u_dut.u_elastic_buffer.write_binary != 4'(position)) begin
        @(posedge rx_clk);
      end
      return;
    end
    content = ssp_content(frame_length_to(position), 500 + position);
    send_frame(1'b0, content);
    wait_rx_frame(200, got, found);
    if (found && (!got.good || !same_content(got.content, content))) begin
      error($sformatf("%s: frame before the drop wrong", label));
    end
    wait_primitive(P_ACK, 40, seen);
    wait_idle_queue();
    if (u_dut.u_elastic_buffer.write_binary != 4'(position) || u_dut.u_elastic_buffer.read_binary != 4'(position)) begin
      error($sformatf("bench: %s: pointers at %0d and %0d before the drop", label,
                      u_dut.u_elastic_buffer.write_binary, u_dut.u_elastic_buffer.read_binary));
    end
    shift_rx_clock(core_offset);
  endtask

  // Hold lock low for low_time ps so that the first rx edge at least 3 ns
  // after the rise comes edge_gap ps after it, and present the initiator's
  // IDENTIFY from that edge on. A frame still being sent is cut.
  task automatic short_drop_under_identify(int low_time, int edge_gap, output time rise_time, output logic on_time);
    int edges;
    time first_edge;
    edges = (edge_gap + low_time) / RX_PERIOD + 2;
    rx_sent_since_align = 0;
    @(posedge rx_clk);
    first_edge = $time + edges * RX_PERIOD;
    fork
      begin
        #(edges * RX_PERIOD - edge_gap - low_time);
        lock = 1'b0;
        #(low_time);
        lock = 1'b1;
        rise_time = $time;
      end
      begin
        repeat (edges - 2) @(posedge rx_clk);
        @(negedge rx_clk);
        rx_queue = {};
        tx_frames = {};
        send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
      end
    join
    while ($time < first_edge) begin
      @(posedge rx_clk);
    end
    buffer_taken = 0;
    buffer_refused = 0;
    #1;
    on_time = $time - 1 == first_edge && first_edge - rise_time >= 3000 && first_edge - rise_time < 3000 + RX_PERIOD
              && rx_pins_sampled == prim_dword(P_SOAF);
  endtask

  // After each short drop the lane must come up identified from the
  // initiator's IDENTIFY alone, every dword of it written into the buffer.
  task automatic test_identify_after_short_drop(string name, logic busy);
    int low_times[$];
    int edge_gaps[$];
    int core_offsets[$];
    int offset;
    int round;
    int downs_before;
    int crc_errors_before;
    int rise_cycle;
    int seen;
    time rise_time;
    logic on_time;
    logic found;
    logic [11:0] done_timeout;
    tx_frame_t frame;
    string state;
    string label;
    begin_test(name);
    state = busy ? "writer inside a frame" : "pointers at rest";
    low_times = '{2000, 3000, 4000, 5000, 6000};
    edge_gaps = '{3000, 4600, 6200, 7800, 9400};
    core_offsets = '{0, 1700, 3300, 5000, 900, 2500, 4100, 5800};
    done_timeout = cfg_done_timeout;
    cfg_done_timeout = 12'd4095;
    rx_credit_ok = 1'b1;

    // start from a new lane
    lock = 1'b0;
    #200000;
    rx_queue = {};
    lock = 1'b1;
    wait_tx_queued(400, found);
    identify_lane("before the drops");

    round = 0;
    foreach (low_times[drop]) begin
      foreach (edge_gaps[gap]) begin
        for (int position = 0; position < 16; position++) begin
          offset = core_offsets[(position + gap + drop) % core_offsets.size()];
          label = $sformatf("%s at %0d, lock low for %0d ps, first rx edge %0d ps after the rise, rx edges %0d ps after core edges",
                            state, position, low_times[drop], edge_gaps[gap], offset);
          wait_cycles(10);
          buffer_to_position(position, busy, offset, label);
          downs_before = lane_down_rises;
          crc_errors_before = crc_error_count;
          short_drop_under_identify(low_times[drop], edge_gaps[gap], rise_time, on_time);
          rise_cycle = cycle;
          if (!on_time) begin
            error($sformatf("bench: %s: SOAF not on the pins at the first rx edge that counts", label));
          end

          // the target's IDENTIFY, then the initiator's taken whole
          wait_target_identify(label, downs_before, found);
          if (found) begin
            frame = tx_frames[0];
            if ((frame.start_cycle - rise_cycle) * CORE_PERIOD > 256 * RX_PERIOD) begin
              error($sformatf("%s: target's SOAF %0d core cycles after lock rose", label, frame.start_cycle - rise_cycle));
            end
          end
          wait_idle_queue();
          wait_cycles(60);
          if (buffer_refused != 0 || buffer_taken != 10) begin
            error($sformatf("%s: elastic buffer took %0d and refused %0d of the IDENTIFY's 10 dwords", label,
                            buffer_taken, buffer_refused));
          end
          if (!identified || crc_error_count != crc_errors_before) begin
            error($sformatf("%s: IDENTIFY from the first rx edge not taken, lane %s, %0d CRC errors", label,
                            identified ? "identified" : "not identified", crc_error_count - crc_errors_before));
            identify_lane("from a second IDENTIFY");
          end
          round++;
        end
      end
    end

    // the last IDENTIFY must also lead to a connection
    tx_primitives = {};
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 100, seen);
    $display("  %0d drops", round);
    cfg_done_timeout = done_timeout;
    end_test();
  endtask

  // tests
  initial begin
    int seen;
    int request;
    int eof_pin;
    int reject_cycle;
    int start_before;
    logic found;
    tx_frame_t sent;
    tx_frame_t second;
    rx_frame_t got;
    dword_list_t content;
    dword_list_t long_frame;

    if ($test$plusargs("fast_lane_level")) begin
      fast_lane_level = 1'b1;
      $display("lane level taken one flop behind the catch flop");
    end
    if ($test$plusargs("bad_crc")) begin
      inject_bad_crc = 1'b1;
      $display("fault injected: the good frame of rx_frame carries a bad CRC");
    end

    rst_n = 1'b0;
    rx_running = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(8);

    // bring-up and identification
    lane_up("bring_up_identify_sent");

    begin_test("bad_address_frames_ignored");
    content = address_frame(AF_IDENTIFY, 64'h0, 64'h1111_2222_3333_4444);
    send_frame(1'b1, content, 1'b1);
    content.push_back(32'h0);
    send_frame(1'b1, content);
    wait_idle_queue();
    if (identified || crc_error_count != 2) begin
      error("a bad IDENTIFY was taken or not counted");
    end
    end_test();

    begin_test("open_rejected_before_identify");
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_REJECT, 60, seen);
    end_test();

    identify("identify_received");

    begin_test("frame_outside_connection_dropped");
    send_frame(1'b0, ssp_content(8, 20));
    wait_idle_queue();
    wait_cycles(30);
    if (rx_frames.size() != 0 || primitive_seen(P_ACK) || primitive_seen(P_NAK)) begin
      error("frame outside a connection delivered or answered");
    end
    end_test();

    begin_test("open_rejected_wrong_destination");
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR ^ 64'h1_0000_0000, INITIATOR_ADDR));
    wait_primitive(P_OPEN_REJECT, 60, seen);
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR ^ 64'h1, INITIATOR_ADDR));
    wait_primitive(P_OPEN_REJECT, 60, seen);
    if (connected) begin
      error("connected to a foreign destination");
    end
    end_test();

    open_from_initiator("open_accepted");

    // credit and received frames
    begin_test("rrdy_credit");
    granted_count = 0;
    rx_credit_ok = 1'b1;
    wait_cycles(40);
    if (credits_outstanding != 2'(CREDIT_MAX) || granted_count != CREDIT_MAX) begin
      error($sformatf("credits_outstanding %0d after %0d grants", credits_outstanding, granted_count));
    end
    wait_primitive(P_RRDY, 0, seen);
    wait_primitive(P_RRDY, 0, seen);
    if (primitive_seen(P_RRDY)) begin
      error("more RRDY than CREDIT_MAX");
    end
    end_test();

    begin_test("rx_frame");
    content = ssp_content(12, 1);
    send_frame(1'b0, content, inject_bad_crc, 5, 1);
    wait_rx_frame(200, got, found);
    eof_pin = last_end_cycle;
    if (found) begin
      if (!got.good || !same_content(got.content, content)) begin
        error("content or rx_good wrong");
      end
      if (got.end_cycle - eof_pin > 9) begin
        error($sformatf("rx_end %0d cycles after EOF at the pins", got.end_cycle - eof_pin));
      end
      $display("  rx_end %0d core cycles after EOF was driven", got.end_cycle - eof_pin);
    end
    wait_primitive(P_ACK, 30, seen);
    if (seen >= 0 && seen - eof_pin > 16) begin
      error($sformatf("ACK %0d cycles after EOF", seen - eof_pin));
    end
    end_test();

    begin_test("rx_crc_error_nak");
    crc_error_count = 0;
    send_frame(1'b0, ssp_content(9, 2), 1'b1);
    wait_rx_frame(200, got, found);
    if (found && got.good) begin
      error("bad CRC reported good");
    end
    wait_primitive(P_NAK, 30, seen);
    if (crc_error_count != 1) begin
      error("ev_crc_error not pulsed once");
    end
    end_test();

    begin_test("rx_invalid_dword_nak");
    send_frame(1'b0, ssp_content(9, 3), 1'b0, -1, 0, 4);
    wait_rx_frame(200, got, found);
    if (found && got.good) begin
      error("frame with an invalid dword reported good");
    end
    wait_primitive(P_NAK, 30, seen);
    end_test();

    begin_test("rx_length_limit");
    long_frame = ssp_content(262, 4);
    send_frame(1'b0, long_frame);
    wait_rx_frame(400, got, found);
    if (found && (!got.good || !same_content(got.content, long_frame))) begin
      error("262 content dwords not delivered good");
    end
    wait_primitive(P_ACK, 30, seen);
    long_frame.push_back(32'h1234_5678);
    send_frame(1'b0, long_frame);
    wait_rx_frame(400, got, found);
    if (found && got.good) begin
      error("263 content dwords reported good");
    end
    wait_primitive(P_NAK, 30, seen);
    end_test();

    // transmitted frames
    begin_test("frame_waits_for_credit");
    fork
      transport_send(ssp_content(5, 5), -1, request);
    join_none
    wait_cycles(60);
    if (tx_frames.size() != 0) begin
      error("frame sent without credit");
    end
    send_primitive(P_RRDY);
    wait_tx_frame(60, sent, found);
    send_primitive(P_ACK);
    wait_idle_queue();
    end_test();

    begin_test("tx_frame_acked");
    acked_count = 0;
    send_primitive(P_RRDY);
    wait_idle_queue();
    content = ssp_content(7, 6);
    transport_send(content, -1, request);
    wait_tx_frame(100, sent, found);
    if (found) begin
      if (sent.address || !sent.crc_ok || !same_content(sent.content, content)) begin
        error("frame content or CRC wrong");
      end
      if (sent.start_cycle - request > 5) begin
        error($sformatf("SOF %0d cycles after tx_req", sent.start_cycle - request));
      end
      $display("  SOF %0d cycles after tx_req", sent.start_cycle - request);
    end
    send_primitive(P_ACK);
    wait_idle_queue();
    if (acked_count != 1) begin
      error("tx_acked not pulsed once");
    end
    end_test();

    begin_test("tx_frame_naked_with_fill");
    naked_count = 0;
    nak_event_count = 0;
    send_primitive(P_RRDY);
    wait_idle_queue();
    content = ssp_content(6, 7);
    transport_send(content, 3, request);
    wait_tx_frame(100, sent, found);
    if (found && (!sent.crc_ok || !same_content(sent.content, content))) begin
      error("frame with a gap sent wrong");
    end
    send_primitive(P_NAK);
    wait_idle_queue();
    if (naked_count != 1 || nak_event_count != 1) begin
      error("tx_naked or ev_nak_received not pulsed once");
    end
    end_test();

    begin_test("nak_without_frame_ignored");
    naked_count = 0;
    nak_event_count = 0;
    send_primitive(P_NAK);
    send_primitive(P_ACK);
    wait_idle_queue();
    if (naked_count != 0 || nak_event_count != 0 || acked_count != 1) begin
      error("answer without a frame reported");
    end
    end_test();

    begin_test("ack_timeout");
    timeout_count = 0;
    timeout_event_count = 0;
    cfg_ack_timeout = 20'd200;
    send_primitive(P_RRDY);
    wait_idle_queue();
    transport_send(ssp_content(5, 8), -1, request);
    wait_tx_frame(100, sent, found);
    wait_cycles(150);
    if (timeout_count != 0) begin
      error("timeout too early");
    end
    wait_cycles(80);
    if (timeout_count != 1 || timeout_event_count != 1) begin
      error("tx_timeout or ev_ack_timeout not pulsed once");
    end
    cfg_ack_timeout = 20'd150000;
    end_test();

    // The ACK of the first frame meets the end of the second at some length.
    begin_test("two_frames_outstanding");
    for (int length = 1; length < 14; length++) begin
      acked_count = 0;
      naked_count = 0;
      send_primitive(P_RRDY);
      send_primitive(P_RRDY);
      wait_idle_queue();
      fork
        begin
          transport_send(ssp_content(6, 30 + length), -1, request);
          transport_send(ssp_content(length, 60 + length), -1, request);
        end
        begin
          wait_tx_frame(100, sent, found);
          send_primitive(P_ACK);
          wait_tx_frame(100, second, found);
          send_primitive(P_NAK);
        end
      join
      wait_idle_queue();
      if (acked_count != 1 || naked_count != 1) begin
        error($sformatf("length %0d: %0d ACKs and %0d NAKs reported", length, acked_count, naked_count));
      end
    end
    end_test();

    begin_test("ack_ahead_of_sof");
    send_primitive(P_RRDY);
    send_frame(1'b0, ssp_content(8, 9));
    while (!rx_end) begin
      @(negedge core_clk);
    end
    fork
      transport_send(ssp_content(4, 10), -1, request);
    join_none
    wait_tx_frame(100, sent, found);
    wait_primitive(P_ACK, 0, seen);
    if (found && (seen < 0 || seen > sent.start_cycle)) begin
      error("ACK not ahead of the SOF");
    end
    if (found && sent.start_cycle - request > 5) begin
      error($sformatf("SOF %0d cycles after tx_req", sent.start_cycle - request));
    end
    send_primitive(P_ACK);
    wait_idle_queue();
    void'(rx_frames.pop_front());
    end_test();

    begin_test("ack_inserted_in_frame");
    inserted_in_frame = 0;
    for (int offset = 0; offset < 16; offset++) begin
      send_primitive(P_RRDY);
      wait_idle_queue();
      send_frame(1'b0, ssp_content(4, 80 + offset));
      fork
        begin
          wait_cycles(offset);
          transport_send(ssp_content(30, 100 + offset), -1, request);
        end
        begin
          wait_rx_frame(200, got, found);
          eof_pin = last_end_cycle;
          wait_primitive(P_ACK, 30, seen);
          if (seen >= 0 && seen - eof_pin > 16) begin
            error($sformatf("offset %0d: ACK %0d cycles after EOF", offset, seen - eof_pin));
          end
        end
      join
      wait_tx_frame(100, sent, found);
      send_primitive(P_ACK);
      wait_idle_queue();
    end
    if (inserted_in_frame == 0) begin
      error("no ACK was inserted inside a frame");
    end
    end_test();

    rx_credit_ok = 1'b0;
    wait_cycles(4);
    close_both("done_close");

    // connections opened by the target
    begin_test("target_open_rejected_then_retried");
    fork
      transport_send(ssp_content(3, 11), -1, request);
    join_none
    wait_tx_frame(100, sent, found);
    if (found && (!sent.address || !same_content(sent.content, address_frame(AF_OPEN, INITIATOR_ADDR, TARGET_ADDR)))) begin
      error("OPEN content wrong");
    end
    send_primitive(P_OPEN_REJECT);
    wait_idle_queue();
    wait_tx_frame(120, sent, found);
    reject_cycle = last_primitive_cycle[P_OPEN_REJECT];
    if (found && (sent.start_cycle - reject_cycle < 64 || sent.start_cycle - reject_cycle > 80)) begin
      error($sformatf("OPEN retried %0d cycles after OPEN_REJECT", sent.start_cycle - reject_cycle));
    end
    send_primitive(P_OPEN_ACCEPT);
    send_primitive(P_RRDY);
    wait_tx_frame(100, sent, found);
    if (found && (sent.address || !sent.crc_ok)) begin
      error("frame after OPEN_ACCEPT wrong");
    end
    send_primitive(P_ACK);
    wait_idle_queue();
    end_test();

    close_both("done_close_again");

    begin_test("open_collision");
    fork
      transport_send(ssp_content(3, 12), -1, request);
    join_none
    wait_tx_frame(100, sent, found);
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 60, seen);
    send_primitive(P_RRDY);
    wait_tx_frame(100, sent, found);
    if (found && sent.address) begin
      error("second OPEN instead of the frame");
    end
    send_primitive(P_ACK);
    wait_idle_queue();
    if (!connected) begin
      error("not connected");
    end
    end_test();

    begin_test("rrdy_credit_slow_transport");
    granted_count = 0;
    credit_taken = 0;
    credit_places = 1;
    credit_model = 1'b1;
    wait_cycles(40);
    if (granted_count != 1 || credits_outstanding != 2'd1) begin
      error($sformatf("%0d grants for one place", granted_count));
    end
    credit_places = 2;
    wait_cycles(40);
    if (granted_count != 2 || credits_outstanding != 2'd2) begin
      error($sformatf("%0d grants for two places", granted_count));
    end
    credit_model = 1'b0;
    end_test();

    // A frame requested after the target's DONE leaves in a connection of
    // the target's own, after a close that the initiator's DONE never starts.
    begin_test("frame_after_done_leaves_after_timed_close");
    cfg_done_timeout = 12'd64;
    cfg_ack_timeout = 20'd300;
    wait_primitive(P_DONE, 200, seen);
    tx_frames = {};
    tx_primitives = {};
    start_before = tx_start_cycle;
    fork
      transport_send(ssp_content(5, 15), -1, request);
    join_none
    wait_cycles(80);
    if (tx_frames.size() != 0 || tx_start_cycle != start_before) begin
      error("frame or OPEN sent in the connection after DONE");
    end
    expect_primitive(P_CLOSE, "DONE", seen, 298, 364, reject_cycle);
    if (tx_frames.size() != 0 || tx_start_cycle != start_before) begin
      error("frame or OPEN sent before the close");
    end
    send_primitive_now(P_CLOSE, eof_pin);
    expect_target_open("the initiator's CLOSE", eof_pin, eof_pin, 1, 64, reject_cycle);
    accept_and_check_frame(ssp_content(5, 15), "frame requested after DONE");
    if (!connected) begin
      error("not connected after the target's OPEN");
    end
    cfg_done_timeout = 12'd4095;
    end_test();

    // close and BREAK
    test_close_wait_expiry();
    test_close_wait_restarted_by_frames();
    test_initiator_done_around_expiry();
    test_frame_across_expiry_answered();
    test_frames_around_expiry();
    test_frame_after_close_dropped();
    test_close_wait_break();
    test_break_window("break_reply_at_once", 0);
    test_break_window("break_reply_late", 100);
    test_break_window("break_reply_never", -1);
    test_break_reply_after_window();
    test_break_answered_in_connection();
    test_break_answered_while_sending();
    test_break_unanswered_frames_resent();
    test_break_answered_while_opening();
    test_break_answered_while_closed();
    test_break_answered_in_wait("break_answered_in_done_wait", 1'b0);
    test_break_answered_in_wait("break_answered_in_close_wait", 1'b1);
    test_frame_cut_by_break_ended_bad();
    test_idle_after_break_not_buffered();
    test_open_in_close_wait("open_in_close_wait_accepted", 1'b1);
    test_open_in_close_wait("open_in_close_wait_rejected", 1'b0);
    test_ack_timeout_lowered_in_wait();
    test_ack_timeout_raised_in_wait();
    test_ack_timeout_floor();
    test_ack_timeout_floor_edge();
    test_lane_loss_in_done_wait();
    test_lane_loss_in_drain();
    test_lane_loss_in_close_wait();
    test_loss_in_break_window("lane_loss_in_break_window", 1'b0);
    test_core_reset_in_close_wait();
    test_loss_in_break_window("core_reset_in_break_window", 1'b1);
    test_open_collision_in_own_open();
    test_target_open_unanswered();

    // Return to an open connection with the default timeouts for the tests
    // that follow.
    fresh_connection();
    cfg_done_timeout = 12'd4095;
    cfg_ack_timeout = 20'd150000;

    // lane loss
    begin_test("lane_down_mid_frame");
    rx_credit_ok = 1'b1;
    wait_cycles(10);
    rx_frames = {};
    send_frame(1'b0, ssp_content(40, 13));
    wait_cycles(20);
    lock = 1'b0;
    #3000;
    rx_running = 1'b0;
    rx_queue = {};
    wait_cycles(6);
    if (!lane_down || connected || identified) begin
      error("lane state not cleared");
    end
    wait_cycles(60);
    if (rx_frames.size() != 0) begin
      error("cut frame reached rx_end");
    end
    end_test();

    lane_up("bring_up_after_loss");
    identify("identify_after_loss");
    open_from_initiator("open_after_loss");

    begin_test("rx_frame_after_loss");
    wait_cycles(20);
    content = ssp_content(20, 14);
    send_frame(1'b0, content);
    wait_rx_frame(200, got, found);
    if (found && (!got.good || !same_content(got.content, content))) begin
      error("frame after relock wrong");
    end
    wait_primitive(P_ACK, 40, seen);
    end_test();

    begin_test("tx_fill_after_loss");
    send_primitive(P_RRDY);
    wait_idle_queue();
    content = ssp_content(9, 15);
    transport_send(content, 5, request);
    wait_tx_frame(100, sent, found);
    if (found && (!sent.crc_ok || !same_content(sent.content, content))) begin
      error("frame with a gap sent wrong");
    end
    send_primitive(P_ACK);
    wait_idle_queue();
    end_test();

    // A faster initiator clock leans on the dropped ALIGN and NOTIFY.
    begin_test("clock_compensation");
    rx_frames = {};
    rx_half_period = (CORE_PERIOD * 191) / 400;
    align_spacing = 30;
    align_notify = 1'b1;
    for (int index = 0; index < 40; index++) begin
      send_frame(1'b0, ssp_content(20, 200 + index));
    end
    wait_idle_queue();
    wait_cycles(40);
    if (rx_frames.size() != 40) begin
      error($sformatf("%0d of 40 frames delivered", rx_frames.size()));
    end
    foreach (rx_frames[index]) begin
      if (!rx_frames[index].good || !same_content(rx_frames[index].content, ssp_content(20, 200 + index))) begin
        error($sformatf("frame %0d damaged", index));
      end
    end
    rx_half_period = RX_PERIOD / 2;
    align_spacing = 2046;
    align_notify = 1'b0;
    end_test();

    // An initiator clock 10% fast with no ALIGN overflows the buffer. Frames
    // may be lost then, but the buffer must never deliver one twice or late.
    begin_test("buffer_overflow_keeps_order");
    rx_frames = {};
    rx_half_period = (CORE_PERIOD * 45) / 100;
    align_spacing = 1_000_000;
    for (int index = 0; index < 150; index++) begin
      send_frame(1'b0, ssp_content(1, 400 + index));
    end
    wait_idle_queue();
    wait_cycles(40);
    rx_half_period = RX_PERIOD / 2;
    align_spacing = 2046;
    reject_cycle = -1;
    seen = 0;
    foreach (rx_frames[index]) begin
      if (rx_frames[index].good) begin
        seen++;
        for (int sent_index = 0; sent_index < 150; sent_index++) begin
          if (same_content(rx_frames[index].content, ssp_content(1, 400 + sent_index))) begin
            if (sent_index <= reject_cycle) begin
              error($sformatf("frame %0d delivered after frame %0d", sent_index, reject_cycle));
            end
            reject_cycle = sent_index;
          end
        end
      end
    end
    $display("  %0d of 150 frames delivered good through the overflow", seen);
    if (seen < 30) begin
      error("too few frames delivered");
    end

    // A frame whose EOF was lost in the overflow stays open in the framer
    // until the next SOF ends it as bad. End it here with a whole frame, so
    // that the next test does not see that end.
    send_frame(1'b0, ssp_content(1, 399));
    wait_idle_queue();
    wait_cycles(20);
    rx_frames = {};
    tx_primitives = {};
    end_test();

    // Lock drops shorter than a core cycle, at several phases and at every
    // buffer position, in traffic, with the initiator's IDENTIFY right behind.
    begin_test("short_lock_drops");
    crc_error_count = 0;
    rx_frames = {};
    for (int phase = 0; phase < 16; phase++) begin
      send_frame(1'b0, ssp_content(30, 300 + phase));
      wait_cycles(8);
      while (u_dut.u_elastic_buffer.write_binary != 4'(phase)) begin
        @(posedge rx_clk);
      end
      #((phase % 6) * 1111);
      lock = 1'b0;
      #2000;
      rx_queue = {IDLE_DWORD, IDLE_DWORD, IDLE_DWORD, IDLE_DWORD};
      send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
      tx_frames = {};
      lock = 1'b1;
      wait_cycles(40);
      if (rx_frames.size() != 0) begin
        error($sformatf("phase %0d: cut frame reached rx_end", phase));
      end
      wait_tx_queued(300, found);
      if (!found) begin
        error($sformatf("phase %0d: no IDENTIFY after the drop", phase));
      end
      wait_idle_queue();
      if (!identified) begin
        error($sformatf("phase %0d: IDENTIFY sent at relock was lost", phase));
      end
      send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
      wait_primitive(P_OPEN_ACCEPT, 100, seen);
      content = ssp_content(10, 320 + phase);
      send_frame(1'b0, content);
      wait_rx_frame(200, got, found);
      if (found && (!got.good || !same_content(got.content, content))) begin
        error($sformatf("phase %0d: frame after the drop wrong", phase));
      end
      wait_primitive(P_ACK, 40, seen);
    end
    if (crc_error_count != 0) begin
      error($sformatf("%0d bad frames seen after short drops", crc_error_count));
    end
    end_test();

    // The initiator's IDENTIFY starts in the first rx cycle after lock
    // rises, after short and long drops at several phases.
    begin_test("identify_in_first_cycle_after_relock");
    for (int drop = 0; drop < 12; drop++) begin
      wait_cycles(20);
      #((drop % 6) * 1111);
      lock = 1'b0;
      if (drop < 6) begin
        #2000;
      end else begin
        #200000;
      end
      rx_queue = {};
      @(negedge rx_clk);
      tx_frames = {};
      send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
      lock = 1'b1;
      wait_idle_queue();
      wait_cycles(60);
      if (!identified) begin
        error($sformatf("drop %0d: IDENTIFY in the first rx cycle after lock rose was lost", drop));
      end
      send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
      wait_primitive(P_OPEN_ACCEPT, 100, seen);
    end
    end_test();

    test_identify_at_first_rx_edge("identify_at_first_rx_edge_after_relock", 1'b0);
    test_identify_at_first_rx_edge("identify_at_first_rx_edge_after_reset", 1'b1);
    test_identify_after_short_drop("identify_after_short_drop", 1'b0);
    test_identify_after_short_drop("identify_after_short_drop_in_frame", 1'b1);

    // A lane held down well past the relock fills the buffer with the start
    // of a frame that it cannot finish. That start must neither count as a
    // bad frame nor stop the next IDENTIFY.
    begin_test("frame_cut_by_long_hold_dropped");
    crc_error_count = 0;
    wait_cycles(20);
    lock = 1'b0;
    lane_hold = 1'b1;
    #200000;
    rx_queue = {};
    @(negedge rx_clk);
    send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
    lock = 1'b1;
    wait_cycles(40);
    lane_hold = 1'b0;
    wait_idle_queue();
    wait_cycles(40);
    if (crc_error_count != 0) begin
      error("part of a frame cut by the hold was read");
    end
    send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
    wait_idle_queue();
    if (!identified) begin
      error("IDENTIFY after the hold was not taken");
    end
    send_frame(1'b1, address_frame(AF_OPEN, TARGET_ADDR, INITIATOR_ADDR));
    wait_primitive(P_OPEN_ACCEPT, 100, seen);
    end_test();

    // The register copy lands in core some cycles after core reset ends, and
    // the IDENTIFY after that reset must carry the copied address.
    begin_test("identify_after_reset_carries_copied_address");
    rst_n = 1'b0;
    wait_cycles(4);
    tx_frames = {};
    rst_n = 1'b1;
    @(posedge core_rst_n);
    wait_cycles(18);
    cfg_sas_addr = WRITTEN_ADDR;
    wait_tx_queued(300, found);
    if (!found) begin
      error("no IDENTIFY after core reset");
    end else begin
      sent = tx_frames.pop_front();
      if (!same_content(sent.content, address_frame(AF_IDENTIFY, 64'h0, WRITTEN_ADDR))) begin
        error($sformatf("IDENTIFY carries %08h%08h", sent.content[3], sent.content[4]));
      end
    end
    identify_lane("after core reset");
    cfg_sas_addr = TARGET_ADDR;
    end_test();

    begin_test("align_rotation");
    align_pairs = 0;
    wait_cycles(4200);
    if (align_pairs < 2) begin
      error($sformatf("only %0d ALIGN pairs seen", align_pairs));
    end
    end_test();

    begin_test("stream_protocol");
    if (protocol_errors != 0) begin
      error($sformatf("%0d protocol errors", protocol_errors));
    end
    end_test();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  initial begin
    #(1_000_000 * CORE_PERIOD);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
