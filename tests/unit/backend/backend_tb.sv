// Backend side unit testbench

`timescale 1ns / 1ps

module backend_tb;
  import ssp_pkg::*;

  localparam int RECORDS = 80;
  localparam int RESPONSES = 40;
  localparam real CORE_HALF = 3.333;
  localparam real TGT_HALF = 5.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tgt_clk = 1'b0;
  logic tgt_running = 1'b1;
  logic rst_n = 1'b0;
  logic be_idle = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;

  always begin
    #(TGT_HALF);
    if (tgt_running || tgt_clk) begin
      tgt_clk = ~tgt_clk;
    end
  end

  logic core_rst_n;
  logic tgt_rst_n;
  logic tgt_ptr_rst_n;
  logic backend_idle;
  logic unused_rx_a_rst_n;
  logic unused_rx_b_rst_n;
  logic unused_hclk_rst_n;
  logic unused_lane_a_down;
  logic unused_lane_b_down;

  ssp_resets u_resets (
    .rx_a_clk(core_clk),
    .rx_b_clk(core_clk),
    .core_clk(core_clk),
    .tgt_clk(tgt_clk),
    .hclk(core_clk),
    .rst_n(rst_n),
    .hresetn(rst_n),
    .phy_a_lock(1'b1),
    .phy_b_lock(1'b1),
    .be_idle(be_idle),
    .cfg_lane_enable(2'b11),
    .test_mode(1'b0),
    .core_rst_n(core_rst_n),
    .rx_a_rst_n(unused_rx_a_rst_n),
    .rx_b_rst_n(unused_rx_b_rst_n),
    .tgt_rst_n(tgt_rst_n),
    .tgt_ptr_rst_n(tgt_ptr_rst_n),
    .hclk_rst_n(unused_hclk_rst_n),
    .lane_a_down(unused_lane_a_down),
    .lane_b_down(unused_lane_b_down),
    .backend_idle(backend_idle)
  );

  // data buffer
  logic        fill_valid = 1'b0;
  logic        fill_ready;
  logic [10:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  logic        rsp_wr_valid;
  logic        rsp_wr_ready;
  logic [10:0] rsp_wr_addr;
  logic [63:0] rsp_wr_data;
  logic [1:0]  rsp_wr_mask;
  logic        data_rd_valid;
  logic        data_rd_ready;
  logic [10:0] data_rd_addr;
  logic        data_rd_data_valid;
  logic [63:0] data_rd_data;
  logic        slot_rd_valid = 1'b0;
  logic        slot_rd_ready;
  logic [10:0] slot_rd_addr = '0;
  logic        slot_rd_data_valid;
  logic [63:0] slot_rd_data;
  logic        lane_b_valid = 1'b0;
  logic        lane_b_ready;
  logic [10:0] lane_b_addr = '0;
  logic [63:0] lane_b_data = '0;

  ssp_data_buffer u_buffer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .lane_a_wr_valid(fill_valid),
    .lane_a_wr_ready(fill_ready),
    .lane_a_wr_addr(fill_addr),
    .lane_a_wr_data(fill_data),
    .lane_a_wr_mask(2'b11),
    .lane_b_wr_valid(lane_b_valid),
    .lane_b_wr_ready(lane_b_ready),
    .lane_b_wr_addr(lane_b_addr),
    .lane_b_wr_data(lane_b_data),
    .lane_b_wr_mask(2'b11),
    .rsp_wr_valid(rsp_wr_valid),
    .rsp_wr_ready(rsp_wr_ready),
    .rsp_wr_addr(rsp_wr_addr),
    .rsp_wr_data(rsp_wr_data),
    .rsp_wr_mask(rsp_wr_mask),
    .data_rd_valid(data_rd_valid),
    .data_rd_ready(data_rd_ready),
    .data_rd_addr(data_rd_addr),
    .data_rd_data_valid(data_rd_data_valid),
    .data_rd_data(data_rd_data),
    .rsp_rd_valid(slot_rd_valid),
    .rsp_rd_ready(slot_rd_ready),
    .rsp_rd_addr(slot_rd_addr),
    .rsp_rd_data_valid(slot_rd_data_valid),
    .rsp_rd_data(slot_rd_data)
  );

  // target port
  logic        cmd_rec_valid = 1'b0;
  logic        cmd_rec_ready;
  logic [5:0]  cmd_rec_tag = '0;
  logic        cmd_rec_lane = 1'b0;
  logic [31:0] cmd_rec_length = '0;
  logic        data_rec_valid = 1'b0;
  logic        data_rec_ready;
  logic [5:0]  data_rec_tag = '0;
  logic        data_rec_lane = 1'b0;
  logic [3:0]  data_rec_page = '0;
  logic [31:0] data_rec_offset = '0;
  logic [10:0] data_rec_bytes = '0;
  logic        abort_rec_valid = 1'b0;
  logic        abort_rec_ready;
  logic [5:0]  abort_rec_tag = '0;
  logic        abort_rec_lane = 1'b0;
  logic        rec_done_valid;
  logic [3:0]  rec_done_type;
  logic [5:0]  rec_done_tag;
  logic [3:0]  rec_done_page;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [5:0]  rsp_tag;
  logic [3:0]  rsp_slot;
  logic [7:0]  rsp_bytes;
  logic        abort_done_valid;
  logic        abort_done_ready = 1'b0;
  logic [5:0]  abort_done_tag;
  logic        rsp_slot_free_valid = 1'b0;
  logic [3:0]  rsp_slot_free = '0;
  logic        fifo_req_valid;
  logic [63:0] fifo_req_data;
  logic        fifo_req_last;
  logic        fifo_req_rewind;
  logic [4:0]  fifo_req_free;
  logic        fifo_rsp_valid;
  logic [63:0] fifo_rsp_data;
  logic        fifo_rsp_last;
  logic        fifo_rsp_first;
  logic        fifo_rsp_pop;
  logic [3:0]  accepted_records;
  logic        ev_response_cut;
  logic        ev_record_resent;

  ssp_target_port u_port (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .backend_idle(backend_idle),
    .cmd_rec_valid(cmd_rec_valid),
    .cmd_rec_ready(cmd_rec_ready),
    .cmd_rec_tag(cmd_rec_tag),
    .cmd_rec_lane(cmd_rec_lane),
    .cmd_rec_length(cmd_rec_length),
    .data_rec_valid(data_rec_valid),
    .data_rec_ready(data_rec_ready),
    .data_rec_tag(data_rec_tag),
    .data_rec_lane(data_rec_lane),
    .data_rec_page(data_rec_page),
    .data_rec_offset(data_rec_offset),
    .data_rec_bytes(data_rec_bytes),
    .abort_rec_valid(abort_rec_valid),
    .abort_rec_ready(abort_rec_ready),
    .abort_rec_tag(abort_rec_tag),
    .abort_rec_lane(abort_rec_lane),
    .rec_done_valid(rec_done_valid),
    .rec_done_type(rec_done_type),
    .rec_done_tag(rec_done_tag),
    .rec_done_page(rec_done_page),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_slot(rsp_slot),
    .rsp_bytes(rsp_bytes),
    .abort_done_valid(abort_done_valid),
    .abort_done_ready(abort_done_ready),
    .abort_done_tag(abort_done_tag),
    .rsp_slot_free_valid(rsp_slot_free_valid),
    .rsp_slot_free(rsp_slot_free),
    .rd_valid(data_rd_valid),
    .rd_ready(data_rd_ready),
    .rd_addr(data_rd_addr),
    .rd_data_valid(data_rd_data_valid),
    .rd_data(data_rd_data),
    .wr_valid(rsp_wr_valid),
    .wr_ready(rsp_wr_ready),
    .wr_addr(rsp_wr_addr),
    .wr_data(rsp_wr_data),
    .wr_mask(rsp_wr_mask),
    .fifo_req_valid(fifo_req_valid),
    .fifo_req_data(fifo_req_data),
    .fifo_req_last(fifo_req_last),
    .fifo_req_rewind(fifo_req_rewind),
    .fifo_req_free(fifo_req_free),
    .fifo_rsp_valid(fifo_rsp_valid),
    .fifo_rsp_data(fifo_rsp_data),
    .fifo_rsp_last(fifo_rsp_last),
    .fifo_rsp_first(fifo_rsp_first),
    .fifo_rsp_pop(fifo_rsp_pop),
    .accepted_records(accepted_records),
    .ev_response_cut(ev_response_cut),
    .ev_record_resent(ev_record_resent)
  );

  // Idle reset of the backend port. In the late_clear run its assertion
  // reaches the port 0.1 ns after the first tgt edge at which be_idle is
  // high, as a clear path from be_idle that ends after that edge would.
  // The timing of that path must rule this out, and the port must not act
  // on that edge in any case.
  bit   late_clear = 1'b0;
  logic port_tgt_rst_n = 1'b0;

  always @(tgt_rst_n or rst_n) begin
    if (tgt_rst_n || !late_clear || !rst_n) begin
      port_tgt_rst_n = tgt_rst_n;
    end
  end

  always @(posedge tgt_clk) begin
    if (late_clear && port_tgt_rst_n && !tgt_rst_n) begin
      #0.1;
      port_tgt_rst_n = 1'b0;
    end
  end

  // backend port
  logic [63:0] be_req_data;
  logic        be_req_last;
  logic        be_req_valid;
  logic        be_req_ready = 1'b0;
  logic [63:0] be_rsp_data = '0;
  logic        be_rsp_last = 1'b0;
  logic        be_rsp_valid = 1'b0;
  logic        be_rsp_ready;

  ssp_backend_port u_backend (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tgt_clk(tgt_clk),
    .tgt_rst_n(port_tgt_rst_n),
    .tgt_ptr_rst_n(tgt_ptr_rst_n),
    .test_mode(1'b0),
    .req_valid(fifo_req_valid),
    .req_data(fifo_req_data),
    .req_last(fifo_req_last),
    .req_rewind(fifo_req_rewind),
    .req_free(fifo_req_free),
    .rsp_valid(fifo_rsp_valid),
    .rsp_data(fifo_rsp_data),
    .rsp_last(fifo_rsp_last),
    .rsp_first(fifo_rsp_first),
    .rsp_pop(fifo_rsp_pop),
    .accepted_records(accepted_records),
    .be_req_data(be_req_data),
    .be_req_last(be_req_last),
    .be_req_valid(be_req_valid),
    .be_req_ready(be_req_ready),
    .be_rsp_data(be_rsp_data),
    .be_rsp_last(be_rsp_last),
    .be_rsp_valid(be_rsp_valid),
    .be_rsp_ready(be_rsp_ready),
    // be_idle by name, which also builds where the port has none
    .*
  );

  // bookkeeping
  typedef struct {
    logic [3:0]  kind;
    logic [5:0]  tag;
    logic        lane;
    logic [3:0]  page;
    logic [31:0] value;
    logic [10:0] bytes;
  } record_t;

  typedef struct {
    logic [3:0]  kind;
    logic [5:0]  tag;
    logic        lane;
    int          length;
    int          serial;
  } response_t;

  record_t   issued [$];
  response_t to_send [$];
  response_t to_check [$];
  logic [63:0] partial [$];
  int        errors = 0;
  int        accepted_count = 0;
  int        done_count = 0;
  int        idle_events = 0;
  int        resent_events = 0;
  int        cut_events = 0;
  int        cut_expected = 0;
  int        responses_checked = 0;
  int        abort_dones_checked = 0;
  logic [11:0] page_busy = '0;
  string     fault = "none";
  bit        throughput = 1'b0;
  int        lane_gap = -1;
  int        responses = RESPONSES;
  int        window_cycles = 0;
  int        window_data_beats = 0;
  bit        stimulus_done = 1'b0;
  bit        response_end_stop = 1'b0;

  function automatic logic [63:0] buffer_word(input logic [10:0] address);
    return {16'(address) ^ 16'h5A5A, 16'hC0DE, 5'd0, address, 16'(~address)};
  endfunction

  function automatic logic [63:0] response_word(input int serial, input int beat);
    return {16'hBEEF, 16'(serial), 16'(beat), 16'h600D};
  endfunction

  function automatic logic [63:0] record_header(input record_t record);
    logic [15:0] length;
    length = record.kind == REC_COMMAND ? 16'd28 : (record.kind == REC_DATA ? 16'(record.bytes) : 16'd0);
    return {record.kind, record.lane, 1'b0, record.tag, 4'd0, length, record.value};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  typedef logic [63:0] beat_queue_t [$];

  // expected beats of an issued record
  function automatic beat_queue_t expected_beats(input record_t record);
    beat_queue_t beats;
    beats.push_back(record_header(record));
    if (record.kind == REC_COMMAND) begin
      for (int word = 0; word < 4; word++) begin
        logic [63:0] value;
        value = buffer_word(11'(1536 + 4 * record.tag + word));
        if (word == 3) begin
          value[31:0] = '0;
        end
        beats.push_back(value);
      end
    end else if (record.kind == REC_DATA) begin
      for (int word = 0; word < record.bytes / 8; word++) begin
        beats.push_back(buffer_word(11'(record.page * 128 + word)));
      end
    end
    return beats;
  endfunction

  // The models sample at the falling edge and drive just after the rising
  // one, so nothing they do depends on the order of events at that edge.

  // backend model: requests
  bit record_end_taken = 1'b0;

  always @(negedge tgt_clk) begin
    record_end_taken = be_req_valid && be_req_ready && be_req_last && !be_idle;
    if (accepted_count >= 2 && accepted_count < RECORDS - 2) begin
      window_cycles++;
      if (be_req_valid && be_req_ready && partial.size() != 0) begin
        window_data_beats++;
      end
    end
    if (be_idle) begin
      partial = {};
    end else if (be_req_valid && be_req_ready) begin
      logic [63:0] beat;
      beat = be_req_data;
      // the injected fault flips a bit of the third beat of every record
      if (fault == "corrupt" && partial.size() == 2) begin
        beat[0] = ~beat[0];
      end
      partial.push_back(beat);
      if (be_req_last) begin
        beat_queue_t beats;
        if (accepted_count >= issued.size()) begin
          fail($sformatf("record %0d accepted but never issued", accepted_count));
        end else begin
          beats = expected_beats(issued[accepted_count]);
          if (beats.size() != partial.size()) begin
            fail($sformatf("record %0d: %0d beats, expected %0d", accepted_count, partial.size(), beats.size()));
          end else begin
            for (int index = 0; index < beats.size(); index++) begin
              if (beats[index] !== partial[index]) begin
                fail($sformatf("record %0d beat %0d: %h, expected %h", accepted_count, index, partial[index], beats[index]));
                break;
              end
            end
          end
        end
        partial = {};
        accepted_count++;
      end
    end
  end

  bit hold_requests = 1'b0;

  always @(posedge tgt_clk) begin
    #0.1;
    record_end_taken = 1'b0;
    be_req_ready = !be_idle && !hold_requests && (throughput || $urandom_range(0, 9) < 7);
  end

  // backend model: responses, sent again from the header after idle
  int send_beat = 0;
  bit rsp_taken = 1'b0;
  int rsp_beats_sent = 0;

  logic [64:0] rsp_beats_in_flight [$];
  int rsp_records_sent = 0;

  always @(negedge tgt_clk) begin
    rsp_taken = be_rsp_valid && be_rsp_ready && !be_idle;
    if (rsp_taken) begin
      rsp_beats_sent++;
      rsp_beats_in_flight.push_back({be_rsp_last, be_rsp_data});
      if (be_rsp_last) begin
        rsp_records_sent++;
      end
    end
  end

  // check the response beats in order
  int rsp_records_out = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && fifo_rsp_valid && fifo_rsp_pop) begin
      if (rsp_beats_in_flight.size() == 0) begin
        fail($sformatf("response beat %h at the core side, none sent", fifo_rsp_data));
      end else if ({fifo_rsp_last, fifo_rsp_data} !== rsp_beats_in_flight[0]) begin
        fail($sformatf("response beat %h last %0d at the core side, the backend sent %h last %0d", fifo_rsp_data,
                       fifo_rsp_last, rsp_beats_in_flight[0][63:0], rsp_beats_in_flight[0][64]));
        void'(rsp_beats_in_flight.pop_front());
      end else begin
        void'(rsp_beats_in_flight.pop_front());
      end
      if (fifo_rsp_last) begin
        rsp_records_out++;
      end
    end
  end

  always @(posedge tgt_clk) begin
    #0.1;
    if (rsp_taken) begin
      if (be_rsp_last) begin
        void'(to_send.pop_front());
        send_beat = 0;
      end else begin
        send_beat++;
      end
    end
    if (be_idle) begin
      be_rsp_valid = 1'b0;
      send_beat = 0;
    end else if (!be_rsp_valid || rsp_taken) begin
      be_rsp_valid = 1'b0;
      if (to_send.size() != 0 && (late_clear || $urandom_range(0, 3) != 0)) begin
        response_t sending;
        int beats;
        sending = to_send[0];
        beats = sending.kind == REC_RESPONSE ? (sending.length + 7) / 8 : 0;
        be_rsp_valid = 1'b1;
        be_rsp_last = send_beat == beats;
        if (send_beat == 0) begin
          be_rsp_data = {sending.kind, sending.lane, 1'b0, sending.tag, 4'd0, 16'(sending.length), 32'd0};
        end else begin
          be_rsp_data = response_word(sending.serial, send_beat - 1);
        end
      end
    end
    rsp_taken = 1'b0;
  end

  // backend idle at random times, clock stopped in the middle
  // It rises just after a rising edge, as from a backend register, so a
  // beat taken at that edge still counts.
  // Episodes 1, 4 and 7 rise on an edge that takes a response beat, and 2,
  // 5 and 8 on an edge that takes the last beat of a request record, when
  // one comes within 2000 cycles.
  int idle_on_response_beat = 0;
  int idle_on_record_end = 0;

  task automatic backend_idle_episode(input int episode);
    int hold;
    int patience;
    patience = 2000;
    @(posedge tgt_clk);
    while (patience > 0 && ((episode % 3 == 1 && !rsp_taken) || (episode % 3 == 2 && !record_end_taken))) begin
      patience--;
      @(posedge tgt_clk);
    end
    if (rsp_taken) begin
      idle_on_response_beat++;
    end
    if (record_end_taken) begin
      idle_on_record_end++;
    end
    #0.2;
    be_idle = 1'b1;
    idle_events++;
    hold = $urandom_range(300, 700);
    // the injected fault drops be_idle after one cycle, below its minimum
    if (fault == "short_idle") begin
      @(posedge tgt_clk);
      #0.2;
      be_idle = 1'b0;
      return;
    end
    repeat (20) @(negedge core_clk);
    check_accepted_count("20 core cycles after be_idle rose");
    #(hold / 2);
    if ($urandom_range(0, 1) == 1) begin
      tgt_running = 1'b0;
      #($urandom_range(20, 200));
      tgt_running = 1'b1;
    end
    #(hold / 2);
    repeat (8) @(posedge tgt_clk);
    #0.2;
    be_idle = 1'b0;
  endtask

  // The response_end_stopped_idle run. be_idle rises just after an edge
  // that takes the last beat of a RESPONSE or ABORT_DONE record, and tgt_clk
  // stops at once, so that edge is the last one for 3 us. All the beats sent
  // must leave the response FIFO, and the record must reach the transport
  // side, before the clock runs again.
  localparam real STOP_NS = 3000.0;
  int stopped_episodes = 0;
  int stopped_whole = 0;

  task automatic stopped_idle_episode(input bit abort_done);
    int patience;
    int beats;
    int sent_records;
    string kind_name;
    realtime edge_time;
    realtime out_time;
    realtime whole_time;
    patience = 4000;
    kind_name = abort_done ? "ABORT_DONE" : "RESPONSE";
    do begin
      @(posedge tgt_clk);
      patience--;
    end while (patience > 0 && !(rsp_taken && be_rsp_last && to_send.size() != 0 &&
                                 (to_send[0].kind == REC_ABORT_DONE) == abort_done));
    if (patience == 0) begin
      fail($sformatf("stopped idle: no %s record ended within 4000 tgt cycles", kind_name));
      return;
    end
    edge_time = $realtime;
    beats = abort_done ? 1 : (to_send[0].length + 7) / 8 + 1;
    #0.2;
    be_idle = 1'b1;
    tgt_running = 1'b0;
    idle_events++;
    stopped_episodes++;
    sent_records = rsp_records_sent;

    // watch the core while stopped
    out_time = 0;
    whole_time = 0;
    while ($realtime - edge_time < STOP_NS) begin
      @(negedge core_clk);
      if (out_time == 0 && rsp_beats_in_flight.size() == 0 && rsp_records_out == sent_records) begin
        out_time = $realtime;
      end
      if (whole_time == 0 && out_time != 0 && responses_checked + abort_dones_checked == sent_records) begin
        whole_time = $realtime;
      end
    end
    if (whole_time == 0) begin
      fail($sformatf("stopped idle: %s record of %0d beat(s) not whole at the core with tgt_clk stopped %0.0f ns, %0d beat(s) still in the port, %0d of %0d records out of the response FIFO, %0d at the transport side",
                     kind_name, beats, STOP_NS, rsp_beats_in_flight.size(), rsp_records_out, sent_records,
                     responses_checked + abort_dones_checked));
    end else begin
      stopped_whole++;
      $display("stopped idle: %s record of %0d beat(s) out of the response FIFO %0.1f ns and at the transport side %0.1f ns after its last beat, tgt_clk stopped",
               kind_name, beats, out_time - edge_time, whole_time - edge_time);
    end

    // restart the clock
    tgt_running = 1'b1;
    repeat (8) @(posedge tgt_clk);
    #0.2;
    be_idle = 1'b0;
  endtask

  // The late-clear case. The backend holds back an ABORT record, whose
  // header is its last beat, with more records behind it in the request
  // FIFO. Just after a tgt edge at which a response beat is taken it
  // raises be_idle, and in that cycle it holds be_req_ready high and
  // offers the next response beat. At the next edge the port must count
  // no record, pop no request entry and take no response beat, and after
  // restart the ABORT must reach the backend.
  task automatic late_clear_episode();
    int patience;
    patience = 4000;
    hold_requests = 1'b1;
    wait (issued.size() >= 3);
    repeat (50) @(negedge core_clk);
    do begin
      @(negedge tgt_clk);
      patience--;
    end while (patience > 0 && !(be_req_valid && be_req_last && be_rsp_valid && be_rsp_ready));
    if (patience == 0) begin
      fail("late clear: no cycle with an ABORT held back and a response beat taken");
      hold_requests = 1'b0;
      return;
    end
    @(posedge tgt_clk);
    #0.2;
    be_idle = 1'b1;
    be_req_ready = 1'b1;
    idle_events++;
    $display("late clear: be_idle high with the ABORT's last beat and response beat %0d on offer", send_beat);

    // the edge at which the clear comes late
    @(posedge tgt_clk);
    #0.5;
    hold_requests = 1'b0;
    repeat (40) @(negedge core_clk);
    check_accepted_count("40 core cycles after be_idle rose");
    if (rsp_beats_pushed != rsp_beats_sent) begin
      fail($sformatf("%0d response beats entered the response FIFO, the backend sent %0d", rsp_beats_pushed,
                     rsp_beats_sent));
    end
    #300;
    repeat (8) @(posedge tgt_clk);
    #0.2;
    be_idle = 1'b0;
  endtask

  // rec_done only after the backend has wholly accepted the record
  always @(negedge core_clk) begin
    if (core_rst_n && rec_done_valid) begin
      // the injected fault reports acceptance of record 5 onwards one record late
      if (done_count >= accepted_count - ((fault == "early_done" && accepted_count > 5) ? 1 : 0)) begin
        fail($sformatf("rec_done %0d before the backend accepted it (%0d accepted)", done_count, accepted_count));
      end else if (rec_done_type != issued[done_count].kind || rec_done_tag != issued[done_count].tag ||
                   (rec_done_type == REC_DATA && rec_done_page != issued[done_count].page)) begin
        fail($sformatf("rec_done %0d: type %0d tag %0d page %0d out of order", done_count, rec_done_type, rec_done_tag, rec_done_page));
      end
      if (rec_done_type == REC_DATA) begin
        page_busy[rec_done_page] = 1'b0;
      end
      done_count++;
    end
    if (core_rst_n && ev_record_resent) begin
      resent_events++;
    end
    if (core_rst_n && ev_response_cut) begin
      cut_events++;
    end
  end

  // a refused buffer request is served within five cycles
  int refused [5] = '{default: 0};

  always @(negedge core_clk) begin
    for (int port = 0; port < 5; port++) begin
      if (u_buffer.head_valid[port] && !u_buffer.head_pop[port]) begin
        refused[port]++;
        // the injected fault tightens the bound to two cycles
        if (refused[port] == (fault == "service" ? 2 : 5)) begin
          fail($sformatf("buffer port %0d refused %0d cycles in a row", port, refused[port]));
        end
      end else begin
        refused[port] = 0;
      end
    end
  end

  // the write pointer moves back only while tgt is held in reset
  always @(negedge core_clk) begin
    if (core_rst_n && fifo_req_rewind && tgt_rst_n) begin
      fail("request FIFO rewound after tgt left the idle reset");
    end
  end

  // At a tgt edge with be_idle high the request FIFO's read pointer holds.
  // Response beats that enter the response FIFO are counted, to compare
  // with the beats that the backend has sent.
  logic [4:0] read_gray_before;
  bit         idle_before_edge = 1'b0;
  int         rsp_beats_pushed = 0;

  always @(negedge tgt_clk) begin
    idle_before_edge = be_idle;
    read_gray_before = u_backend.u_request_fifo.rd_gray;
    if (u_backend.u_response_fifo.wr_valid) begin
      rsp_beats_pushed++;
    end
  end

  always @(posedge tgt_clk) begin
    #0.5;
    if (idle_before_edge && u_backend.u_request_fifo.rd_gray != read_gray_before) begin
      fail($sformatf("request FIFO read pointer moved from %h to %h at a tgt edge with be_idle high", read_gray_before,
                     u_backend.u_request_fifo.rd_gray));
    end
  end

  // the core's accepted-record count while the backend idles
  task automatic check_accepted_count(input string when);
    if (accepted_records != 4'(accepted_count)) begin
      fail($sformatf("accepted-record count %0d at the core %s, the backend accepted %0d records (%0d mod 16)",
                     accepted_records, when, accepted_count, accepted_count % 16));
    end
  endtask

  // resend sequence timing, first episode only
  realtime idle_rise_time = 0;
  int      core_cycle = 0;
  int      level_cycle = -1;
  int      rewind_cycle = -1;
  int      header_cycle = -1;
  bit      timing_printed = 1'b0;

  always @(posedge be_idle) begin
    if (idle_rise_time == 0) begin
      idle_rise_time = $realtime;
    end
  end

  always @(negedge core_clk) begin
    core_cycle++;
    if (idle_rise_time != 0 && level_cycle < 0 && backend_idle) begin
      level_cycle = core_cycle;
      $display("resend: core level seen %0.1f ns after be_idle rose", $realtime - idle_rise_time);
    end
    if (level_cycle >= 0 && rewind_cycle < 0 && fifo_req_rewind) begin
      rewind_cycle = core_cycle;
    end
    if (rewind_cycle >= 0 && header_cycle < 0 && fifo_req_valid) begin
      header_cycle = core_cycle;
    end
    if (header_cycle >= 0 && !timing_printed) begin
      timing_printed = 1'b1;
      $display("resend: rewind %0d core cycles after the level, first resent beat %0d cycles after the rewind",
               rewind_cycle - level_cycle, header_cycle - rewind_cycle);
    end
  end

  // Core-side inputs change at the falling edge and ready is sampled just
  // after, so the transfer happens at the next rising edge.
  task automatic wait_ready(ref logic ready);
    #0.1;
    while (!ready) begin
      @(negedge core_clk);
      #0.1;
    end
    @(negedge core_clk);
  endtask

  // record requests from the transport side
  task automatic issue(input record_t record);
    @(negedge core_clk);
    case (record.kind)
      REC_COMMAND: begin
        cmd_rec_valid = 1'b1;
        cmd_rec_tag = record.tag;
        cmd_rec_lane = record.lane;
        cmd_rec_length = record.value;
        wait_ready(cmd_rec_ready);
        cmd_rec_valid = 1'b0;
      end
      REC_DATA: begin
        data_rec_valid = 1'b1;
        data_rec_tag = record.tag;
        data_rec_lane = record.lane;
        data_rec_page = record.page;
        data_rec_offset = record.value;
        data_rec_bytes = record.bytes;
        wait_ready(data_rec_ready);
        data_rec_valid = 1'b0;
      end
      default: begin
        abort_rec_valid = 1'b1;
        abort_rec_tag = record.tag;
        abort_rec_lane = record.lane;
        wait_ready(abort_rec_ready);
        abort_rec_valid = 1'b0;
      end
    endcase
    issued.push_back(record);
  endtask

  // transport side of the responses
  task automatic check_responses();
    forever begin
      @(negedge core_clk);
      if (abort_done_valid) begin
        response_t expected;
        expected = to_check.pop_front();
        if (expected.kind != REC_ABORT_DONE || abort_done_tag != expected.tag) begin
          fail($sformatf("ABORT_DONE tag %0d, expected kind %0d tag %0d", abort_done_tag, expected.kind, expected.tag));
        end
        abort_done_ready = 1'b1;
        @(negedge core_clk);
        abort_done_ready = 1'b0;
        abort_dones_checked++;
      end else if (rsp_valid) begin
        response_t expected;
        int bytes;
        expected = to_check.pop_front();
        bytes = expected.length > 128 ? 128 : expected.length;
        if (expected.kind != REC_RESPONSE || rsp_tag != expected.tag || rsp_bytes != 8'(bytes)) begin
          fail($sformatf("RESPONSE tag %0d bytes %0d, expected kind %0d tag %0d bytes %0d", rsp_tag, rsp_bytes, expected.kind, expected.tag, bytes));
        end
        for (int word = 0; word < (bytes + 7) / 8; word++) begin
          slot_rd_valid = 1'b1;
          slot_rd_addr = 11'(1792 + 16 * rsp_slot + word);
          wait_ready(slot_rd_ready);
          slot_rd_valid = 1'b0;
          while (!slot_rd_data_valid) begin
            @(negedge core_clk);
          end
          if (slot_rd_data !== response_word(expected.serial, word)) begin
            fail($sformatf("response %0d word %0d: %h", expected.serial, word, slot_rd_data));
          end
        end
        rsp_ready = 1'b1;
        rsp_slot_free_valid = 1'b1;
        rsp_slot_free = rsp_slot;
        @(negedge core_clk);
        rsp_ready = 1'b0;
        rsp_slot_free_valid = 1'b0;
        responses_checked++;
      end
    end
  endtask

  // fill the command slots and data pages
  task automatic fill_buffer();
    @(negedge core_clk);
    for (int address = 0; address < 1792; address++) begin
      fill_valid = 1'b1;
      fill_addr = 11'(address);
      fill_data = buffer_word(11'(address));
      wait_ready(fill_ready);
    end
    fill_valid = 1'b0;
    repeat (20) @(posedge core_clk);
  endtask

  // In the throughput run both lane ports rewrite the data pages with
  // their own contents at random gaps, to load the bank arbiters.
  task automatic lane_traffic(input bit lane_b);
    int address;
    address = lane_b ? 768 : 0;
    @(negedge core_clk);
    forever begin
      if (lane_b) begin
        lane_b_valid = 1'b1;
        lane_b_addr = 11'(address);
        lane_b_data = buffer_word(11'(address));
        wait_ready(lane_b_ready);
        lane_b_valid = 1'b0;
      end else begin
        fill_valid = 1'b1;
        fill_addr = 11'(address);
        fill_data = buffer_word(11'(address));
        wait_ready(fill_ready);
        fill_valid = 1'b0;
      end
      address = (address + 1) % 1536;
      if (lane_gap < 0) begin
        while ($urandom_range(0, 3) == 0) begin
          @(negedge core_clk);
        end
      end else begin
        repeat (lane_gap) @(negedge core_clk);
      end
    end
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("fault=%s", fault));
    throughput = $test$plusargs("throughput");
    late_clear = $test$plusargs("late_clear");
    response_end_stop = $test$plusargs("response_end_stop");
    void'($value$plusargs("lane_gap=%d", lane_gap));
    if (throughput) begin
      responses = 0;
    end
    $display("backend unit test, fault injection: %s, throughput run: %0d, late idle clear: %0d", fault, throughput, late_clear);

    // The reset starts low with no edge, as a two-state simulator sees it.

    repeat (10) @(posedge core_clk);
    rst_n = 1'b1;
    wait (core_rst_n && tgt_rst_n);
    repeat (5) @(posedge core_clk);

    $display("filling the buffer");
    fill_buffer();

    fork
      check_responses();
    join_none

    if (throughput) begin
      fork
        lane_traffic(1'b0);
        lane_traffic(1'b1);
      join_none
    end

    // responses queued for the backend model
    for (int serial = 0; serial < responses; serial++) begin
      response_t response;
      response.serial = serial;
      response.tag = 6'($urandom_range(0, 63));
      response.lane = 1'($urandom_range(0, 1));
      // every third record is an ABORT_DONE in the stopped idle run
      if (response_end_stop ? serial % 3 == 2 : $urandom_range(0, 5) == 0) begin
        response.kind = REC_ABORT_DONE;
        response.length = 0;
      end else begin
        response.kind = REC_RESPONSE;
        response.length = $urandom_range(24, 168);
        if (response.length > 128) begin
          cut_expected++;
        end
      end
      to_send.push_back(response);
      to_check.push_back(response);
    end

    // idle episodes in the background
    fork
      begin
        if (late_clear) begin
          late_clear_episode();
        end
        if (response_end_stop) begin
          for (int episode = 0; episode < 6; episode++) begin
            #($urandom_range(100, 600));
            stopped_idle_episode(episode % 2 == 1);
          end
        end
        for (int episode = 0; episode < (throughput || late_clear || response_end_stop ? 0 : 8); episode++) begin
          #($urandom_range(2000, 9000));
          backend_idle_episode(episode + 1);
        end
      end
    join_none

    $display("issuing %0d records", RECORDS);
    for (int count = 0; count < RECORDS; count++) begin
      record_t record;
      int pick;
      pick = throughput ? 50 : $urandom_range(0, 99);
      // the late-clear case starts with an ABORT and three COMMANDs
      if (late_clear && count < 4) begin
        pick = count == 0 ? 90 : 10;
      end
      record.tag = 6'($urandom_range(0, 63));
      record.lane = 1'($urandom_range(0, 1));
      record.page = '0;
      record.value = '0;
      record.bytes = '0;
      if (pick < 20) begin
        record.kind = REC_COMMAND;
        record.value = 32'($urandom_range(0, 65536));
      end else if (pick < 85) begin
        record.kind = REC_DATA;
        do begin
          record.page = 4'($urandom_range(0, 11));
          if (page_busy[record.page]) begin
            @(posedge core_clk);
          end
        end while (page_busy[record.page]);
        page_busy[record.page] = 1'b1;
        record.value = 32'($urandom_range(0, 1023)) * 1024;
        record.bytes = (throughput || $urandom_range(0, 1) == 1) ? 11'd1024 : 11'd512;
      end else begin
        record.kind = REC_ABORT;
      end
      issue(record);
      if (count % 20 == 19) begin
        $display("  %0d issued, %0d accepted, %0d done, %0d idle episodes", count + 1, accepted_count, done_count, idle_events);
      end
    end
    stimulus_done = 1'b1;
  end

  // finish when everything is accounted for
  initial begin
    int passed;
    int failed;
    wait (stimulus_done);
    fork
      begin
        wait (done_count == RECORDS && responses_checked + abort_dones_checked == responses && !be_idle);
      end
      begin
        #2_000_000;
        fail("time-out");
      end
    join_any
    disable fork;
    repeat (50) @(posedge core_clk);
    if (accepted_count != RECORDS) begin
      fail($sformatf("%0d records accepted, expected %0d", accepted_count, RECORDS));
    end
    if (cut_events != cut_expected) begin
      fail($sformatf("%0d response cuts counted, expected %0d", cut_events, cut_expected));
    end
    if (idle_events == 0 && !throughput) begin
      fail("no backend idle episode ran");
    end
    if (rsp_beats_in_flight.size() != 0) begin
      fail($sformatf("%0d response beats sent by the backend never left the response FIFO", rsp_beats_in_flight.size()));
    end
    if (response_end_stop) begin
      $display("stopped idle: %0d of %0d records whole at the transport side with tgt_clk stopped", stopped_whole,
               stopped_episodes);
      if (stopped_episodes != 6) begin
        fail($sformatf("stopped idle: %0d episodes, expected 6", stopped_episodes));
      end
    end
    // A DATA record of 128 payload beats and its header bound this at 99.2%.
    if (throughput) begin
      $display("throughput: %0d write data beats in %0d tgt cycles (%0d%%)", window_data_beats, window_cycles,
               window_cycles == 0 ? 0 : window_data_beats * 100 / window_cycles);
      if (window_cycles == 0 || window_data_beats * 100 < 95 * window_cycles) begin
        fail("backend write data below 95% of tgt cycles with the backend always ready");
      end
    end
    $display("records: %0d issued, %0d accepted, %0d done, %0d resent over %0d idle episodes",
             issued.size(), accepted_count, done_count, resent_events, idle_events);
    $display("responses: %0d checked, %0d ABORT_DONE, %0d cut", responses_checked, abort_dones_checked, cut_events);
    $display("idle edges: %0d took a response beat, %0d took the last beat of a record", idle_on_response_beat, idle_on_record_end);
    passed = errors == 0 ? 1 : 0;
    failed = errors == 0 ? 0 : 1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
