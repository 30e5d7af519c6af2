// Frame assembly unit testbench

`timescale 1ps / 1ps

module tb_assembly;
  import ssp_pkg::*;

  localparam int CORE_PERIOD = 6666;
  localparam logic [1:0] REQ_ALLOC = 2'd0;
  localparam logic [1:0] REQ_CHECK = 2'd1;
  localparam logic [1:0] REQ_COMMIT = 2'd2;

  typedef logic [31:0] dword_list_t[$];

  // one DATA frame as the test sends it, and what must become of it
  typedef struct {
    int          lane;
    int          serial;
    logic [15:0] tag;
    logic [5:0]  index;
    logic [9:0]  gen;
    int          offset;
    int          dwords;
    bit          good;
    bit          check_passes;
    bit          commits;
    int          start_rel;
    int          end_rel;
  } frame_t;

  // one tag context of the tag engine model
  typedef struct {
    bit          active;
    logic [15:0] tag;
    logic [9:0]  gen;
    int          lane;
    int          base_kb;
    logic [15:0] pages;
    int          npages;
    int          next_rel;
  } context_t;

  // one request in the tag engine model's pipeline
  typedef struct {
    bit          valid;
    int          lane;
    logic [1:0]  op;
    logic [5:0]  index;
    logic [15:0] tag;
    logic [9:0]  gen;
    logic [31:0] value;
  } slot_t;

  // clock, reset, cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(CORE_PERIOD / 2) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // lane signals, index 0 is lane A
  logic        rx_valid [2];
  logic [31:0] rx_data [2];
  logic        rx_first [2];
  logic        rx_end [2];
  logic        rx_good [2];
  logic        rx_credit_ok [2];
  logic        pick_req [2];
  logic        unpick_valid [2];
  logic [5:0]  unpick_index [2];
  logic        unpick_late_valid [2];
  logic [5:0]  unpick_late_index [2];
  logic        req_valid [2];
  logic        req_ready [2];
  logic [1:0]  req_op [2];
  logic [5:0]  req_index [2];
  logic [15:0] req_tag [2];
  logic [9:0]  req_gen [2];
  logic [31:0] req_value [2];
  logic [1:0]  check_valid;
  logic        check_accept;
  logic [15:0] check_pages;
  logic [12:0] check_next_rel;
  logic [12:0] check_bytes;
  logic [1:0]  commit_valid;
  logic        commit_ok;
  logic [1:0]  complete_valid;
  logic [4:0]  complete_entry;
  logic [5:0]  complete_tag;
  logic [2:0]  complete_pages;
  logic        done_valid [2];
  logic [4:0]  done_entry [2];
  logic [5:0]  done_tag [2];
  logic [2:0]  done_pages [2];
  logic        tsf_push [2];
  logic [15:0] tsf_tag [2];
  logic        wr_valid [2];
  logic        wr_ready [2];
  logic [10:0] wr_addr [2];
  logic [63:0] wr_data [2];
  logic [1:0]  wr_mask [2];
  logic        ev_command [2];
  logic        ev_data_frame [2];
  logic        ev_data_dropped [2];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    ssp_frame_assembly u_assembly (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .lane_down(1'b0),
      .rx_valid(rx_valid[l]),
      .rx_data(rx_data[l]),
      .rx_first(rx_first[l]),
      .rx_end(rx_end[l]),
      .rx_good(rx_good[l]),
      .rx_credit_ok(rx_credit_ok[l]),
      .credits_outstanding(2'd0),
      .pick_req(pick_req[l]),
      .pick_ok(1'b0),
      .pick_index(6'd0),
      .unpick_valid(unpick_valid[l]),
      .unpick_index(unpick_index[l]),
      .unpick_late_valid(unpick_late_valid[l]),
      .unpick_late_index(unpick_late_index[l]),
      .req_valid(req_valid[l]),
      .req_ready(req_ready[l]),
      .req_op(req_op[l]),
      .req_index(req_index[l]),
      .req_tag(req_tag[l]),
      .req_gen(req_gen[l]),
      .req_value(req_value[l]),
      .check_valid(check_valid[l]),
      .check_accept(check_accept),
      .check_pages(check_pages),
      .check_next_rel(check_next_rel),
      .check_bytes(check_bytes),
      .commit_valid(commit_valid[l]),
      .commit_ok(commit_ok),
      .complete_valid(complete_valid[l]),
      .complete_entry(complete_entry),
      .complete_tag(complete_tag),
      .complete_pages(complete_pages),
      .done_valid(done_valid[l]),
      .done_entry(done_entry[l]),
      .done_tag(done_tag[l]),
      .done_pages(done_pages[l]),
      .tsf_push(tsf_push[l]),
      .tsf_tag(tsf_tag[l]),
      .tsf_used(2'd0),
      .wr_valid(wr_valid[l]),
      .wr_ready(wr_ready[l]),
      .wr_addr(wr_addr[l]),
      .wr_data(wr_data[l]),
      .wr_mask(wr_mask[l]),
      .ev_command(ev_command[l]),
      .ev_data_frame(ev_data_frame[l]),
      .ev_data_dropped(ev_data_dropped[l])
    );
  end

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  bit break_expected = 1'b0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      if (errors < 12) begin
        $display("  error: %s", what);
      end
      errors++;
    end
  endtask

  task automatic finish_test(input string name);
    if (errors > 12) begin
      $display("  (%0d errors in all)", errors);
    end
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
    errors = 0;
  endtask

  // Tag engine port model. It keeps the real engine's timing: one request a
  // cycle, lane A first, taken only while no write sits in the modify stage,
  // the context read and written three cycles after the request is taken and
  // the result registered a cycle later. The test can hold the port busy
  // for a number of cycles from the first cycle in which a chosen check is
  // presented, as lane A's requests and other modify-stage writes do.
  context_t contexts [64];
  slot_t    pipe [4];
  int       busy_left;
  int       delay_cycles [2];
  int       delay_offsets [2][$];
  int       delay_count [2];
  bit       check_shown [2];
  logic [31:0] check_shown_value [2];
  bit       new_check [2];
  bit       delay_now [2];
  bit       port_busy;
  bit       stage_write;

  always_comb begin
    stage_write = pipe[3].valid && (pipe[3].op != REQ_CHECK);
    for (int l = 0; l < 2; l++) begin
      new_check[l] = req_valid[l] && (req_op[l] == REQ_CHECK) && !(check_shown[l] && (check_shown_value[l] == req_value[l]));
      delay_now[l] = 1'b0;
      foreach (delay_offsets[l][k]) begin
        if (new_check[l] && (delay_cycles[l] > 0) && (req_value[l] == 32'(delay_offsets[l][k]))) begin
          delay_now[l] = 1'b1;
        end
      end
    end
    port_busy = (busy_left > 0) || delay_now[0] || delay_now[1];
    // as in the engine, ready is high only with the lane's own request
    req_ready[0] = req_valid[0] && !stage_write && !port_busy;
    req_ready[1] = req_valid[1] && !stage_write && !port_busy && !req_valid[0];
  end

  // requests seen on the port
  slot_t taken [2][$];
  int    taken_cycle [2][$];
  int    commits_ok [2];
  int    commits_refused [2];
  int    events_data [2];
  int    events_dropped [2];
  int    checks_delayed [2];

  function automatic bit owner_match(input slot_t s);
    context_t c;
    c = contexts[s.index];
    return c.active && (c.lane == s.lane) && (c.gen == s.gen) && (c.tag == s.tag);
  endfunction

  function automatic int burst_bytes(input context_t c);
    return 1024 * c.npages;
  endfunction

  always @(posedge clk) begin
    slot_t s0;
    slot_t s3;
    context_t c;
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pipe[p].valid <= 1'b0;
      end
      check_valid <= '0;
      commit_valid <= '0;
      complete_valid <= '0;
      busy_left <= 0;
      check_shown[0] <= 1'b0;
      check_shown[1] <= 1'b0;
    end else begin
      // take one request
      s0.valid = 1'b0;
      for (int l = 1; l >= 0; l--) begin
        if (req_valid[l] && req_ready[l]) begin
          s0.valid = 1'b1;
          s0.lane = l;
          s0.op = req_op[l];
          s0.index = req_index[l];
          s0.tag = req_tag[l];
          s0.gen = req_gen[l];
          s0.value = req_value[l];
          taken[l].push_back(s0);
          taken_cycle[l].push_back(cycle);
        end
      end

      // hold the port for a presented check that the test delays
      if (delay_now[0] || delay_now[1]) begin
        busy_left <= (delay_now[0] ? delay_cycles[0] : delay_cycles[1]) - 1;
        for (int l = 0; l < 2; l++) begin
          if (delay_now[l]) begin
            checks_delayed[l]++;
          end
          // hold each chosen frame's check once
          if (delay_now[l]) begin
            foreach (delay_offsets[l][k]) begin
              if (req_value[l] == 32'(delay_offsets[l][k])) begin
                delay_offsets[l].delete(k);
                break;
              end
            end
          end
        end
      end else if (busy_left > 0) begin
        busy_left <= busy_left - 1;
      end
      for (int l = 0; l < 2; l++) begin
        check_shown[l] <= req_valid[l] && (req_op[l] == REQ_CHECK);
        check_shown_value[l] <= req_value[l];
      end

      // modify stage, results registered
      s3 = pipe[3];
      check_valid <= '0;
      commit_valid <= '0;
      complete_valid <= '0;
      if (s3.valid) begin
        c = contexts[s3.index];
        case (s3.op)
          REQ_CHECK: begin
            check_valid[s3.lane] <= 1'b1;
            check_accept <= owner_match(s3) && (int'(s3.value) == 1024 * c.base_kb + c.next_rel);
            check_pages <= c.pages;
            check_next_rel <= 13'(c.next_rel);
            check_bytes <= 13'(burst_bytes(c));
          end
          REQ_COMMIT: begin
            int start_rel;
            int end_rel;
            bit ok;
            start_rel = int'(s3.value[25:13]);
            end_rel = int'(s3.value[12:0]);
            ok = owner_match(s3) && (c.next_rel == start_rel) && (end_rel <= burst_bytes(c));
            commit_valid[s3.lane] <= 1'b1;
            commit_ok <= ok;
            if (ok) begin
              contexts[s3.index].next_rel = end_rel;
              commits_ok[s3.lane]++;
              complete_valid[s3.lane] <= 1'b1;
              complete_entry <= 5'd0;
              complete_tag <= s3.index;
              complete_pages <= (end_rel == burst_bytes(c)) ? 3'(c.npages) : 3'(end_rel / 1024);
            end else begin
              commits_refused[s3.lane]++;
            end
          end
          default: begin
          end
        endcase
      end
      pipe[3] <= pipe[2];
      pipe[2] <= pipe[1];
      pipe[1] <= pipe[0];
      pipe[0] <= s0;
    end
  end

  // event counts
  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      events_data[l] += int'(ev_data_frame[l]);
      events_dropped[l] += int'(ev_data_dropped[l]);
    end
  end

  // longest wait of a lane's request at the port, by kind
  int wait_now [2];
  int wait_most [2][4];

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (!rst_n || !req_valid[l] || req_ready[l]) begin
        wait_now[l] <= 0;
      end else begin
        wait_now[l] <= wait_now[l] + 1;
        if (wait_now[l] + 1 > wait_most[l][req_op[l]]) begin
          wait_most[l][req_op[l]] <= wait_now[l] + 1;
        end
      end
    end
  end

  // page reports into and out of each lane's hold
  typedef struct {
    logic [4:0] entry;
    logic [5:0] tag;
    logic [2:0] pages;
    int         cycle;
  } report_t;

  report_t reports_in [2][$];
  report_t reports_out [2][$];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < 2; l++) begin
        if (complete_valid[l]) begin
          reports_in[l].push_back('{complete_entry, complete_tag, complete_pages, cycle});
        end
        if (done_valid[l]) begin
          reports_out[l].push_back('{done_entry[l], done_tag[l], done_pages[l], cycle});
        end
      end
    end
  end

  // Data buffer write ports, always ready. Every half written is kept, so
  // that a dword written twice, never or by the wrong frame shows.
  logic [63:0] memory [2][2048];
  logic [31:0] written [2][$];

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (wr_valid[l] && wr_ready[l]) begin
        if (wr_mask[l][1]) begin
          memory[l][wr_addr[l]][63:32] = wr_data[l][63:32];
          written[l].push_back(wr_data[l][63:32]);
        end
        if (wr_mask[l][0]) begin
          memory[l][wr_addr[l]][31:0] = wr_data[l][31:0];
          written[l].push_back(wr_data[l][31:0]);
        end
      end
    end
  end

  assign wr_ready[0] = 1'b1;
  assign wr_ready[1] = 1'b1;

  // frames and their receive side
  frame_t sent [2][$];
  int     frame_serial;
  int     gap_cycles = 2;

  function automatic logic [31:0] payload_dword(input int lane, input int serial, input int offset);
    return {4'hA, 4'(lane), 8'(serial), 16'(offset)};
  endfunction

  function automatic dword_list_t frame_dwords(input frame_t f);
    dword_list_t d;
    d.push_back({FT_DATA, 24'h345670});
    d.push_back(32'h00AA_BB01);
    d.push_back(32'h0);
    d.push_back(32'h0);
    d.push_back({f.tag, f.gen, f.index});
    d.push_back(32'(f.offset));
    for (int i = 0; i < f.dwords; i++) begin
      d.push_back(payload_dword(f.lane, f.serial, f.offset + 4 * i));
    end
    return d;
  endfunction

  // Receive side of a lane: content dwords one a cycle, rx_end in the cycle
  // after the last one, then gap_cycles idle cycles. The link's framer
  // leaves at least two between frames (CRC, EOF and SOF), which is the
  // default.
  task automatic drive_frames(input int lane, input frame_t frames[$]);
    foreach (frames[k]) begin
      dword_list_t d;
      d = frame_dwords(frames[k]);
      foreach (d[i]) begin
        @(negedge clk);
        rx_valid[lane] = 1'b1;
        rx_first[lane] = i == 0;
        rx_data[lane] = d[i];
      end
      @(negedge clk);
      rx_valid[lane] = 1'b0;
      rx_first[lane] = 1'b0;
      rx_end[lane] = 1'b1;
      rx_good[lane] = frames[k].good;
      for (int g = 0; g < gap_cycles; g++) begin
        @(negedge clk);
        rx_end[lane] = 1'b0;
        rx_good[lane] = 1'b0;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // contexts: one burst of four pages a lane, from byte 2048 of the write
  localparam logic [5:0] INDEX [2] = '{6'd3, 6'd41};
  localparam logic [15:0] TAG [2] = '{16'h1A01, 16'h2B02};
  localparam logic [9:0] GEN [2] = '{10'h12A, 10'h0C5};
  localparam int BASE_KB = 2;
  localparam logic [15:0] PAGES [2] = '{16'h1937, 16'h4B2A};

  // a second write on lane B, from byte 10,240 and in pages of its own
  localparam logic [5:0] OTHER_INDEX = 6'd17;
  localparam logic [15:0] OTHER_TAG = 16'h2B77;
  localparam logic [9:0] OTHER_GEN = 10'h0C6;
  localparam logic [15:0] OTHER_PAGES = 16'h6C5D;
  localparam int OTHER_BASE_KB = 10;

  int next_offset [64];
  int expected_rel [64];

  task automatic reset_unit();
    @(negedge clk);
    rst_n = 1'b0;
    for (int l = 0; l < 2; l++) begin
      rx_valid[l] = 1'b0;
      rx_first[l] = 1'b0;
      rx_end[l] = 1'b0;
      rx_good[l] = 1'b0;
      rx_data[l] = '0;
      taken[l].delete();
      taken_cycle[l].delete();
      sent[l].delete();
      commits_ok[l] = 0;
      commits_refused[l] = 0;
      events_data[l] = 0;
      events_dropped[l] = 0;
      checks_delayed[l] = 0;
      delay_cycles[l] = 0;
      delay_offsets[l].delete();
      written[l].delete();
      reports_in[l].delete();
      reports_out[l].delete();
      wait_most[l] = '{default: 0};
      frame_serial = 0;
      for (int w = 0; w < 2048; w++) begin
        memory[l][w] = '0;
      end
    end
    for (int t = 0; t < 64; t++) begin
      contexts[t].active = 1'b0;
      next_offset[t] = 1024 * BASE_KB;
      expected_rel[t] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      contexts[INDEX[l]] = '{1'b1, TAG[l], GEN[l], l, BASE_KB, PAGES[l], 4, 0};
    end
    contexts[OTHER_INDEX] = '{1'b1, OTHER_TAG, OTHER_GEN, 1, OTHER_BASE_KB, OTHER_PAGES, 4, 0};
    next_offset[OTHER_INDEX] = 1024 * OTHER_BASE_KB;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // A frame of the lane's burst, or of lane B's second write. Kinds: good at
  // the next offset, or with a wrong offset, a damaged TAG or a bad CRC. The
  // reference decides each frame as the specification says: on its own check
  // alone.
  function automatic frame_t make_frame(input int lane, input string kind, input int dwords, input bit other_write = 1'b0);
    return make_context_frame(lane, other_write ? OTHER_INDEX : INDEX[lane], kind, dwords);
  endfunction

  function automatic frame_t make_context_frame(input int lane, input logic [5:0] index, input string kind, input int dwords);
    frame_t f;
    int t;
    frame_serial++;
    f.lane = lane;
    f.serial = frame_serial;
    f.tag = contexts[index].tag;
    f.index = index;
    f.gen = contexts[index].gen;
    t = int'(f.index);
    f.offset = next_offset[t];
    f.dwords = dwords;
    f.good = 1'b1;
    case (kind)
      "wrong_offset": f.offset = next_offset[t] + 8;
      "wrong_tag": f.tag = f.tag ^ 16'h0100;
      "bad_crc": f.good = 1'b0;
      default: begin
      end
    endcase
    f.check_passes = (kind != "wrong_offset") && (kind != "wrong_tag");
    f.commits = f.good && f.check_passes && (dwords > 0);
    f.start_rel = expected_rel[t];
    f.end_rel = expected_rel[t] + 4 * dwords;
    if (f.commits) begin
      next_offset[t] += 4 * dwords;
      expected_rel[t] += 4 * dwords;
    end
    sent[lane].push_back(f);
    return f;
  endfunction

  // Compare the unit's outputs with the frames sent: one CHECK request a DATA
  // frame in order, a COMMIT request for exactly the frames that the
  // reference accepts, with their own start and end, the events, and every
  // payload dword of an accepted frame written once at its own place.
  task automatic check_lane(input int lane, input string label);
    int checks;
    int commit_count;
    int good_drops;
    int accepted;
    slot_t s;
    int to_commit[$];
    foreach (sent[lane][f]) begin
      if (sent[lane][f].commits) begin
        to_commit.push_back(f);
      end
    end
    checks = 0;
    commit_count = 0;
    accepted = 0;
    good_drops = 0;
    foreach (taken[lane][r]) begin
      s = taken[lane][r];
      if (s.op == REQ_CHECK) begin
        if (checks < sent[lane].size()) begin
          check(s.value == 32'(sent[lane][checks].offset) && s.index == sent[lane][checks].index && s.tag == sent[lane][checks].tag,
                $sformatf("%s lane %0d: CHECK request %0d carries offset %0d TAG %h, frame %0d has offset %0d TAG %h",
                          label, lane, checks, s.value, s.tag, sent[lane][checks].serial, sent[lane][checks].offset,
                          sent[lane][checks].tag));
        end
        checks++;
      end else if (s.op == REQ_COMMIT) begin
        if (commit_count >= to_commit.size()) begin
          check(1'b0, $sformatf("%s lane %0d: COMMIT request %0d at cycle %0d (start %0d end %0d) for no accepted frame",
                                label, lane, commit_count, taken_cycle[lane][r], s.value[25:13], s.value[12:0]));
        end else begin
          frame_t f;
          int end_rel;
          f = sent[lane][to_commit[commit_count]];
          end_rel = f.end_rel;
          if (break_expected && (commit_count == 1)) begin
            end_rel += 4;
          end
          check((int'(s.value[25:13]) == f.start_rel) && (int'(s.value[12:0]) == end_rel),
                $sformatf("%s lane %0d: COMMIT request %0d at cycle %0d has start %0d end %0d, frame %0d needs start %0d end %0d",
                          label, lane, commit_count, taken_cycle[lane][r], s.value[25:13], s.value[12:0],
                          f.serial, f.start_rel, end_rel));
          check((s.index == f.index) && (s.tag == f.tag) && (s.gen == f.gen),
                $sformatf("%s lane %0d: COMMIT request %0d at cycle %0d carries index %0d TAG %h generation %h, frame %0d has index %0d TAG %h generation %h",
                          label, lane, commit_count, taken_cycle[lane][r], s.index, s.tag, s.gen, f.serial, f.index,
                          f.tag, f.gen));
        end
        commit_count++;
      end
    end
    accepted = to_commit.size();
    foreach (sent[lane][f]) begin
      good_drops += int'(sent[lane][f].good && !sent[lane][f].commits);
    end
    check(checks == sent[lane].size(), $sformatf("%s lane %0d: %0d CHECK requests for %0d DATA frames", label, lane, checks, sent[lane].size()));
    check(commit_count == accepted, $sformatf("%s lane %0d: %0d COMMIT requests, %0d frames to commit", label, lane, commit_count, accepted));
    check(commits_refused[lane] == 0, $sformatf("%s lane %0d: the tag engine refused %0d COMMIT requests", label, lane, commits_refused[lane]));
    check(events_data[lane] == accepted, $sformatf("%s lane %0d: %0d DATA frame events, %0d frames committed", label, lane, events_data[lane], accepted));
    check(events_dropped[lane] == good_drops, $sformatf("%s lane %0d: %0d dropped events, %0d good frames to drop", label, lane, events_dropped[lane], good_drops));

    // payload dwords in the buffer
    begin
      int copies [int];
      int lost;
      int twice;
      int wrong;
      int refused;
      int stray;
      lost = 0;
      twice = 0;
      wrong = 0;
      refused = 0;
      stray = 0;

      // every half written, by the frame whose dword it carries
      foreach (written[lane][w]) begin
        logic [31:0] dword;
        int k;
        dword = written[lane][w];
        k = -1;
        foreach (sent[lane][f]) begin
          if ((dword == payload_dword(lane, sent[lane][f].serial, int'(dword[15:0]))) && (int'(dword[15:0]) >= sent[lane][f].offset)
              && (int'(dword[15:0]) < sent[lane][f].offset + 4 * sent[lane][f].dwords)) begin
            k = f;
          end
        end
        if (k < 0) begin
          stray++;
          if (stray <= 3) check(1'b0, $sformatf("%s lane %0d: a write carries %h, no dword of a frame sent", label, lane, dword));
        end else if (!sent[lane][k].check_passes) begin
          refused++;
          if (refused <= 3) check(1'b0, $sformatf("%s lane %0d: frame %0d's dword %h written, though its own check fails", label,
                                                  lane, sent[lane][k].serial, dword));
        end else if (sent[lane][k].commits) begin
          if (copies.exists(int'(dword))) begin
            copies[int'(dword)]++;
          end else begin
            copies[int'(dword)] = 1;
          end
        end
      end

      // every dword of a committed frame written once, and there at the end
      foreach (sent[lane][f]) begin
        if (sent[lane][f].commits) begin
          for (int i = 0; i < sent[lane][f].dwords; i++) begin
            int rel;
            int word;
            logic [10:0] addr;
            logic [31:0] got;
            logic [31:0] want;
            rel = sent[lane][f].start_rel + 4 * i;
            word = rel / 8;
            addr = {contexts[sent[lane][f].index].pages[4 * (word / 128) +: 4], 7'(word % 128)};
            got = (rel % 8 == 0) ? memory[lane][addr][63:32] : memory[lane][addr][31:0];
            want = payload_dword(lane, sent[lane][f].serial, sent[lane][f].offset + 4 * i);
            if (break_expected && (f == 0) && (i == 0)) begin
              want = ~want;
            end
            if (!copies.exists(int'(want))) begin
              lost++;
              if (lost <= 3) check(1'b0, $sformatf("%s lane %0d: dword %0d of frame %0d (offset %0d) never written", label, lane, i,
                                                   sent[lane][f].serial, sent[lane][f].offset + 4 * i));
            end else if (copies[int'(want)] > 1) begin
              twice++;
              if (twice <= 3) check(1'b0, $sformatf("%s lane %0d: dword %0d of frame %0d written %0d times", label, lane, i,
                                                    sent[lane][f].serial, copies[int'(want)]));
            end
            if (copies.exists(int'(want)) && (got !== want)) begin
              wrong++;
              if (wrong <= 3) check(1'b0, $sformatf("%s lane %0d: word %0d holds %h where frame %0d's dword %h belongs", label, lane,
                                                    addr, got, sent[lane][f].serial, want));
            end
          end
        end
      end
      check(lost == 0, $sformatf("%s lane %0d: %0d payload dwords of committed frames never written", label, lane, lost));
      check(twice == 0, $sformatf("%s lane %0d: %0d payload dwords written more than once", label, lane, twice));
      check(wrong == 0, $sformatf("%s lane %0d: %0d payload dwords overwritten by another frame", label, lane, wrong));
      check(refused == 0, $sformatf("%s lane %0d: %0d dwords of frames that fail their own check written", label, lane, refused));
      check(stray == 0, $sformatf("%s lane %0d: %0d writes carry no dword that was sent", label, lane, stray));
    end
    check_reports(lane, label);
  endtask

  // Every page report that enters a lane's hold must leave it, or be
  // replaced there by a later report of the same entry and tag, which
  // carries at least as many pages.
  task automatic check_reports(input int lane, input string label);
    int lost;
    lost = 0;
    foreach (reports_in[lane][i]) begin
      bit passed_on;
      passed_on = 1'b0;
      foreach (reports_out[lane][k]) begin
        if ((reports_out[lane][k].cycle > reports_in[lane][i].cycle) && (reports_out[lane][k].entry == reports_in[lane][i].entry)
            && (reports_out[lane][k].tag == reports_in[lane][i].tag) && (reports_out[lane][k].pages >= reports_in[lane][i].pages)) begin
          passed_on = 1'b1;
        end
      end
      if (!passed_on) begin
        lost++;
        if (lost <= 3) check(1'b0, $sformatf("%s lane %0d: report of index %0d with %0d pages, taken at cycle %0d, never passed on",
                                             label, lane, reports_in[lane][i].tag, reports_in[lane][i].pages, reports_in[lane][i].cycle));
      end
    end
    check(lost == 0, $sformatf("%s lane %0d: %0d of %0d page reports never passed on", label, lane, lost, reports_in[lane].size()));
  endtask

  // wait for both lanes to settle after the last frame
  task automatic settle();
    wait_cycles(200);
  endtask

  // tests
  string test_name;

  // frames well apart, no delay: good, wrong offset, damaged TAG, bad CRC
  task automatic test_frames_apart();
    frame_t frames[$];
    $display("test frames_apart: DATA frames 40 cycles apart on lane B, good and bad");
    reset_unit();
    gap_cycles = 40;
    frames.push_back(make_frame(1, "good", 1));
    frames.push_back(make_frame(1, "good", 5));
    frames.push_back(make_frame(1, "wrong_offset", 2));
    frames.push_back(make_frame(1, "good", 2));
    frames.push_back(make_frame(1, "wrong_tag", 3));
    frames.push_back(make_frame(1, "bad_crc", 3));
    frames.push_back(make_frame(1, "good", 0));
    frames.push_back(make_frame(1, "good", 8));
    drive_frames(1, frames);
    settle();
    check_lane(1, "frames apart");
    finish_test("frames_apart");
  endtask

  // a late result and a next frame with a wrong offset
  task automatic test_late_result_wrong_offset();
    $display("test late_result_wrong_offset: frame N-1's check held 0 to 9 cycles, frame N with a wrong offset, then N+1");
    for (int delay = 0; delay < 10; delay++) begin
      frame_t frames[$];
      int errors_before;
      reset_unit();
      gap_cycles = 2;
      frames.push_back(make_frame(1, "good", 1));
      frames.push_back(make_frame(1, "wrong_offset", 1));
      frames.push_back(make_frame(1, "good", 1));
      delay_cycles[1] = delay;
      delay_offsets[1].push_back(frames[0].offset);
      errors_before = errors;
      drive_frames(1, frames);
      settle();
      check_lane(1, $sformatf("delay %0d", delay));
      if (errors != errors_before) begin
        $display("  frame N-1's check held %0d cycles: %0d errors", delay, errors - errors_before);
      end
    end
    finish_test("late_result_wrong_offset");
  endtask

  // a frame end in the cycle of the previous frame's resolve
  task automatic test_end_meets_resolve();
    $display("test end_meets_resolve: frame N-1's check held 0 to 9 cycles, good frame N of 1 to 3 dwords");
    for (int dwords = 1; dwords <= 3; dwords++) begin
      for (int delay = 0; delay < 10; delay++) begin
        frame_t frames[$];
        int errors_before;
        reset_unit();
        gap_cycles = 2;
        frames.push_back(make_frame(1, "good", 1));
        frames.push_back(make_frame(1, "good", dwords));
        frames.push_back(make_frame(1, "good", 1));
        delay_cycles[1] = delay;
        delay_offsets[1].push_back(frames[0].offset);
        errors_before = errors;
        drive_frames(1, frames);
        settle();
        check_lane(1, $sformatf("N of %0d dwords, delay %0d", dwords, delay));
        if (errors != errors_before) begin
          $display("  frame N of %0d dwords, N-1's check held %0d cycles: %0d errors", dwords, delay, errors - errors_before);
        end
      end
    end
    finish_test("end_meets_resolve");
  endtask

  // Short DATA frames back to back on both lanes. The check of every third
  // frame of lane B is held long enough that its result returns after the
  // next frame's header, and the held check of that next frame must not
  // read the context before the commit of the frame ahead has written it.
  localparam int BURST_FRAMES = 12;

  task automatic test_short_frame_burst();
    $display("test short_frame_burst: %0d one-dword DATA frames on each lane, every third check of lane B held 5 or 6 cycles",
             BURST_FRAMES);
    for (int delay = 5; delay <= 6; delay++) begin
      for (int phase = 0; phase < 10; phase++) begin
        frame_t frames [2][$];
        int errors_before;
        reset_unit();
        for (int l = 0; l < 2; l++) begin
          for (int k = 0; k < BURST_FRAMES; k++) begin
            frames[l].push_back(make_frame(l, "good", 1));
          end
        end
        for (int k = 1; k < BURST_FRAMES; k += 3) begin
          delay_offsets[1].push_back(frames[1][k].offset);
        end
        delay_cycles[1] = delay;
        errors_before = errors;
        fork
          begin
            wait_cycles(phase);
            drive_frames(0, frames[0]);
          end
          drive_frames(1, frames[1]);
        join
        settle();
        check(checks_delayed[1] == (BURST_FRAMES + 1) / 3, $sformatf("delay %0d phase %0d: %0d of lane B's checks held", delay,
                                                                 phase, checks_delayed[1]));
        check_lane(0, $sformatf("delay %0d phase %0d", delay, phase));
        check_lane(1, $sformatf("delay %0d phase %0d", delay, phase));
        if (errors != errors_before) begin
          $display("  lane B's checks held %0d cycles, lane A %0d cycles behind: %0d errors", delay, phase, errors - errors_before);
        end
      end
    end
    finish_test("short_frame_burst");
  endtask

  // the bad DATA frame that ends the cycle after its header, port busy
  task automatic test_bad_frame_port_busy();
    $display("test bad_frame_port_busy: header-only DATA frame with a bad CRC, its check held 1 to 4 cycles, then a good frame");
    for (int delay = 1; delay <= 4; delay++) begin
      frame_t frames[$];
      int errors_before;
      reset_unit();
      gap_cycles = 2;
      frames.push_back(make_frame(1, "good", 1));
      frames.push_back(make_frame(1, "bad_crc", 0));
      frames.push_back(make_frame(1, "good", 2));
      frames.push_back(make_frame(1, "good", 1));
      delay_cycles[1] = delay;
      delay_offsets[1].push_back(frames[1].offset);
      errors_before = errors;
      drive_frames(1, frames);
      settle();
      check_lane(1, $sformatf("delay %0d", delay));
      check(checks_delayed[1] == 1, $sformatf("delay %0d: the bad frame's check was never presented", delay));
      if (errors != errors_before) begin
        $display("  the bad frame's check held %0d cycles: %0d errors", delay, errors - errors_before);
      end
    end
    finish_test("bad_frame_port_busy");
  endtask

  // Two writes on lane B whose DATA frames alternate, one payload dword for
  // the first and second_dwords for the second. The check of each frame of
  // the first write is held, and from 4 cycles on the next frame's header,
  // which is the other write's, reaches the check registers before the
  // COMMIT of the frame ahead is taken. Each COMMIT must still carry its own
  // frame's index, TAG and generation.
  localparam int INTERLEAVED_PAIRS = 6;

  task automatic run_interleaved(input string name, input int second_dwords, input int max_delay);
    $display("test %s: %0d frame pairs of two writes alternating on lane B, 1 and %0d dwords, the first write's checks held 0 to %0d cycles",
             name, INTERLEAVED_PAIRS, second_dwords, max_delay);
    for (int delay = 0; delay <= max_delay; delay++) begin
      frame_t frames [2][$];
      int errors_before;
      reset_unit();
      gap_cycles = 2;
      for (int k = 0; k < 2 * INTERLEAVED_PAIRS; k++) begin
        frames[0].push_back(make_frame(0, "good", 1));
      end
      for (int k = 0; k < INTERLEAVED_PAIRS; k++) begin
        frames[1].push_back(make_frame(1, "good", 1));
        frames[1].push_back(make_frame(1, "good", second_dwords, 1'b1));
      end
      for (int k = 0; k < 2 * INTERLEAVED_PAIRS; k += 2) begin
        delay_offsets[1].push_back(frames[1][k].offset);
      end
      delay_cycles[1] = delay;
      errors_before = errors;
      fork
        drive_frames(0, frames[0]);
        drive_frames(1, frames[1]);
      join
      settle();
      check(checks_delayed[1] == ((delay > 0) ? INTERLEAVED_PAIRS : 0), $sformatf("delay %0d: %0d of the first write's checks held",
                                                                              delay, checks_delayed[1]));
      check(contexts[INDEX[1]].next_rel == 4 * INTERLEAVED_PAIRS, $sformatf("delay %0d: the first write's context ends at %0d",
                                                                         delay, contexts[INDEX[1]].next_rel));
      check(contexts[OTHER_INDEX].next_rel == 4 * second_dwords * INTERLEAVED_PAIRS,
            $sformatf("delay %0d: the second write's context ends at %0d", delay, contexts[OTHER_INDEX].next_rel));
      check_lane(0, $sformatf("delay %0d", delay));
      check_lane(1, $sformatf("delay %0d", delay));
      if (errors != errors_before) begin
        $display("  the first write's checks held %0d cycles: %0d errors", delay, errors - errors_before);
      end
    end
    finish_test(name);
  endtask

  // The last 48 bytes of three 1 KB writes on lane B, whose DATA frames of
  // 1 to 5 dwords come in turn, with lane A's write in 4-dword frames
  // alongside. The check of each frame of the first write is held 0 to 4
  // cycles, so that reports of the other two writes can fill both entries
  // of the hold when a report of the third arrives. Each write's last
  // report is the one that passes its page on.
  localparam logic [5:0] TURN_INDEX [3] = '{6'd41, 6'd17, 6'd29};
  localparam logic [15:0] TURN_TAG [3] = '{16'h2B02, 16'h2B77, 16'h2B4C};
  localparam logic [9:0] TURN_GEN [3] = '{10'h0C5, 10'h0C6, 10'h0C7};
  localparam logic [15:0] TURN_PAGES [3] = '{16'h0005, 16'h0008, 16'h000B};
  localparam int TURN_BASE_KB [3] = '{0, 2, 4};
  localparam int TURN_SENT_REL = 976;
  localparam int TURN_PATTERNS = 40;

  task automatic test_three_commands_in_turn();
    int rounds;
    int failing;
    int check_wait;
    int commit_wait;
    $display("test three_commands_in_turn: the last 48 bytes of three 1 KB writes in turn on lane B, frames of 1 to 5 dwords, the first write's checks held 0 to 4 cycles");
    rounds = 0;
    failing = 0;
    check_wait = 0;
    commit_wait = 0;
    for (int pattern = 0; pattern < TURN_PATTERNS; pattern++) begin
      for (int delay = 0; delay <= 4; delay++) begin
        frame_t frames [2][$];
        int left [3];
        int errors_before;
        int k;
        int unsigned state;
        string label;
        label = $sformatf("pattern %0d delay %0d", pattern, delay);
        reset_unit();
        gap_cycles = 2;

        // one-page contexts, each with all but its last 48 bytes in
        for (int w = 0; w < 3; w++) begin
          contexts[TURN_INDEX[w]] = '{1'b1, TURN_TAG[w], TURN_GEN[w], 1, TURN_BASE_KB[w], TURN_PAGES[w], 1, TURN_SENT_REL};
          next_offset[TURN_INDEX[w]] = 1024 * TURN_BASE_KB[w] + TURN_SENT_REL;
          expected_rel[TURN_INDEX[w]] = TURN_SENT_REL;
          left[w] = (1024 - TURN_SENT_REL) / 4;
        end

        // frames in turn, lengths from a fixed sequence for each pattern
        state = 32'(pattern) * 32'd2654435761 + 32'd1;
        k = 0;
        while (left[0] + left[1] + left[2] > 0) begin
          int w;
          int dwords;
          w = k % 3;
          state = state * 32'd1103515245 + 32'd12345;
          dwords = 1 + int'(state[27:16] % 5);
          if (dwords > left[w]) begin
            dwords = left[w];
          end
          if (dwords > 0) begin
            frames[1].push_back(make_context_frame(1, TURN_INDEX[w], "good", dwords));
            left[w] -= dwords;
            if (w == 0) begin
              delay_offsets[1].push_back(frames[1][$].offset);
            end
          end
          k++;
        end
        for (int f = 0; f < 16; f++) begin
          frames[0].push_back(make_frame(0, "good", 4));
        end
        delay_cycles[1] = delay;
        errors_before = errors;
        fork
          drive_frames(0, frames[0]);
          drive_frames(1, frames[1]);
        join
        settle();

        // each write complete and its page passed on
        for (int w = 0; w < 3; w++) begin
          int last_pages;
          last_pages = -1;
          foreach (reports_out[1][r]) begin
            if (reports_out[1][r].tag == TURN_INDEX[w]) begin
              last_pages = int'(reports_out[1][r].pages);
            end
          end
          check(contexts[TURN_INDEX[w]].next_rel == 1024, $sformatf("%s: write %0d's context ends at %0d, expected 1024", label, w,
                                                                   contexts[TURN_INDEX[w]].next_rel));
          check(last_pages == 1, $sformatf("%s: write %0d's last report passed on gives %0d pages, expected 1", label, w, last_pages));
        end
        check_lane(0, label);
        check_lane(1, label);

        // the waits stay inside the Specification's bounds
        check(wait_most[1][REQ_CHECK] <= 5, $sformatf("%s: a CHECK of lane B waited %0d cycles at the port, the bound is 5", label,
                                                      wait_most[1][REQ_CHECK]));
        check(wait_most[1][REQ_COMMIT] <= 8, $sformatf("%s: a COMMIT of lane B waited %0d cycles at the port, the bound is 8", label,
                                                       wait_most[1][REQ_COMMIT]));
        if (wait_most[1][REQ_CHECK] > check_wait) begin
          check_wait = wait_most[1][REQ_CHECK];
        end
        if (wait_most[1][REQ_COMMIT] > commit_wait) begin
          commit_wait = wait_most[1][REQ_COMMIT];
        end
        rounds++;
        if (errors != errors_before) begin
          failing++;
          $display("  frame pattern %0d, the first write's checks held %0d cycles: %0d errors", pattern, delay, errors - errors_before);
        end
      end
    end
    $display("  %0d rounds, %0d with errors, lane B's requests waited at most %0d cycles with a CHECK and %0d with a COMMIT", rounds,
             failing, check_wait, commit_wait);
    finish_test("three_commands_in_turn");
  endtask

  initial begin
    if ($test$plusargs("break_expected")) begin
      break_expected = 1'b1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    for (int l = 0; l < 2; l++) begin
      rx_valid[l] = 1'b0;
      rx_first[l] = 1'b0;
      rx_end[l] = 1'b0;
      rx_good[l] = 1'b0;
      rx_data[l] = '0;
      delay_cycles[l] = 0;
      delay_offsets[l].delete();
    end
    wait_cycles(4);

    if ((test_name == "all") || (test_name == "frames_apart")) test_frames_apart();
    if ((test_name == "all") || (test_name == "late_result_wrong_offset")) test_late_result_wrong_offset();
    if ((test_name == "all") || (test_name == "end_meets_resolve")) test_end_meets_resolve();
    if ((test_name == "all") || (test_name == "short_frame_burst")) test_short_frame_burst();
    if ((test_name == "all") || (test_name == "bad_frame_port_busy")) test_bad_frame_port_busy();
    if ((test_name == "all") || (test_name == "interleaved_commands")) run_interleaved("interleaved_commands", 8, 7);
    if ((test_name == "all") || (test_name == "interleaved_short_frames")) run_interleaved("interleaved_short_frames", 2, 6);
    if ((test_name == "all") || (test_name == "three_commands_in_turn")) test_three_commands_in_turn();
    if ((passed + failed) == 0) begin
      $display("FAIL unknown test %s", test_name);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #(64'(CORE_PERIOD) * 400000);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
