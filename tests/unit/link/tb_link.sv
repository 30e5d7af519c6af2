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
    if (dword[35:32] == CTRL_PRIM) begin
      last_primitive_cycle[dword[23:16]] = cycle;
    end
    phy_rx_ctrl <= dword[35:32];
    phy_rx_data <= dword[31:0];
  end

  task automatic send_primitive(logic [7:0] code);
    rx_queue.push_back(prim_dword(code));
  endtask

  // Build a frame: ALIGN at every index in align_before, CRC damaged on request.
  task automatic send_frame(logic address, dword_list_t content, logic bad_crc = 1'b0, int align_before = -1, int align_before_end = 0, int invalid_before = -1);
    logic [15:0] state;
    logic [31:0] crc;
    crc = CRC_SEED;
    state = SCRAMBLE_SEED;
    rx_queue.push_back(prim_dword(address ? P_SOAF : P_SOF));
    foreach (content[i]) begin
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
            P_ACK, P_NAK, P_RRDY, P_OPEN_ACCEPT, P_OPEN_REJECT, P_DONE, P_CLOSE: begin
              if (tx_in_frame && !(tx_last_was_data && (code == P_ACK || code == P_NAK || code == P_RRDY))) begin
                protocol_error($sformatf("primitive %02h inside a frame", code));
              end
              inserted_in_frame += int'(tx_in_frame);
              tx_primitives.push_back('{code: code, cycle: cycle});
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
  always @(posedge rx_clk) begin
    if (u_dut.u_elastic_buffer.write_accept && rx_rst_n && !lane_down
        && 4'(u_dut.u_elastic_buffer.write_binary - u_dut.u_elastic_buffer.read_binary) >= 4'd8) begin
      protocol_error("elastic buffer entry overwritten before it was read");
    end
  end

  // transport receive side
  rx_frame_t rx_frames[$];
  rx_frame_t rx_current;
  int        rx_last_valid = -10;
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
  task automatic transport_send(dword_list_t content, int gap_at = -1, output int request_cycle);
    int index;
    int gap_left;
    index = 0;
    gap_left = 2;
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
      end else if (tx_ready && gap_left != 0) begin
        gap_left--;
      end
      @(negedge core_clk);
      if (tx_start) begin
        tx_req = 1'b0;
      end
      if (lane_down) begin
        break;
      end
    end
    tx_req = 1'b0;
    tx_valid = 1'b0;
    tx_last = 1'b0;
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
    found = 1'b0;
    for (int waited = 0; waited < 400 && !found; waited++) begin
      @(negedge core_clk);
      found = tx_frames.size() != 0;
    end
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

    // A frame requested after the target's DONE waits for both CLOSEs and
    // then goes out in a connection of the target's own.
    begin_test("frame_after_done_waits_for_close");
    cfg_done_timeout = 12'd64;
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
    send_primitive(P_DONE);
    wait_primitive(P_CLOSE, 60, seen);
    if (tx_frames.size() != 0) begin
      error("frame or OPEN sent before the initiator's CLOSE");
    end
    send_primitive(P_CLOSE);
    wait_tx_frame(100, sent, found);
    if (found && (!sent.address || !same_content(sent.content, address_frame(AF_OPEN, INITIATOR_ADDR, TARGET_ADDR)))) begin
      error("no OPEN of the target's own after the close");
    end
    send_primitive(P_OPEN_ACCEPT);
    send_primitive(P_RRDY);
    wait_tx_frame(100, sent, found);
    if (found && (sent.address || !sent.crc_ok || !same_content(sent.content, ssp_content(5, 15)))) begin
      error("frame in the new connection wrong");
    end
    send_primitive(P_ACK);
    wait_idle_queue();
    if (!connected) begin
      error("not connected after the target's OPEN");
    end
    cfg_done_timeout = 12'd4095;
    end_test();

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
      found = tx_frames.size() != 0;
      for (int waited = 0; waited < 300 && !found; waited++) begin
        @(negedge core_clk);
        found = tx_frames.size() != 0;
      end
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
    found = 1'b0;
    for (int waited = 0; waited < 300 && !found; waited++) begin
      @(negedge core_clk);
      found = tx_frames.size() != 0;
    end
    if (!found) begin
      error("no IDENTIFY after core reset");
    end else begin
      sent = tx_frames.pop_front();
      if (!same_content(sent.content, address_frame(AF_IDENTIFY, 64'h0, WRITTEN_ADDR))) begin
        error($sformatf("IDENTIFY carries %08h%08h", sent.content[3], sent.content[4]));
      end
    end
    send_frame(1'b1, address_frame(AF_IDENTIFY, 64'h0, INITIATOR_ADDR));
    wait_idle_queue();
    if (!identified) begin
      error("lane not identified after core reset");
    end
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
    #(200_000 * CORE_PERIOD);
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
