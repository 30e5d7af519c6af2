// Emulation backend model

module ssp_backend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] req_data,
  input  logic        req_last,
  input  logic        req_valid,
  output logic        req_ready,
  output logic [63:0] rsp_data,
  output logic        rsp_last,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        idle
);

  import ssp_ref_model::*;

  class backend_record;
    logic [63:0] beats[$];
    ssp_command command;
    bit abort_done;
    realtime ready_time;
  endclass

  // options set by the tests
  int stall_percent = 0;
  int response_gap_percent = 0;
  int response_delay_max = 40;
  int response_length_min = 24;
  int response_length_max = 128;
  int long_response_percent = 0;
  bit hold_responses = 0;
  int keep_response_percent = 50;
  int idle_hold_ns = 320;
  bit idle_stop_clock = 0;
  bit idle_stop_at_once = 0;
  int idle_stop_ns = 200;
  int idle_run_cycles = 8;

  // idle triggers
  int idle_at_request_beat = -1;
  bit idle_at_request_stalled = 0;
  int idle_at_response_beat = -1;
  bit idle_at_response_last = 0;
  bit idle_at_abort_done = 0;
  realtime idle_trigger_time = 0;
  realtime clock_run_time = 0;
  bit release_pending = 0;
  bit watch_lane_valid = 0;
  bit watch_lane = 0;
  int watch_beat = -1;
  event response_beat_event;
  int idle_after_request_last = -1;
  logic [3:0] idle_after_kind = 4'd0;
  bit idle_now = 0;

  // state
  logic [63:0] request[$];
  backend_record responses[$];
  backend_record sending;
  bit sending_valid = 0;
  int sending_beat = 0;
  bit clock_run = 1;
  logic [63:0] held_data;
  bit held_valid = 0;
  int countdown = -1;
  int reset_edges = 0;

  // counts
  longint unsigned cycles = 0;
  longint unsigned data_beats = 0;
  int records = 0;
  int partial_drops = 0;
  int cut_responses = 0;
  int response_records = 0;
  int abort_done_records = 0;
  int idles = 0;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_last = 0;
    rsp_data = 64'h0;
    idle = 0;
  end

  function automatic void flush();
    request.delete();
    responses.delete();
    sending_valid = 0;
    sending_beat = 0;
    held_valid = 0;
  endfunction

  function automatic void raise_idle();
    if (!idle) begin
      idle <= 1;
      idles++;
    end
  endfunction

  // a chip reset clears the backend as well
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush();
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_last <= 0;
      if (reset_edges < 3) reset_edges++;
      else begin
        if (req_valid !== 1'b0) fail("be_req_valid not low while rst_n is low");
        if (rsp_ready !== 1'b0) fail("be_rsp_ready not low while rst_n is low");
      end
    end else begin
      reset_edges = 0;
      cycles++;
      if (countdown == 0) raise_idle();
      if (countdown >= 0) countdown--;
      if (idle) begin
        if (req_valid !== 1'b0) fail("be_req_valid not low while be_idle is high");
        if (rsp_ready !== 1'b0) fail("be_rsp_ready not low while be_idle is high");
        if (request.size() > 0) partial_drops++;
        request.delete();
        if (sending_valid) begin
          if (sending_beat > 0 && sending.command != null && sending.command.response_length > RESPONSE_MAX_BYTES)
            model.counters_exact = 0;
          sending_beat = 0;
          responses.push_front(sending);
          sending_valid = 0;
        end
        held_valid = 0;
        req_ready <= 0;
        rsp_valid <= 0;
        if (release_pending) begin
          release_pending = 0;
          idle <= 0;
          req_ready <= $urandom_range(99) >= stall_percent;
          present_response();
        end
      end else begin
        request_edge();
        response_edge();
      end
      if (idle_now) begin
        idle_now = 0;
        raise_idle();
      end
    end
  end

  // request side
  function automatic void request_edge();
    if (held_valid && req_valid !== 1'b1) fail("be_req_valid fell before the transfer");
    if (held_valid && req_valid && req_data !== held_data) fail("be_req_data changed before the transfer");
    if (req_valid && req_ready) begin
      request.push_back(req_data);
      held_valid = 0;
      if (request.size() > 129) begin
        fail($sformatf("request record of more than 129 beats, header %016h", request[0]));
        request.delete();
      end
      if (idle_at_request_beat == request.size() - 1 && !idle_at_request_stalled) begin
        idle_at_request_beat = -1;
        raise_idle();
      end
      if (req_last) begin
        logic [3:0] kind = request[0][63:60];
        request_record();
        request.delete();
        if (idle_after_kind == 4'd0 || kind == idle_after_kind) begin
          if (idle_after_request_last == 0) raise_idle();
          else if (idle_after_request_last > 0) countdown = idle_after_request_last - 1;
          idle_after_request_last = -1;
        end
      end
    end else if (req_valid) begin
      held_valid = 1;
      held_data = req_data;
      if (idle_at_request_beat == request.size() && idle_at_request_stalled) begin
        idle_at_request_beat = -1;
        raise_idle();
      end
    end else begin
      held_valid = 0;
    end
    req_ready <= $urandom_range(99) >= stall_percent;
  endfunction

  // one whole request record
  function automatic void request_record();
    logic [63:0] header = request[0];
    logic [3:0] kind = header[63:60];
    bit lane = header[59];
    int index = header[57:52];
    int length = header[47:32];
    logic [31:0] offset = header[31:0];
    logic [63:0] payload[$];
    records++;
    for (int i = 1; i < request.size(); i++) payload.push_back(request[i]);
    if (header[58] !== 1'b0 || header[51:48] !== 4'h0)
      fail($sformatf("request header %016h has reserved bits set", header));
    case (kind)
      REC_COMMAND: begin
        if (payload.size() != 4) begin
          fail($sformatf("COMMAND record of %0d payload beats", payload.size()));
          return;
        end
        model.backend_command(lane, index, length, offset, payload);
        if (model.by_index[index] != null && model.by_index[index].command_records == 1 &&
            !model.by_index[index].has_data())
          plan_response(model.by_index[index]);
      end
      REC_DATA: begin
        if (payload.size() != length / 8 || length % 8 != 0) begin
          fail($sformatf("DATA record length %0d with %0d payload beats", length, payload.size()));
          return;
        end
        data_beats += payload.size();
        model.data_beats += payload.size();
        model.backend_data(lane, index, length, offset, payload);
        if (model.by_index[index] != null && model.by_index[index].data_next == model.by_index[index].length &&
            !model.by_index[index].response_planned)
          plan_response(model.by_index[index]);
      end
      REC_ABORT: begin
        if (payload.size() != 0 || length != 0 || offset != 0)
          fail($sformatf("ABORT record %016h with %0d payload beats", header, payload.size()));
        model.backend_abort(lane, index);
        abort(model.by_index[index], lane, index);
      end
      default: fail($sformatf("request record of type %0d", kind));
    endcase
  endfunction

  // RESPONSE record for a command
  function automatic void plan_response(ssp_command command);
    backend_record record = new();
    int length = $urandom_range(response_length_max, response_length_min);
    int beats;
    if (long_response_percent > 0 && $urandom_range(99) < long_response_percent)
      length = $urandom_range(240, 129);
    if (command.response_planned) return;
    command.response_planned = 1;
    command.response_length = length;
    record.command = command;
    record.abort_done = 0;
    record.ready_time = $realtime + 10.0 * $urandom_range(response_delay_max);
    record.beats.push_back(record_header(REC_RESPONSE, command.lane, 6'(command.index), 16'(length), 32'h0));
    beats = (length + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] word = 64'h0;
      for (int k = 0; k < 8; k++)
        if (8 * beat + k < length) word[63 - 8*k -: 8] = response_byte(command.serial, 8 * beat + k);
      record.beats.push_back(word);
    end
    responses.push_back(record);
  endfunction

  function automatic void abort(ssp_command command, bit lane, int index);
    backend_record record = new();
    if (command == null) return;
    for (int i = responses.size() - 1; i >= 0; i--) begin
      if (responses[i].command == command && !responses[i].abort_done &&
          $urandom_range(99) >= keep_response_percent) begin
        responses.delete(i);
        command.response_planned = 0;
      end
    end
    record.command = command;
    record.abort_done = 1;
    record.ready_time = $realtime + 10.0 * $urandom_range(response_delay_max);
    record.beats.push_back(record_header(REC_ABORT_DONE, lane, 6'(index), 16'h0, 32'h0));
    responses.push_back(record);
  endfunction

  // response side
  function automatic void response_edge();
    if (rsp_valid && rsp_ready && sending_valid) begin
      if (idle_at_response_beat == sending_beat ||
          (idle_at_response_last && sending_beat == sending.beats.size() - 1 && !sending.abort_done) ||
          (idle_at_abort_done && sending.abort_done)) begin
        idle_at_response_beat = -1;
        idle_at_response_last = 0;
        idle_at_abort_done = 0;
        idle_trigger_time = $realtime;
        raise_idle();
      end
      if (watch_lane_valid && !sending.abort_done && sending.command.lane == watch_lane &&
          sending_beat == watch_beat) begin
        watch_lane_valid = 0;
        -> response_beat_event;
      end
      sending_beat++;
      if (sending_beat == sending.beats.size()) begin
        response_done(sending);
        sending_valid = 0;
      end
    end
    present_response();
  endfunction

  function automatic void present_response();
    if (!sending_valid && responses.size() > 0 && !hold_responses &&
        responses[0].ready_time <= $realtime) begin
      sending = responses.pop_front();
      sending_valid = 1;
      sending_beat = 0;
    end
    if (sending_valid && (rsp_valid || $urandom_range(99) >= response_gap_percent)) begin
      rsp_valid <= 1;
      rsp_data <= sending.beats[sending_beat];
      rsp_last <= sending_beat == sending.beats.size() - 1;
    end else begin
      rsp_valid <= 0;
      rsp_last <= 0;
    end
  endfunction

  function automatic void response_done(backend_record record);
    ssp_command command = record.command;
    if (record.abort_done) begin
      abort_done_records++;
      command.abort_done_sent = 1;
      command.abort_done_time = $realtime;
      if (model.by_index[command.index] == command) model.backend_index_free(command.index);
    end else begin
      response_records++;
      command.response_sent = 1;
      command.response_sent_time = $realtime;
      if (command.response_length > RESPONSE_MAX_BYTES) begin
        cut_responses++;
        model.count_responses_cut++;
      end
      if (command.abort_records == 0 && model.by_index[command.index] == command)
        model.backend_index_free(command.index);
    end
  endfunction

  // hold idle, stop the clock if asked, then run it before the release
  // A stop at once comes in the edge that raised idle, so the clock's next
  // falling edge is its last one until the restart.
  always @(posedge idle) begin
    if (!idle_stop_at_once) #(idle_hold_ns * 1.0);
    if (idle_stop_clock || idle_stop_at_once) begin
      clock_run = 0;
      #(idle_stop_ns * 1.0);
      clock_run = 1;
      clock_run_time = $realtime;
    end
    repeat (idle_run_cycles + $urandom_range(3)) @(posedge clk);
    release_pending = 1;
  end

  // the number of responses not yet sent
  function automatic int pending();
    return responses.size() + (sending_valid ? 1 : 0);
  endfunction

endmodule
