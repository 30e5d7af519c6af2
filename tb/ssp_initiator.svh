// SAS initiator model

module ssp_initiator #(
  parameter bit LANE = 0,
  parameter logic [63:0] SAS_ADDRESS = 64'h0
) (
  input  logic        clk,
  input  logic        core_clk,
  input  logic        lock,
  input  logic        rst_n,
  output logic [31:0] phy_data,
  output logic [3:0]  phy_ctrl,
  input  logic [31:0] target_data,
  input  logic [3:0]  target_ctrl
);

  import ssp_ref_model::*;

  typedef enum int {CLOSED, OPENING, CONNECTED} connection_e;

  string name = LANE ? "initiator B" : "initiator A";
  real clk_period = 6.666;
  real core_period = 6.666;

  // options set by the tests
  int max_outstanding = 16;
  int frame_plan[$];
  int credit_window = 2;
  int gap_percent = 0;
  bit eager_identify = 0;
  int identify_delay = 0;
  bit identify_placed = 0;
  int open_retry_cycles = 40;
  bit hold_data = 0;
  bit nak_next_xfer_rdy = 0;
  bit lose_next_xfer_rdy_ack = 0;
  int late_frames = -1;
  bit nak_next_response = 0;
  int corrupt_next_frames = 0;
  int corrupt_percent = 0;
  int invalid_percent = 0;
  int lose_ack_next_data = 0;
  bit open_wrong_address = 0;
  bit reject_reported = 0;
  bit corrupt_next_open = 0;
  bit bad_open_pending = 0;
  int bad_opens_ignored = 0;
  int open_wait = 0;
  int noise_percent = 0;
  bit collide_next_open = 0;
  bit open_now = 0;
  int collisions = 0;
  localparam int OPEN_WAIT_LIMIT = 300;
  bit hold_commands = 0;
  int corrupt_commands = 0;
  bit dead_tag[logic [15:0]];
  int response_frames[logic [15:0]];
  bit reject_next_open = 0;
  realtime reject_time = 0;
  int open_retry_min = 1000000;
  int open_retries_seen = 0;

  // close and BREAK options, all off in the runs that predate BREAK
  realtime done_hold_until = 0;
  bit hold_frames = 0;
  close_answer_e close_answer = CLOSE_ANSWER;
  bit drop_next_close = 0;
  break_reply_e break_reply = REPLY_NOW;
  int break_reply_delay = 0;
  bit break_now = 0;
  int break_frame_kind = -1;
  int break_frame_position = 2;
  int break_target_dword = -1;
  bit break_target_open = 0;
  int open_answer_limit = 0;

  // link state
  bit target_identify_seen = 0;
  bit identify_sent = 0;
  bit identify_queued = 0;
  connection_e connection = CLOSED;
  bit done_sent = 0;
  bit done_received = 0;
  bit close_sent = 0;
  bit close_received = 0;
  int credit = 0;
  int granted = 0;
  int open_backoff = 0;
  bit collision_seen = 0;
  int connections = 0;
  int open_rejects = 0;

  // close and BREAK state
  realtime target_done_time = 0;
  realtime own_eof_time = 0;
  realtime target_close_time = 0;
  realtime own_close_time = 0;
  realtime open_line_time = 0;
  realtime open_answer_time = 0;
  realtime close_end_time = 0;
  realtime target_open_time = 0;
  realtime lower_anchor = 0;
  realtime upper_anchor = 0;
  int done_bound_min = 0;
  int done_bound_max = 0;
  int wait_bound_min = 0;
  int wait_bound_max = 0;
  bit close_wait_reported = 0;
  bit target_close_wait = 0;
  bit close_sent_on_line = 0;
  realtime answer_time = 0;
  bit break_wait_reported = 0;
  bit open_wait_reported = 0;
  bit break_wait = 0;
  realtime own_break_time = 0;
  bit break_reply_due = 0;
  realtime break_reply_at = 0;
  realtime target_break_time = 0;
  realtime break_seen_time = 0;
  int target_break_bound = 0;
  realtime reply_time = 0;
  realtime either_break_until = 0;
  int current_break_at = 0;
  int closes_by_target = 0;
  int closes_normal = 0;
  int closes_dropped = 0;
  int breaks_sent = 0;
  int breaks_answered = 0;
  int breaks_received = 0;
  int replies_sent = 0;
  int frames_cut = 0;
  int frames_dropped = 0;
  int target_frames_discarded = 0;
  int break_answer_max = 0;

  // transmit state
  ssp_frame address_queue[$];
  ssp_frame current;
  bit frame_active = 0;
  int position = 0;
  logic [15:0] tx_scrambler;
  logic [31:0] tx_crc;
  logic [7:0] urgent[$];
  logic [7:0] control[$];
  int align_count = 0;
  int align_left = 0;
  int align_phase = 0;
  logic [35:0] placed_dwords[$];
  ssp_frame unacked[$];
  ssp_frame resend[$];
  ssp_frame late[$];
  int data_turn = 0;
  ssp_command last_data_command = null;
  int data_switches = 0;
  int stalled_cycles = 0;
  localparam int STALL_LIMIT = 200;
  bit command_turn = 0;

  // receive state
  bit rx_in_frame = 0;
  bit rx_inserted = 0;
  bit rx_address = 0;
  bit rx_bad = 0;
  logic [15:0] rx_scrambler;
  logic [31:0] rx_content[$];
  realtime rx_sof_time = 0;
  int rx_run = 0;
  bit target_sending = 0;
  bit target_done = 0;
  bit rx_resync = 0;

  // transport state
  ssp_command queued[$];
  ssp_command outstanding[$];
  logic [15:0] next_tag;
  bit tag_used[logic [15:0]];

  // figures and counts
  realtime lock_rise_time = 0;
  realtime lock_fall_time = 0;
  localparam int LOSS_SEEN_CYCLES = 4;
  bit ready_pending = 0;
  int ready_cycles_max = 0;
  int turnaround_max = -1;
  int turnaround_samples = 0;
  realtime previous_sof_time = 0;
  int lose_response_acks = 0;
  realtime withheld_eof_time = 0;
  realtime rx_eof_time = 0;
  realtime target_activity_time = 0;
  bit skip_ack = 0;
  bit measure_turnaround = 0;
  int frames_sent = 0;
  int frames_received = 0;
  int responses = 0;
  int task_set_full = 0;
  int naks_sent = 0;
  int naks_received = 0;
  int xfer_rdys = 0;
  int retransmitted_responses = 0;
  int ack_latency_max = 0;
  int link_resets = 0;

  initial begin
    next_tag = LANE ? 16'h4000 : 16'h1000;
    phy_data = 32'h0;
    phy_ctrl = 4'h0;
  end

  function automatic logic [23:0] own_hashed();
    return SAS_ADDRESS[23:0];
  endfunction

  function automatic logic [23:0] port_hashed();
    return model.port_addr[LANE][23:0];
  endfunction

  // build frames
  function automatic ssp_frame address_frame(logic [7:0] kind);
    ssp_frame frame = new();
    logic [63:0] destination = open_wrong_address ? model.port_addr[LANE] ^ 64'h100 : model.port_addr[LANE];
    frame.address = 1;
    frame.kind = kind;
    frame.content.push_back({kind, 24'h0});
    frame.content.push_back(kind == AF_OPEN ? destination[63:32] : 32'h0);
    frame.content.push_back(kind == AF_OPEN ? destination[31:0] : 32'h0);
    frame.content.push_back(SAS_ADDRESS[63:32]);
    frame.content.push_back(SAS_ADDRESS[31:0]);
    frame.content.push_back(32'h0);
    frame.content.push_back(32'h0);
    return frame;
  endfunction

  function automatic void ssp_header(ssp_frame frame, logic [7:0] kind, logic [15:0] tag,
                                     logic [15:0] transfer_tag, logic [31:0] offset);
    frame.kind = kind;
    frame.content.push_back({kind, port_hashed()});
    frame.content.push_back({8'h00, own_hashed()});
    frame.content.push_back(32'h0);
    frame.content.push_back(32'h0);
    frame.content.push_back({tag, transfer_tag});
    frame.content.push_back(offset);
  endfunction

  function automatic ssp_frame command_frame(ssp_command command);
    ssp_frame frame = new();
    information_unit_t iu = command.information_unit();
    ssp_header(frame, FT_COMMAND, command.tag, 16'hFFFF, 32'h0);
    foreach (iu[i]) frame.content.push_back(iu[i]);
    frame.command = command;
    return frame;
  endfunction

  function automatic ssp_frame data_frame(ssp_command command, int offset, int bytes,
                                          logic [15:0] transfer_tag, int unsigned pattern_serial);
    ssp_frame frame = new();
    ssp_header(frame, FT_DATA, command.tag, transfer_tag, offset);
    for (int i = 0; i < bytes; i += 4) frame.content.push_back(data_dword(pattern_serial, offset + i));
    frame.command = command;
    frame.offset = offset;
    frame.bytes = bytes;
    frame.transfer_tag = transfer_tag;
    return frame;
  endfunction

  // commands from the tests
  function automatic ssp_command add_command(logic [7:0] opcode, int unsigned length, int frame_bytes = 1024);
    ssp_command command;
    while (tag_used.exists(next_tag) && tag_used[next_tag]) next_tag++;
    command = model.new_command(LANE, next_tag, opcode, length);
    command.frame_bytes = frame_bytes;
    tag_used[next_tag] = 1;
    next_tag++;
    queued.push_back(command);
    return command;
  endfunction

  function automatic ssp_command add_command_with_tag(logic [15:0] tag, logic [7:0] opcode,
                                                      int unsigned length);
    ssp_command command = model.new_command(LANE, tag, opcode, length);
    tag_used[tag] = 1;
    queued.push_back(command);
    return command;
  endfunction

  function automatic int busy();
    return queued.size() + outstanding.size();
  endfunction

  function automatic ssp_command find_tag(logic [15:0] tag);
    foreach (outstanding[i]) if (outstanding[i].tag == tag) return outstanding[i];
    return null;
  endfunction

  function automatic void retire(ssp_command command, bit keep_tag = 0);
    foreach (outstanding[i]) begin
      if (outstanding[i] == command) begin
        outstanding.delete(i);
        break;
      end
    end
    if (!keep_tag) tag_used[command.tag] = 0;
  endfunction

  // link reset: lock lost or the target identified again
  function automatic void link_down(bit core_reset);
    link_resets++;
    foreach (outstanding[i]) begin
      outstanding[i].state = CMD_LOST;
      outstanding[i].reset_lost = core_reset;
      outstanding[i].lost_time = $realtime;
      tag_used[outstanding[i].tag] = 0;
    end
    foreach (model.commands[serial]) begin
      ssp_command command = model.commands[serial];
      if (command.lane == LANE && command.state == CMD_DONE && $realtime - command.done_time < 3000.0)
        command.lost_after_response = 1;
    end
    outstanding.delete();
    address_queue.delete();
    unacked.delete();
    resend.delete();
    late.delete();
    urgent.delete();
    control.delete();
    frame_active = 0;
    rx_in_frame = 0;
    rx_resync = 1;
    target_identify_seen = 0;
    identify_sent = 0;
    identify_queued = 0;
    reject_reported = 0;
    break_wait = 0;
    break_reply_due = 0;
    current_break_at = 0;
    target_close_wait = 0;
    target_break_time = 0;
    either_break_until = 0;
    close_connection();
    model.counters_exact = 0;
  endfunction

  function automatic void close_connection();
    connection = CLOSED;
    done_sent = 0;
    done_received = 0;
    close_sent = 0;
    close_received = 0;
    credit = 0;
    granted = 0;
    target_done = 0;
    target_sending = 0;
    close_end_time = $realtime;
    for (int i = urgent.size() - 1; i >= 0; i--) if (urgent[i] == P_RRDY) urgent.delete(i);
  endfunction

  // frames that the target will never answer go out again in the next connection
  function automatic void requeue_frame(ssp_frame frame);
    if (frame.address) return;
    if (frame.kind == FT_DATA) begin
      if (frame.command.state == CMD_SENT && frame.transfer_tag == frame.command.transfer_tag &&
          frame.offset < frame.command.send_offset)
        frame.command.send_offset = frame.offset;
    end else begin
      resend.push_back(frame.copy());
    end
  endfunction

  function automatic void requeue_unanswered();
    foreach (unacked[i]) requeue_frame(unacked[i]);
    frames_dropped += unacked.size();
    unacked.delete();
  endfunction

  // a BREAK ends the connection at once: cut the frame in progress, take back the unanswered ones
  function automatic void end_by_break();
    if (frame_active) begin
      if (current.address) begin
        if (current.kind == AF_IDENTIFY) address_queue.push_front(address_frame(AF_IDENTIFY));
      end else begin
        frames_cut++;
        requeue_frame(current);
      end
      frame_active = 0;
    end
    current_break_at = 0;
    foreach (outstanding[i]) outstanding[i].response_retransmit_either = 1;
    requeue_unanswered();
    urgent.delete();
    control.delete();
    target_close_wait = 0;
    close_connection();
  endfunction

  // lock edges
  always @(negedge lock) begin
    link_down(0);
    ready_pending = 0;
    lock_fall_time = $realtime;
  end

  always @(posedge lock) begin
    lock_rise_time = $realtime;
    ready_pending = 1;
    if (eager_identify) begin
      repeat (identify_delay) @(posedge clk);
      if (lock) queue_identify();
    end
  end

  function automatic void queue_identify();
    if (!identify_queued && !identify_placed) begin
      address_queue.push_back(address_frame(AF_IDENTIFY));
      identify_queued = 1;
    end
  endfunction

  function automatic bit connected();
    return connection == CONNECTED;
  endfunction

  function automatic string connection_name();
    return connection.name();
  endfunction

  function automatic bit identified();
    return target_identify_seen && identify_sent;
  endfunction

  // work available for a connection
  function automatic bit data_ready(output ssp_command chosen);
    int count = outstanding.size();
    chosen = null;
    if (hold_data) return 0;
    for (int k = 0; k < count; k++) begin
      ssp_command command = outstanding[(data_turn + k) % count];
      if (command.burst_valid && !command.hold &&
          command.send_offset < command.burst_offset + command.burst_length &&
          !(late_frames == 0 && command.retransmit_expected)) begin
        chosen = command;
        data_turn = (data_turn + k + 1) % (count == 0 ? 1 : count);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit late_ready();
    foreach (late[i]) if (late[i].late_copy) return 1;
    return 0;
  endfunction

  function automatic bit have_work();
    ssp_command chosen;
    if (resend.size() > 0 || late_ready()) return 1;
    if (queued.size() > 0 && outstanding.size() < max_outstanding) return 1;
    return data_ready(chosen);
  endfunction

  // next SSP frame to send
  function automatic ssp_frame next_frame();
    ssp_command command;
    ssp_frame frame;
    if (resend.size() > 0) return resend.pop_front();
    foreach (late[i]) begin
      if (late[i].late_copy) begin
        frame = late[i];
        late.delete(i);
        return frame;
      end
    end
    // alternate COMMAND and DATA frames, so that neither starves the other
    command_turn = !command_turn;
    if (command_turn && queued.size() > 0 && outstanding.size() < max_outstanding && !hold_commands)
      return next_command_frame();
    if (data_ready(command)) begin
      int end_offset = command.burst_offset + command.burst_length;
      int bytes = command.frame_bytes;
      if (frame_plan.size() > 0) bytes = frame_plan.pop_front();
      if (command.send_offset + bytes > end_offset) bytes = end_offset - command.send_offset;
      frame = data_frame(command, command.send_offset, bytes, command.transfer_tag, command.serial);
      command.send_offset += bytes;
      // count DATA frames that follow another command's
      if (last_data_command != null && last_data_command != command) data_switches++;
      last_data_command = command;
      if (corrupt_next_frames > 0) begin
        corrupt_next_frames--;
        frame.flip_dword = $urandom_range(frame.content.size() - 1);
      end
      if (lose_ack_next_data > 0) begin
        lose_ack_next_data--;
        frame.lose_ack = 1;
      end
      random_damage(frame);
      if (late_frames > 0) begin
        late_frames--;
        if (late_frames == 0) command.retransmit_expected = 1;
      end
      return frame;
    end
    if (queued.size() > 0 && outstanding.size() < max_outstanding && !hold_commands)
      return next_command_frame();
    return null;
  endfunction

  function automatic ssp_frame next_command_frame();
    ssp_command command = queued.pop_front();
    ssp_frame frame;
    command.state = CMD_SENT;
    outstanding.push_back(command);
    frame = command_frame(command);
    random_damage(frame);
    if (corrupt_commands > 0) begin
      corrupt_commands--;
      if (corrupt_commands % 2) frame.flip_dword = $urandom_range(frame.content.size() - 1);
      else frame.invalid_dword = 1;
    end
    return frame;
  endfunction

  // random CRC errors and invalid dwords
  function automatic void random_damage(ssp_frame frame);
    if (corrupt_percent > 0 && $urandom_range(99) < corrupt_percent)
      frame.flip_dword = $urandom_range(frame.content.size() - 1);
    else if (invalid_percent > 0 && $urandom_range(99) < invalid_percent)
      frame.invalid_dword = 1;
  endfunction

  // a TASK frame, and a frame longer than the limit
  function automatic void inject_task(logic [15:0] tag);
    ssp_frame frame = new();
    ssp_header(frame, FT_TASK, tag, 16'hFFFF, 32'h0);
    for (int i = 0; i < 7; i++) frame.content.push_back(32'h0101_0000 * i);
    resend.push_back(frame);
  endfunction

  function automatic void inject_long(logic [15:0] tag, int dwords);
    ssp_frame frame = new();
    ssp_header(frame, FT_TASK, tag, 16'hFFFF, 32'h0);
    while (frame.content.size() < dwords) frame.content.push_back(32'hC0DE_0000 + frame.content.size());
    resend.push_back(frame);
  endfunction

  // a DATA frame with a good CRC on a damaged header
  function automatic void inject_damaged(ssp_command command, int offset, logic [15:0] transfer_tag,
                                         int unsigned pattern_serial);
    ssp_frame frame = data_frame(command, offset, 1024, transfer_tag, pattern_serial);
    frame.damaged = 1;
    resend.push_back(frame);
  endfunction

  // A DATA frame with no payload and a bad CRC, which the target's frame
  // assembly ends in the cycle after its header. It sits at the end of the
  // burst, so that its NAK takes the command's send offset back nowhere.
  function automatic void inject_bad_empty(ssp_command command);
    ssp_frame frame = data_frame(command, command.burst_offset + command.burst_length, 0, command.transfer_tag,
                                 command.serial);
    frame.flip_dword = 5;
    resend.push_back(frame);
  endfunction

  // a short DATA frame with a good CRC and a wrong offset, sent next
  function automatic void inject_short_damaged(ssp_command command, int offset, int bytes,
                                               int unsigned pattern_serial);
    ssp_frame frame = data_frame(command, offset, bytes, command.transfer_tag, pattern_serial);
    frame.damaged = 1;
    resend.push_back(frame);
  endfunction

  // Place an IDENTIFY on the pins whatever the lock, for a test that times
  // it against the end of a reset. It stands for the model's own IDENTIFY
  // until the test clears identify_placed, and it survives a link reset.
  function automatic void place_identify();
    ssp_frame frame = address_frame(AF_IDENTIFY);
    logic [15:0] scrambler = 16'hFFFF;
    logic [31:0] crc = 32'hFFFF_FFFF;
    identify_placed = 1;
    placed_dwords.push_back({CTRL_PRIMITIVE, primitive_dword(P_SOAF)});
    foreach (frame.content[i]) begin
      crc = crc_step(crc, frame.content[i]);
      placed_dwords.push_back({CTRL_DATA, frame.content[i] ^ scramble_mask(scrambler)});
      scrambler = scramble_next(scrambler);
    end
    placed_dwords.push_back({CTRL_DATA, ~crc ^ scramble_mask(scrambler)});
    placed_dwords.push_back({CTRL_PRIMITIVE, primitive_dword(P_EOAF)});
  endfunction

  // transmit one dword a cycle
  always @(posedge clk) begin
    logic [31:0] data;
    logic [3:0] ctrl;
    if (placed_dwords.size() > 0) begin
      {ctrl, data} = placed_dwords.pop_front();
      if (placed_dwords.size() == 0) begin
        frames_sent++;
        identify_sent = 1;
      end
    end else if (!lock) begin
      data = 32'h0;
      ctrl = 4'h0;
    end else begin
      next_dword(data, ctrl);
    end
    phy_data <= data;
    phy_ctrl <= ctrl;
  end

  function automatic void next_dword(output logic [31:0] data, output logic [3:0] ctrl);
    ctrl = CTRL_PRIMITIVE;

    // clock compensation
    if (align_left == 0 && align_count >= ALIGN_INTERVAL) begin
      align_left = 2;
      align_count = 0;
    end
    if (align_left > 0) begin
      data = primitive_dword(P_ALIGN0 + 8'(align_phase));
      align_phase = (align_phase + 1) % 4;
      align_left--;
      return;
    end
    align_count++;

    // primitives allowed inside frames
    if (urgent.size() > 0) begin
      logic [7:0] code = urgent.pop_front();
      data = primitive_dword(code);
      if (code == P_NAK) naks_sent++;
      return;
    end

    // BREAK reply that is due, the initiator's own BREAK, or a frame cut at the chosen dword
    if (break_reply_due && $realtime >= break_reply_at) begin
      send_reply(data);
      return;
    end
    if (!break_wait && !break_reply_due && (break_now && unacked.size() == 0 ||
                                            frame_active && current_break_at > 0 && position == current_break_at)) begin
      send_own_break(data);
      return;
    end

    // frame in progress
    if (frame_active) begin
      if (position > 0 && position <= current.content.size() && gap_percent > 0 &&
          $urandom_range(99) < gap_percent) begin
        data = primitive_dword($urandom_range(1) ? P_NOTIFY : P_ALIGN0 + 8'($urandom_range(3)));
        return;
      end
      frame_dword(data, ctrl);
      return;
    end

    // connection primitives, with a CLOSE that the line may lose
    if (control.size() > 0) begin
      logic [7:0] code = control.pop_front();
      if (code == P_CLOSE && drop_next_close) begin
        drop_next_close = 0;
        closes_dropped++;
        data = 32'h0;
        ctrl = CTRL_DATA;
        return;
      end
      if (code == P_CLOSE) close_on_line();
      data = primitive_dword(code);
      return;
    end

    // start a frame
    if (start_frame()) begin
      frame_dword(data, ctrl);
      return;
    end

    // idle, with data and invalid dwords that the target must ignore
    data = 32'h0;
    ctrl = CTRL_DATA;
    if (noise_percent > 0 && $urandom_range(99) < noise_percent) begin
      data = $urandom;
      if ($urandom_range(1)) ctrl = 4'b0100;
    end
  endfunction

  function automatic bit start_frame();
    ssp_frame frame;
    if (open_backoff > 0) open_backoff--;
    if (address_queue.size() > 0) begin
      current = address_queue.pop_front();
      frame_active = 1;
      position = 0;
      return 1;
    end
    if (!identified() || break_wait || break_reply_due) return 0;
    case (connection)
      CLOSED: begin
        if ((have_work() || open_now) && open_backoff == 0) begin
          open_now = 0;
          current = address_frame(AF_OPEN);
          frame_active = 1;
          position = 0;
          connection = OPENING;
          collision_seen = 0;
          open_wait = 0;
          open_line_time = $realtime;
          open_answer_time = 0;
          open_wait_reported = 0;
          if (target_close_wait && answer_time == 0) answer_time = $realtime;
          if (corrupt_next_open) begin
            corrupt_next_open = 0;
            current.flip_dword = 2;
            bad_open_pending = 1;
          end
          return 1;
        end
      end
      OPENING: begin
        // a bad OPEN gets no answer, so give up on it and open again
        open_wait++;
        if (bad_open_pending && open_wait > OPEN_WAIT_LIMIT) begin
          bad_open_pending = 0;
          bad_opens_ignored++;
          connection = CLOSED;
        end
      end
      CONNECTED: begin
        if (!done_sent && credit > 0 && !close_received && !hold_frames && !break_now &&
            !(break_frame_kind >= 0 && unacked.size() > 0)) begin
          frame = next_frame();
          if (frame != null) begin
            credit--;
            current = frame;
            frame_active = 1;
            position = 0;
            if (frame.kind == break_frame_kind) begin
              current_break_at = break_frame_position;
              break_frame_kind = -1;
            end
            return 1;
          end
        end
        // close after the target's DONE once nothing can be sent, also when only credit is missing
        if (done_received && credit == 0 && !frame_active) stalled_cycles++;
        else stalled_cycles = 0;
        if (!done_sent && done_received && unacked.size() == 0 && !close_received && $realtime >= done_hold_until &&
            (!have_work() || stalled_cycles > STALL_LIMIT)) begin
          control.push_back(P_DONE);
          control.push_back(P_CLOSE);
          done_sent = 1;
          close_sent = 1;
        end
      end
      default: ;
    endcase
    return 0;
  endfunction

  function automatic void frame_dword(output logic [31:0] data, output logic [3:0] ctrl);
    int size = current.content.size();
    ctrl = CTRL_DATA;
    if (position == 0) begin
      data = primitive_dword(current.address ? P_SOAF : P_SOF);
      ctrl = CTRL_PRIMITIVE;
      tx_scrambler = 16'hFFFF;
      tx_crc = 32'hFFFF_FFFF;
    end else if (position <= size) begin
      logic [31:0] word;
      word = current.content[position-1];
      tx_crc = crc_step(tx_crc, word);
      data = word ^ scramble_mask(tx_scrambler);
      tx_scrambler = scramble_next(tx_scrambler);
      if (current.flip_dword == position - 1) data = data ^ 32'h0000_0100;
      if (current.invalid_dword && position == size) ctrl = 4'b0010;
    end else if (position == size + 1) begin
      data = ~tx_crc ^ scramble_mask(tx_scrambler);
      tx_scrambler = scramble_next(tx_scrambler);
    end else begin
      data = primitive_dword(current.address ? P_EOAF : P_EOF);
      ctrl = CTRL_PRIMITIVE;
      current.eof_time = $realtime;
      frame_sent(current);
      frame_active = 0;
      return;
    end
    position++;
  endfunction

  function automatic void frame_sent(ssp_frame frame);
    frames_sent++;
    if (frame.address) begin
      if (frame.kind == AF_IDENTIFY) identify_sent = 1;
      if (frame.bad()) model.count_crc_errors++;
      return;
    end
    if (frame.kind == FT_COMMAND) begin
      frame.command.eof_time = frame.eof_time;
      frame.command.turnaround_valid = connection == CONNECTED && !target_done && !target_sending;
      frame.command.eof_connection = connections;
    end
    own_frame_end(frame.eof_time);
    if (connection != CONNECTED || close_received) begin
      frames_dropped++;
      requeue_frame(frame);
      return;
    end
    unacked.push_back(frame);
  endfunction

  // ACK or NAK from the target, in frame order
  function automatic void frame_answered(bit nak, realtime presented);
    ssp_frame frame;
    int latency;
    if (close_received || connection != CONNECTED) begin
      string when = close_received ? "after the target's CLOSE" : "outside a connection";
      fail($sformatf("%s: %s %s", name, nak ? "NAK" : "ACK", when));
      return;
    end
    if (unacked.size() == 0) begin
      fail($sformatf("%s: %s with no frame outstanding", name, nak ? "NAK" : "ACK"));
      return;
    end
    frame = unacked.pop_front();
    latency = $ceil((presented - frame.eof_time) / core_period - 0.01);
    if (latency > ack_latency_max) ack_latency_max = latency;
    if (latency > ACK_LATENCY_LIMIT)
      fail($sformatf("%s: %s left %0d core cycles after the frame's EOF", name, nak ? "NAK" : "ACK", latency));
    if (nak) naks_received++;
    if (nak != frame.bad())
      fail($sformatf("%s: %s for a %s frame (type 0x%02h offset %0d)", name, nak ? "NAK" : "ACK",
                     frame.bad() ? "bad" : "good", frame.kind, frame.offset));
    if (nak) begin
      model.count_crc_errors++;
      case (frame.kind)
        FT_DATA: begin
          if (frame.command.state == CMD_SENT && frame.offset < frame.command.send_offset &&
              frame.transfer_tag == frame.command.transfer_tag)
            frame.command.send_offset = frame.offset;
        end
        FT_TASK: ;
        default: begin
          ssp_frame again = frame.copy();
          resend.push_back(again);
        end
      endcase
      return;
    end
    case (frame.kind)
      FT_COMMAND: model.count_commands++;
      FT_DATA: data_acked(frame);
      default: ;
    endcase
  endfunction

  // target's check of a good DATA frame, as the model sees it
  function automatic void data_acked(ssp_frame frame);
    ssp_command command = frame.command;
    bit accepted = !frame.damaged && command.state == CMD_SENT && command.burst_valid &&
                   frame.transfer_tag == command.transfer_tag &&
                   frame.offset == command.target_offset &&
                   frame.offset + frame.bytes <= command.burst_offset + command.burst_length;
    if (accepted) begin
      model.count_data_frames++;
      command.target_offset += frame.bytes;
      command.acked_bytes = command.target_offset;
      if (frame.lose_ack) begin
        ssp_frame again = frame.copy();
        late.push_back(again);
      end
    end else begin
      model.count_data_dropped++;
    end
  endfunction

  // release the held copies of frames whose ACK was lost
  function automatic void send_late_copies();
    foreach (late[i]) late[i].late_copy = 1;
  endfunction

  function automatic int cycles_since(realtime start, realtime now);
    return $floor((now - start) / core_period + 0.01);
  endfunction

  function automatic bit close_waiting();
    return connection == CONNECTED && done_received && !done_sent && !close_received;
  endfunction

  // the target restarts its close wait at the EOF of every SSP frame; one that may end after the expiry
  // moves only the upper bound
  function automatic void own_frame_end(realtime eof_time);
    own_eof_time = eof_time;
    if (!close_waiting()) return;
    upper_anchor = eof_time;
    if (eof_time < lower_anchor + (done_bound_min - ACK_LATENCY_LIMIT) * core_period) lower_anchor = eof_time;
  endfunction

  function automatic void close_on_line();
    close_sent_on_line = 1;
    own_close_time = $realtime;
    if (target_close_wait && answer_time == 0) answer_time = $realtime;
  endfunction

  // the initiator's own BREAK, which the target must answer
  function automatic void send_own_break(output logic [31:0] data);
    data = primitive_dword(P_BREAK);
    breaks_sent++;
    break_now = 0;
    break_wait = 1;
    break_wait_reported = 0;
    own_break_time = $realtime;
    if (rx_in_frame) target_frames_discarded++;
    rx_in_frame = 0;
    end_by_break();
  endfunction

  // the reply to the target's BREAK; one that comes after the target's window is a new BREAK to it
  function automatic void send_reply(output logic [31:0] data);
    int late = cycles_since(target_break_time, $realtime);
    data = primitive_dword(P_BREAK);
    replies_sent++;
    break_reply_due = 0;
    reply_time = $realtime;
    close_end_time = $realtime;
    if (late > target_break_bound + 1) begin
      break_wait = 1;
      break_wait_reported = 0;
      own_break_time = $realtime;
    end else if (late >= target_break_bound - ACK_LATENCY_LIMIT) begin
      either_break_until = $realtime + (BREAK_ANSWER_LIMIT + 2) * core_period;
    end
  endfunction

  function automatic void break_received(realtime presented);
    int since;
    breaks_received++;
    if (rx_in_frame) target_frames_discarded++;
    rx_in_frame = 0;
    target_sending = 0;

    // the answer to the initiator's BREAK, or the target's own BREAK that crossed it
    if (break_wait) begin
      since = $ceil((presented - own_break_time) / core_period - 0.01);
      if (since < 0) since = 0;
      if (since > break_answer_max) break_answer_max = since;
      if (since > BREAK_ANSWER_LIMIT)
        fail($sformatf("%s: BREAK answered %0d core cycles after the initiator's BREAK", name, since));
      break_wait = 0;
      breaks_answered++;
      break_seen_time = presented;
      close_end_time = presented;
      return;
    end
    if (either_break_until > 0 && presented <= either_break_until) begin
      either_break_until = 0;
      return;
    end

    // the target's own BREAK must end an unanswered CLOSE wait at its bound
    break_now = 0;
    if (!target_close_wait) begin
      fail($sformatf("%s: BREAK from the target with no CLOSE wait and no BREAK of the initiator's to answer (%s)",
                     name, connection.name()));
    end else begin
      since = cycles_since(target_close_time, presented);
      if (answer_time > 0 && answer_time < target_close_time + (wait_bound_min - ACK_LATENCY_LIMIT) * core_period)
        fail($sformatf("%s: BREAK %0d core cycles after the target's CLOSE, which the initiator answered after %0d",
                       name, since, cycles_since(target_close_time, answer_time)));
      else if (since < wait_bound_min - 1 || since > wait_bound_max + BREAK_ANSWER_LIMIT + 1)
        fail($sformatf("%s: BREAK %0d core cycles after the target's CLOSE, close bound %0d", name, since,
                       wait_bound_max));
    end
    target_break_time = presented;
    break_seen_time = presented;
    target_break_bound = model.close_bound();
    reply_time = 0;
    end_by_break();
    case (break_reply)
      REPLY_NOW: begin
        break_reply_due = 1;
        break_reply_at = $realtime;
      end
      REPLY_LATE: begin
        break_reply_due = 1;
        break_reply_at = presented + break_reply_delay * core_period;
      end
      default: ;
    endcase
  endfunction

  // the target's OPEN after its own BREAK must wait for the reply or the bound
  function automatic void check_open_after_break(realtime presented);
    int since;
    if (target_break_time == 0) return;
    since = cycles_since(target_break_time, presented);
    if (since < target_break_bound - 1 && (reply_time == 0 || presented < reply_time))
      fail($sformatf("%s: target OPEN %0d core cycles after its BREAK, before the initiator's reply and the bound %0d",
                     name, since, target_break_bound));
    target_break_time = 0;
  endfunction

  // bounds of the close waits, as the initiator sees them on the line
  always @(posedge core_clk) if (rst_n && lock) close_monitor();

  function automatic void close_monitor();
    int bound = model.close_bound();
    int since;
    if (close_waiting()) begin
      if (bound < done_bound_min) done_bound_min = bound;
      if (bound > done_bound_max) done_bound_max = bound;

      // a frame of the initiator's that the target may still be receiving moves the bound to its EOF
      if (frame_active && !current.address) upper_anchor = $realtime;
      since = cycles_since(upper_anchor, $realtime);
      if (!close_wait_reported && since > done_bound_max + CLOSE_DRAIN_LIMIT + ACK_LATENCY_LIMIT) begin
        fail($sformatf("%s: no CLOSE %0d core cycles after the target's DONE and the last frame, close bound %0d",
                       name, since, done_bound_max));
        close_wait_reported = 1;
      end
    end
    if (target_close_wait) begin
      if (bound < wait_bound_min) wait_bound_min = bound;
      if (bound > wait_bound_max) wait_bound_max = bound;
      since = cycles_since(target_close_time, $realtime);
      if (answer_time == 0 && !close_wait_reported && since > wait_bound_max + BREAK_ANSWER_LIMIT + 2) begin
        fail($sformatf("%s: no BREAK %0d core cycles after the target's CLOSE went unanswered, close bound %0d",
                       name, since, wait_bound_max));
        close_wait_reported = 1;
      end
      if (answer_time > 0 && since > wait_bound_max + BREAK_ANSWER_LIMIT + 4) target_close_wait = 0;
    end
    if (break_wait) begin
      since = cycles_since(own_break_time, $realtime);
      if (!break_wait_reported && since > BREAK_ANSWER_LIMIT + 1) begin
        fail($sformatf("%s: no BREAK answer %0d core cycles after the initiator's BREAK", name, since));
        break_wait_reported = 1;
      end
      if (since > 4000) begin
        break_wait = 0;
        close_end_time = $realtime;
      end
    end
    if (either_break_until > 0 && $realtime > either_break_until) either_break_until = 0;
    if (open_answer_limit > 0 && connection == OPENING && !bad_open_pending && !open_wait_reported) begin
      since = cycles_since(open_line_time, $realtime);
      if (since > open_answer_limit) begin
        fail($sformatf("%s: OPEN unanswered %0d core cycles after its SOAF", name, since));
        open_wait_reported = 1;
      end
    end
  endfunction

  // receive one dword a core cycle
  always @(posedge core_clk) begin
    if (!rst_n) rx_run = 0;
    else if (lock) receive(target_data, target_ctrl);
  end

  // after a link reset the rest of a frame cut by the loss may still arrive, so wait for an address frame
  function automatic void receive(logic [31:0] data, logic [3:0] ctrl);
    realtime presented = $realtime - core_period;
    if (rx_resync) begin
      if (!(ctrl == CTRL_PRIMITIVE && is_primitive(data, ctrl) && data[23:16] == P_SOAF)) return;

      // The target sees a lock drop up to 3 core cycles late, so an OPEN that
      // it starts in that time is cut by the loss and is no resync point.
      if (presented - lock_fall_time < LOSS_SEEN_CYCLES * core_period) return;
      rx_resync = 0;
    end
    if (break_wait && !is_primitive(data, ctrl)) return;
    if (ctrl == CTRL_PRIMITIVE && is_primitive(data, ctrl) && known_code(data[23:16])) begin
      logic [7:0] code = data[23:16];
      if (code >= P_ALIGN0 && code <= P_ALIGN3) begin
        rx_run = 0;
        return;
      end
      rx_run++;
      if (rx_run > ALIGN_INTERVAL && target_identify_seen) align_missing();
      if (code == P_NOTIFY) return;
      if (code == P_BREAK) begin
        break_received(presented);
        return;
      end
      if (break_wait) begin
        if (code == P_ACK || code == P_NAK)
          fail($sformatf("%s: %s after the initiator's BREAK, for the frame that it cut", name,
                         code == P_NAK ? "NAK" : "ACK"));
        return;
      end
      if (rx_in_frame && !(code inside {P_ACK, P_NAK, P_RRDY, P_EOF, P_EOAF, P_SOF, P_SOAF}))
        fail($sformatf("%s: primitive 0x%02h inside a target frame", name, code));

      // ACK, NAK and RRDY only between two data dwords of a frame
      if (rx_in_frame && code inside {P_ACK, P_NAK, P_RRDY}) begin
        if (rx_content.size() == 0)
          fail($sformatf("%s: %s between the SOF and the first data dword of a target frame", name,
                         code == P_ACK ? "ACK" : (code == P_NAK ? "NAK" : "RRDY")));
        rx_inserted = 1;
      end
      if (rx_in_frame && rx_inserted && code inside {P_EOF, P_EOAF})
        fail($sformatf("%s: ACK, NAK or RRDY between the CRC dword and the EOF of a target frame", name));
      case (code)
        P_SOF, P_SOAF: begin
          if (rx_in_frame) fail($sformatf("%s: SOF inside a target frame", name));
          rx_in_frame = 1;
          rx_inserted = 0;
          rx_address = code == P_SOAF;
          rx_bad = 0;
          rx_scrambler = 16'hFFFF;
          rx_content.delete();
          if (!rx_address) begin
            previous_sof_time = rx_sof_time;
            target_sending = 1;
          end
          rx_sof_time = presented;
          if (rx_address && break_target_open && connection == CLOSED && identified()) begin
            break_target_open = 0;
            break_now = 1;
          end

          // open at once when the target starts its own OPEN, so that the two collide
          if (rx_address && collide_next_open && connection == CLOSED && identified()) begin
            collide_next_open = 0;
            open_now = 1;
          end
          if (rx_address && ready_pending) begin
            int cycles = $ceil((presented - lock_rise_time) / clk_period - 0.01);
            ready_pending = 0;
            if (cycles > ready_cycles_max) ready_cycles_max = cycles;
            if (cycles > READY_LIMIT_RX_CYCLES)
              fail($sformatf("%s: IDENTIFY SOAF %0d rx cycles after lock rose", name, cycles));
          end
        end
        P_EOF, P_EOAF: begin
          if (!rx_in_frame) fail($sformatf("%s: EOF outside a target frame", name));
          else if ((code == P_EOAF) != rx_address)
            fail($sformatf("%s: frame closed by the wrong primitive", name));
          else begin
            rx_eof_time = presented;
            if (!rx_address) target_activity_time = presented;
            frame_received(presented);
          end
          rx_in_frame = 0;
          target_sending = 0;
        end
        P_ACK, P_NAK: frame_answered(code == P_NAK, presented);
        P_RRDY: begin
          if (close_received) fail($sformatf("%s: RRDY after the target's CLOSE", name));
          else if (connection != CONNECTED) fail($sformatf("%s: RRDY outside a connection (%s)", name, connection.name()));
          else credit++;
          if (credit > CREDIT_MAX) fail($sformatf("%s: %0d credits outstanding from the target", name, credit));
        end
        P_OPEN_ACCEPT: begin
          open_answer_time = presented;
          if (bad_open_pending) fail($sformatf("%s: OPEN with a bad CRC was accepted", name));
          if (connection != OPENING) fail($sformatf("%s: OPEN_ACCEPT with no OPEN pending", name));
          else open_connection();
        end
        P_OPEN_REJECT: begin
          open_answer_time = presented;
          if (bad_open_pending) fail($sformatf("%s: OPEN with a bad CRC was answered", name));
          if (connection != OPENING) fail($sformatf("%s: OPEN_REJECT with no OPEN pending", name));
          else begin
            open_rejects++;
            connection = CLOSED;
            open_backoff = open_retry_cycles;
            if (!open_wrong_address && identified() && !reject_reported) begin
              fail($sformatf("%s: OPEN_REJECT on an identified lane", name));
              reject_reported = 1;
            end
            open_wrong_address = 0;
          end
        end
        P_DONE: begin
          int quiet = $floor((presented - target_activity_time) / core_period + 0.01);
          if (connection != CONNECTED) fail($sformatf("%s: DONE outside a connection", name));
          else if (quiet + 1 < model.done_timeout)
            fail($sformatf("%s: DONE %0d core cycles after the target's last frame, DONE_TIMEOUT is %0d", name,
                           quiet, model.done_timeout));
          done_received = 1;
          target_done = 1;
          target_done_time = presented;
          lower_anchor = presented > own_eof_time ? presented : own_eof_time;
          upper_anchor = lower_anchor;
          done_bound_min = model.close_bound();
          done_bound_max = done_bound_min;
          close_wait_reported = 0;
        end
        P_CLOSE: close_received_now(presented);
        default: ;
      endcase
      return;
    end
    rx_run++;
    if (rx_run > ALIGN_INTERVAL && target_identify_seen) align_missing();
    if (ctrl != CTRL_DATA) begin
      fail($sformatf("%s: invalid dword %08h ctrl %b from the target", name, data, ctrl));
      rx_bad = 1;
      return;
    end
    if (!rx_in_frame) begin
      if (data != 32'h0) fail($sformatf("%s: data dword %08h outside a frame", name, data));
      return;
    end
    rx_content.push_back(data ^ scramble_mask(rx_scrambler));
    rx_inserted = 0;
    rx_scrambler = scramble_next(rx_scrambler);
    if (!rx_address && break_target_dword > 0 && rx_content.size() == break_target_dword) begin
      break_target_dword = -1;
      break_now = 1;
    end
    if (rx_content.size() > 300) begin
      fail($sformatf("%s: target frame longer than 300 dwords", name));
      rx_in_frame = 0;
    end
  endfunction

  // the target's CLOSE: after both DONEs, or on its own once the wait after its DONE has expired
  function automatic void close_received_now(realtime presented);
    int since;
    target_close_time = presented;
    if (connection != CONNECTED) begin
      fail($sformatf("%s: CLOSE outside a connection (%s)", name, connection.name()));
      return;
    end
    if (!done_received) fail($sformatf("%s: CLOSE before the target's DONE", name));
    else if (!done_sent) begin
      closes_by_target++;
      since = cycles_since(lower_anchor, presented);
      if (since < done_bound_min - 1)
        fail($sformatf("%s: CLOSE %0d core cycles after the target's DONE and the last frame, close bound %0d", name,
                       since, done_bound_min));
      since = cycles_since(upper_anchor, presented);
      if (since > done_bound_max + CLOSE_DRAIN_LIMIT + ACK_LATENCY_LIMIT && !close_wait_reported)
        fail($sformatf("%s: CLOSE %0d core cycles after the target's DONE and the last frame, close bound %0d", name,
                       since, done_bound_max));
    end else begin
      closes_normal++;
    end
    close_received = 1;

    // the target answers nothing after its CLOSE
    requeue_unanswered();
    target_close_wait = !close_sent_on_line;
    answer_time = 0;
    wait_bound_min = model.close_bound();
    wait_bound_max = wait_bound_min;
    close_wait_reported = 0;
    if (close_sent) begin
      close_connection();
      return;
    end
    case (close_answer)
      CLOSE_ANSWER, CLOSE_DROP: begin
        if (close_answer == CLOSE_DROP) drop_next_close = 1;
        control.push_back(P_CLOSE);
        close_sent = 1;
        close_connection();
      end
      default: ;
    endcase
  endfunction

  function automatic void align_missing();
    fail($sformatf("%s: more than %0d dwords from the target without ALIGN", name, ALIGN_INTERVAL));
    rx_run = 0;
  endfunction

  function automatic void open_connection();
    target_activity_time = $realtime - core_period;
    connection = CONNECTED;
    connections++;
    close_sent_on_line = 0;
    target_close_wait = 0;
    target_break_time = 0;
    done_sent = 0;
    done_received = 0;
    close_sent = 0;
    close_received = 0;
    credit = 0;
    granted = 0;
    target_done = 0;
    grant_credit();
  endfunction

  function automatic void grant_credit();
    while (connection == CONNECTED && granted < credit_window) begin
      urgent.push_back(P_RRDY);
      granted++;
    end
  endfunction

  // a whole frame from the target
  function automatic void frame_received(realtime presented);
    logic [31:0] crc_dword;
    bit good;
    frames_received++;
    if (rx_content.size() < 2) begin
      fail($sformatf("%s: target frame with %0d dwords", name, rx_content.size()));
      return;
    end
    crc_dword = rx_content.pop_back();
    good = !rx_bad && crc_dword == frame_crc(rx_content);
    if (!good) fail($sformatf("%s: target frame with a bad CRC or dword", name));
    if (rx_address) address_received();
    else ssp_received(good);
  endfunction

  function automatic void address_received();
    logic [63:0] source;
    if (rx_content.size() != 7) begin
      fail($sformatf("%s: address frame of %0d dwords", name, rx_content.size()));
      return;
    end
    source = {rx_content[3], rx_content[4]};
    if (source != model.port_addr[LANE])
      fail($sformatf("%s: address frame source %016h, port address %016h", name, source,
                     model.port_addr[LANE]));
    if (rx_content[5] != 0 || rx_content[6] != 0 || rx_content[0][23:0] != 0)
      fail($sformatf("%s: address frame reserved dwords not zero", name));
    case (rx_content[0][31:24])
      AF_IDENTIFY: begin
        if (rx_content[1] != 0 || rx_content[2] != 0)
          fail($sformatf("%s: IDENTIFY dwords 1 and 2 not zero", name));
        rx_run = 0;
        if (target_identify_seen) fail($sformatf("%s: IDENTIFY again with no reset or loss", name));
        target_identify_seen = 1;
        queue_identify();
      end
      AF_OPEN: begin
        if ({rx_content[1], rx_content[2]} != SAS_ADDRESS)
          fail($sformatf("%s: target OPEN to %016h", name, {rx_content[1], rx_content[2]}));
        case (connection)
          CLOSED: begin
            check_open_after_break(rx_sof_time);
            target_open_time = rx_sof_time;
            if (break_reply_due) return;
            if (reject_time > 0) begin
              int cycles = $floor((rx_sof_time - reject_time) / core_period + 0.01);
              open_retries_seen++;
              if (cycles < open_retry_min) open_retry_min = cycles;
              reject_time = 0;
            end
            if (reject_next_open) begin
              reject_next_open = 0;
              control.push_back(P_OPEN_REJECT);
              reject_time = $realtime + 4 * clk_period;
            end else begin
              urgent.push_back(P_OPEN_ACCEPT);
              open_connection();
            end
          end
          OPENING: begin
            collision_seen = 1;
            collisions++;
          end
          default: fail($sformatf("%s: target OPEN inside a connection", name));
        endcase
      end
      default: fail($sformatf("%s: address frame type 0x%02h", name, rx_content[0][31:24]));
    endcase
  endfunction

  function automatic void ssp_received(bit good);
    logic [7:0] kind = rx_content[0][31:24];
    logic [15:0] tag = rx_content[4][31:16];
    ssp_command command;
    bit nak = 0;
    if (connection != CONNECTED) fail($sformatf("%s: target frame outside a connection", name));
    if (done_received) fail($sformatf("%s: target frame after its DONE", name));
    if (granted <= 0) fail($sformatf("%s: target frame with no credit granted", name));
    else granted--;
    if (rx_content.size() < 6) begin
      fail($sformatf("%s: target frame of %0d dwords", name, rx_content.size()));
      return;
    end
    if (rx_content[0][23:0] != own_hashed() || rx_content[1] != {8'h00, port_hashed()} ||
        rx_content[3] != 0 || rx_content[2][31:16] != 0 || rx_content[2][7:2] != 0)
      fail($sformatf("%s: target frame header %08h %08h %08h %08h", name, rx_content[0], rx_content[1],
                     rx_content[2], rx_content[3]));
    command = find_tag(tag);
    if (dead_tag.exists(tag) && dead_tag[tag])
      fail($sformatf("%s: %s with TAG 0x%04h of a command lost with its lane", name,
                     kind == FT_XFER_RDY ? "XFER_RDY" : "RESPONSE", tag));
    if (kind == FT_RESPONSE && good) begin
      if (response_frames.exists(tag)) response_frames[tag]++;
      else response_frames[tag] = 1;
    end
    case (kind)
      FT_XFER_RDY: begin
        xfer_rdys++;
        model.count_xfer_rdys++;
        if (rx_content.size() != 9 || rx_content[8] != 0)
          fail($sformatf("%s: XFER_RDY of %0d dwords", name, rx_content.size()));
        if (command != null && command.xfer_rdys == 0 && command.first_xfer_rdy_time == 0)
          command.first_xfer_rdy_time = rx_sof_time;
        if (command == null) fail($sformatf("%s: XFER_RDY for unknown tag 0x%04h", name, tag));
        else if (nak_next_xfer_rdy) begin
          nak_next_xfer_rdy = 0;
          nak = 1;
          model.count_naks_received++;
          command.retransmit_expected = 1;
          command.burst_valid = 0;
          command.burst_offset = rx_content[6];
          command.burst_length = rx_content[7];
          command.transfer_tag = rx_content[4][15:0];
        end else begin
          int offset = rx_content[6];
          int length = rx_content[7];
          bit again = command.retransmit_expected;
          if (again) ack_timeout_elapsed("XFER_RDY");
          else command.next_xfer_rdy_time = rx_sof_time;
          model.check_xfer_rdy(command, offset, length, rx_content[4][15:0]);
          command.xfer_rdys++;
          command.burst_valid = 1;
          command.send_offset = offset;
          if (!again) command.target_offset = offset;
          turnaround(command);
          if (lose_next_xfer_rdy_ack) begin
            lose_next_xfer_rdy_ack = 0;
            command.retransmit_expected = 1;
            model.count_ack_timeouts++;
            withheld_eof_time = rx_eof_time;
            grant_credit();
            return;
          end
        end
      end
      FT_RESPONSE: begin
        response_received(command, tag, nak);
      end
      default: fail($sformatf("%s: target frame type 0x%02h", name, kind));
    endcase
    if (skip_ack) skip_ack = 0;
    else urgent.push_back((nak || !good) ? P_NAK : P_ACK);
    grant_credit();
  endfunction

  function automatic realtime presented_time();
    return $realtime - core_period;
  endfunction

  // a frame whose ACK was withheld comes again no sooner than ACK_TIMEOUT after its EOF
  function automatic void ack_timeout_elapsed(string kind);
    int cycles;
    if (withheld_eof_time == 0) return;
    cycles = $floor((rx_sof_time - withheld_eof_time) / core_period + 0.01);
    withheld_eof_time = 0;
    if (cycles < model.ack_timeout)
      fail($sformatf("%s: %s sent again %0d core cycles after its EOF, ACK_TIMEOUT is %0d", name, kind, cycles,
                     model.ack_timeout));
  endfunction

  function automatic void turnaround(ssp_command command);
    int cycles;
    if (!measure_turnaround || command.xfer_rdys != 1 || !command.turnaround_valid) return;
    if (previous_sof_time > command.eof_time || command.eof_connection != connections) return;
    turnaround_samples++;
    cycles = $ceil((rx_sof_time - command.eof_time) / core_period - 0.01);
    if (cycles > turnaround_max) turnaround_max = cycles;
    if (cycles > TURNAROUND_LIMIT)
      fail($sformatf("%s: XFER_RDY SOF %0d core cycles after the COMMAND EOF, limit %0d (serial %0d)", name, cycles,
                     TURNAROUND_LIMIT, command.serial));
  endfunction

  function automatic void response_received(ssp_command command, logic [15:0] tag, output bit nak);
    int fill = rx_content[2][1:0];
    bit retransmit = rx_content[2][9];
    int bytes = 4 * (rx_content.size() - 6) - fill;
    logic [7:0] iu[$];
    nak = 0;
    for (int i = 6; i < rx_content.size(); i++)
      for (int k = 3; k >= 0; k--) iu.push_back(rx_content[i][8*k +: 8]);
    if (command == null) begin
      if (retransmit) begin
        retransmitted_responses++;
        ack_timeout_elapsed("RESPONSE");
        return;
      end
      fail($sformatf("%s: RESPONSE for tag 0x%04h with no command", name, tag));
      return;
    end
    if (nak_next_response) begin
      nak_next_response = 0;
      nak = 1;
      model.count_naks_received++;
      command.response_retransmit_expected = 1;
      return;
    end
    if (retransmit) retransmitted_responses++;
    if (retransmit != command.response_retransmit_expected && !command.response_retransmit_either)
      fail($sformatf("%s: RESPONSE RETRANSMIT flag %0d (serial %0d)", name, retransmit, command.serial));
    if (bytes >= 12 && iu[11] == STATUS_TASK_SET_FULL) begin
      if (bytes != 24) fail($sformatf("%s: TASK SET FULL of %0d bytes", name, bytes));
      foreach (iu[i]) if (i < 24 && i != 11 && iu[i] != 0)
        fail($sformatf("%s: TASK SET FULL byte %0d is %02h", name, i, iu[i]));
      if (command.command_records != 0)
        fail($sformatf("%s: TASK SET FULL for serial %0d, whose COMMAND reached the backend", name,
                       command.serial));
      if (model.tags_possibly_held(command) < TAGS)
        fail($sformatf("%s: TASK SET FULL with at most %0d tags in use (serial %0d)", name,
                       model.tags_possibly_held(command), command.serial));
      task_set_full++;
      model.count_task_set_full++;
      command.state = CMD_TASK_SET_FULL;
      command.retries++;
      retire(command, 1);
      return;
    end
    if (!command.response_planned) begin
      fail($sformatf("%s: RESPONSE for serial %0d before the backend sent one", name, command.serial));
      return;
    end
    if (command.has_data() && command.acked_bytes != command.length)
      fail($sformatf("%s: RESPONSE for serial %0d after %0d of %0d bytes", name, command.serial,
                     command.acked_bytes, command.length));
    begin
      int expected = command.response_length > RESPONSE_MAX_BYTES ? RESPONSE_MAX_BYTES : command.response_length;
      if (bytes != expected)
        fail($sformatf("%s: RESPONSE of %0d bytes, backend sent %0d (serial %0d)", name, bytes,
                       command.response_length, command.serial));
      for (int i = 0; i < bytes && i < expected; i++) begin
        if (iu[i] != response_byte(command.serial, i)) begin
          fail($sformatf("%s: RESPONSE byte %0d is %02h, expected %02h (serial %0d)", name, i, iu[i],
                         response_byte(command.serial, i), command.serial));
          break;
        end
      end
    end
    responses++;
    if (lose_response_acks > 0) begin
      lose_response_acks--;
      skip_ack = 1;
      model.count_ack_timeouts++;
      if (withheld_eof_time == 0) withheld_eof_time = rx_eof_time;
    end
    command.state = CMD_DONE;
    command.done_time = $realtime;
    command.response_ack_sent = 1;
    retire(command);
  endfunction

  // retry commands answered with TASK SET FULL
  function automatic int requeue_task_set_full();
    int count = 0;
    foreach (model.commands[serial]) begin
      ssp_command command = model.commands[serial];
      if (command.lane == LANE && command.state == CMD_TASK_SET_FULL) begin
        command.state = CMD_QUEUED;
        command.response_retransmit_expected = 0;
        queued.push_back(command);
        count++;
      end
    end
    return count;
  endfunction

endmodule
