// Frame assembly

module ssp_frame_assembly
  import ssp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      lane_down,

  // link receive side
  input  logic                      rx_valid,
  input  logic [31:0]               rx_data,
  input  logic                      rx_first,
  input  logic                      rx_end,
  input  logic                      rx_good,
  output logic                      rx_credit_ok,
  input  logic [1:0]                credits_outstanding,

  // speculative tag
  output logic                      pick_req,
  input  logic                      pick_ok,
  input  logic [TAG_BITS-1:0]       pick_index,
  output logic                      unpick_valid,
  output logic [TAG_BITS-1:0]       unpick_index,
  output logic                      unpick_late_valid,
  output logic [TAG_BITS-1:0]       unpick_late_index,

  // tag engine requests and results
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [1:0]                req_op,
  output logic [TAG_BITS-1:0]       req_index,
  output logic [15:0]               req_tag,
  output logic [GEN_BITS-1:0]       req_gen,
  output logic [31:0]               req_value,
  input  logic                      check_valid,
  input  logic                      check_accept,
  input  logic [15:0]               check_pages,
  input  logic [12:0]               check_next_rel,
  input  logic [12:0]               check_bytes,
  input  logic                      commit_valid,
  input  logic                      commit_ok,
  input  logic                      complete_valid,
  input  logic [4:0]                complete_entry,
  input  logic [TAG_BITS-1:0]       complete_tag,
  input  logic [2:0]                complete_pages,

  // complete pages to the resequencer
  output logic                      done_valid,
  output logic [4:0]                done_entry,
  output logic [TAG_BITS-1:0]       done_tag,
  output logic [2:0]                done_pages,

  // TASK SET FULL places
  output logic                      tsf_push,
  output logic [15:0]               tsf_tag,
  input  logic [1:0]                tsf_used,

  // data buffer write port
  output logic                      wr_valid,
  input  logic                      wr_ready,
  output logic [WORD_ADDR_BITS-1:0] wr_addr,
  output logic [63:0]               wr_data,
  output logic [1:0]                wr_mask,

  // events
  output logic                      ev_command,
  output logic                      ev_data_frame,
  output logic                      ev_data_dropped
);

  localparam logic [1:0] REQ_ALLOC = 2'd0;
  localparam logic [1:0] REQ_CHECK = 2'd1;
  localparam logic [1:0] REQ_COMMIT = 2'd2;
  localparam int QUEUE_DEPTH = 8;
  localparam int SETTLE_CYCLES = 12;
  localparam int HOLD_DEPTH = 5;
  localparam logic [10:0] CMD_SLOT_BASE = 11'd1536;

  // frame header
  logic [8:0]          dword_count;
  logic [8:0]          index_now;
  logic                in_frame;
  logic                is_command;
  logic                is_data;
  logic                has_tag;
  logic [TAG_BITS-1:0] cmd_index;
  logic [15:0]         hdr_tag;
  logic [15:0]         hdr_transfer_tag;
  logic                odd_start;
  logic                check_issued;
  logic                cdb_write10;
  logic                cdb_write16;
  logic [7:0]          cdb_byte7;
  logic [7:0]          cdb_byte8;
  logic [15:0]         cdb_bytes10;
  logic [15:0]         cdb_word12;
  logic [31:0]         write_blocks;
  logic [22:0]         blocks_clamped;
  logic [21:0]         write_pages;
  logic                writes_frame;
  logic                payload;
  logic                command_whole;

  // packer
  logic                half_valid;
  logic [31:0]         half_data;
  logic                push;
  logic [63:0]         push_data;
  logic [1:0]          push_mask;
  logic                push_last;
  logic                frame_id;

  // word queue
  logic [63:0]         queue_data [QUEUE_DEPTH];
  logic [1:0]          queue_mask [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [QUEUE_DEPTH-1:0] queue_frame;
  logic [3:0]          queue_head;
  logic [3:0]          queue_tail;
  logic [3:0]          queue_count;
  logic                pop;
  logic                head_last;
  logic                head_frame;
  logic [1:0]          head_mask;

  // per frame write decisions
  logic [1:0]          decision_valid;
  logic [1:0]          decision_accept;
  logic [1:0]          decision_command;
  logic [TAG_BITS-1:0] decision_index [2];
  logic [15:0]         decision_pages [2];
  logic [9:0]          decision_start [2];
  logic [9:0]          decision_limit [2];
  logic                check_frame;
  logic [9:0]          words_done;
  logic [9:0]          word_rel;
  logic                head_ready;
  logic                head_writes;
  logic                out_free;
  logic [WORD_ADDR_BITS-1:0] head_addr;
  logic [1:0]          finished;

  // requests
  logic                check_want;
  logic [TAG_BITS-1:0] check_index;
  logic [GEN_BITS-1:0] check_gen;
  logic [15:0]         check_tag;
  logic [31:0]         check_offset;
  logic                check_open;
  logic                check_held;
  logic                check_taken;
  logic                check_room;
  logic                data_header;
  logic                check_issued_pending;
  logic                issued_frame;
  logic [TAG_BITS-1:0] issued_index;
  logic [GEN_BITS-1:0] issued_gen;
  logic [15:0]         issued_tag;
  logic                result_known;
  logic                result_accept;
  logic [12:0]         result_next_rel;
  logic [12:0]         result_bytes;
  logic                action_want;
  logic [TAG_BITS-1:0] action_index;
  logic [15:0]         action_tag;
  logic [31:0]         action_value;
  logic                command_alloc;
  logic                data_end;
  logic                end_held;
  logic                end_ended;
  logic                end_good;
  logic [8:0]          end_dwords;
  logic                held_ended;
  logic                held_good;
  logic [8:0]          held_dwords;
  logic [12:0]         end_rel;
  logic                end_fits;
  logic                decided;
  logic                result_now;
  logic                frame_accept;
  logic [12:0]         frame_next_rel;
  logic [12:0]         frame_bytes;
  logic                frame_commits;
  logic                commit_want;
  logic                commit_taken;
  logic                resolve;

  // completions waiting for their words to reach the banks
  logic [4:0]          hold_entry [HOLD_DEPTH];
  logic [TAG_BITS-1:0] hold_tag [HOLD_DEPTH];
  logic [2:0]          hold_pages [HOLD_DEPTH];
  logic [4:0]          hold_words [HOLD_DEPTH];
  logic [3:0]          hold_settle [HOLD_DEPTH];
  logic [2:0]          hold_head;
  logic [2:0]          hold_tail;
  logic [2:0]          hold_newest;
  logic [2:0]          hold_count;
  logic [4:0]          words_outstanding;
  logic                hold_same;
  logic                hold_append;
  logic                hold_leaves;

  // header decode
  assign index_now = rx_first ? 9'd0 : dword_count;
  assign payload = rx_valid && in_frame && (index_now >= 9'd6);
  assign writes_frame = (is_command && has_tag) || (is_data && check_issued);
  assign command_whole = dword_count >= 9'd13;
  assign pick_req = rx_valid && rx_first && !lane_down && (rx_data[31:24] == FT_COMMAND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dword_count <= '0;
      in_frame <= 1'b0;
      is_command <= 1'b0;
      is_data <= 1'b0;
      has_tag <= 1'b0;
      check_issued <= 1'b0;
    end else if (lane_down) begin
      dword_count <= '0;
      in_frame <= 1'b0;
      is_command <= 1'b0;
      is_data <= 1'b0;
      has_tag <= 1'b0;
      check_issued <= 1'b0;
    end else if (rx_valid && (rx_first || in_frame)) begin
      // Saturate on this dword's index, not on the count left by the last
      // frame, so a frame past 511 dwords cannot hold the count at the top.
      if (index_now != 9'h1FF) begin
        dword_count <= index_now + 9'd1;
      end
      if (rx_first) begin
        in_frame <= 1'b1;
        is_command <= rx_data[31:24] == FT_COMMAND;
        is_data <= rx_data[31:24] == FT_DATA;
        has_tag <= pick_ok;
        check_issued <= 1'b0;
      end
      if (is_data && (index_now == 9'd5)) begin
        check_issued <= check_room;
      end
    end else if (rx_end) begin
      in_frame <= 1'b0;
      has_tag <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid && rx_first) begin
      cmd_index <= pick_index;
    end
    if (rx_valid && in_frame) begin
      case (index_now)
        9'd4: begin
          hdr_tag <= rx_data[31:16];
          hdr_transfer_tag <= rx_data[15:0];
        end
        9'd5: odd_start <= rx_data[2];
        9'd9: begin
          cdb_write10 <= rx_data[31:24] == OP_WRITE10;
          cdb_write16 <= rx_data[31:24] == OP_WRITE16;
        end
        9'd10: cdb_byte7 <= rx_data[7:0];
        9'd11: begin
          cdb_byte8 <= rx_data[31:24];
          cdb_bytes10 <= rx_data[15:0];
        end
        9'd12: cdb_word12 <= rx_data[31:16];
        default: begin
        end
      endcase
    end
  end

  // transfer length of a WRITE, in 512-byte blocks
  always_comb begin
    if (cdb_write10) begin
      write_blocks = {16'd0, cdb_byte7, cdb_byte8};
    end else if (cdb_write16) begin
      write_blocks = {cdb_bytes10, cdb_word12};
    end else begin
      write_blocks = '0;
    end
    if ((write_blocks[31:23] != '0) || (write_blocks[22:1] == '1)) begin
      blocks_clamped = 23'h7FFFFE;
    end else begin
      blocks_clamped = write_blocks[22:0];
    end
    write_pages = blocks_clamped[22:1] + 22'(blocks_clamped[0]);
  end

  // pack dwords in pairs, with an odd start or end in its own half
  always_comb begin
    push = 1'b0;
    push_data = {half_data, rx_data};
    push_mask = 2'b11;
    push_last = 1'b0;
    if (payload && writes_frame && (!is_command || (index_now <= 9'd12))) begin
      if (half_valid) begin
        push = 1'b1;
      end else if (is_data && (index_now == 9'd6) && odd_start) begin
        push = 1'b1;
        push_data = {32'd0, rx_data};
        push_mask = 2'b01;
      end
    end else if (rx_end && in_frame && writes_frame) begin
      push = 1'b1;
      push_last = 1'b1;
      push_data = {half_data, 32'd0};
      if (!half_valid) begin
        push_mask = 2'b00;
      end else if (!is_command) begin
        push_mask = 2'b10;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      frame_id <= 1'b0;
    end else if (lane_down) begin
      half_valid <= 1'b0;
      frame_id <= 1'b0;
    end else begin
      if (push) begin
        half_valid <= 1'b0;
      end else if (payload && writes_frame && (!is_command || (index_now <= 9'd12))) begin
        half_valid <= 1'b1;
      end
      if (push && push_last) begin
        frame_id <= !frame_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (payload) begin
      half_data <= rx_data;
    end
  end

  // word queue, each entry behind its own clock gate
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry_data;
    logic [1:0]  entry_mask;
    logic        entry_last;
    logic        entry_frame;

    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(push && (queue_tail[2:0] == 3'(e))),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_mask <= push_mask;
      entry_last <= push_last;
      entry_frame <= frame_id;
    end

    assign queue_data[e] = entry_data;
    assign queue_mask[e] = entry_mask;
    assign queue_last[e] = entry_last;
    assign queue_frame[e] = entry_frame;
  end

  assign head_last = queue_last[queue_head[2:0]];
  assign head_frame = queue_frame[queue_head[2:0]];
  assign head_mask = queue_mask[queue_head[2:0]];

  // writer: place the head word once its frame is decided
  assign word_rel = decision_start[head_frame] + words_done;
  assign head_ready = (queue_count != '0) && decision_valid[head_frame] && !lane_down;
  assign out_free = !wr_valid || wr_ready;

  always_comb begin
    if (decision_command[head_frame]) begin
      head_writes = decision_accept[head_frame] && (words_done < 10'd4);
      head_addr = CMD_SLOT_BASE + {3'd0, decision_index[head_frame], 2'd0} + 11'(words_done[1:0]);
    end else begin
      head_writes = decision_accept[head_frame] && (head_mask != 2'b00) && (word_rel < decision_limit[head_frame]);
      head_addr = {decision_pages[head_frame][4*word_rel[8:7] +: 4], word_rel[6:0]};
    end
  end

  assign pop = head_ready && (!head_writes || out_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      words_done <= '0;
      wr_valid <= 1'b0;
    end else if (lane_down) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      words_done <= '0;
      if (wr_ready) begin
        wr_valid <= 1'b0;
      end
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
      if (pop) begin
        words_done <= head_last ? 10'd0 : words_done + 10'd1;
      end
      if (pop && head_writes) begin
        wr_valid <= 1'b1;
      end else if (wr_ready) begin
        wr_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && head_writes) begin
      wr_addr <= head_addr;
      wr_data <= queue_data[queue_head[2:0]];
      wr_mask <= decision_command[head_frame] ? 2'b11 : head_mask;
    end
  end

  // decisions: a COMMAND slot at once, DATA after the context check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= '0;
    end else if (lane_down) begin
      decision_valid <= '0;
    end else begin
      if (pop && head_last) begin
        decision_valid[head_frame] <= 1'b0;
      end
      if (rx_valid && rx_first && pick_ok) begin
        decision_valid[frame_id] <= 1'b1;
      end
      if (check_valid && check_issued_pending) begin
        decision_valid[issued_frame] <= 1'b1;
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_decision
    logic                decision_clk;
    logic                from_command;

    assign from_command = rx_valid && rx_first && pick_ok && (frame_id == 1'(f));

    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(from_command || (check_valid && check_issued_pending && (issued_frame == 1'(f)))),
      .test_enable(test_mode),
      .gclk(decision_clk)
    );

    logic                saved_accept;
    logic                saved_command;
    logic [TAG_BITS-1:0] saved_index;
    logic [15:0]         saved_pages;
    logic [9:0]          saved_start;
    logic [9:0]          saved_limit;

    always_ff @(posedge decision_clk) begin
      saved_accept <= from_command || check_accept;
      saved_command <= from_command;
      saved_index <= pick_index;
      saved_pages <= check_pages;
      saved_start <= from_command ? 10'd0 : check_next_rel[12:3];
      saved_limit <= check_bytes[12:3];
    end

    assign decision_accept[f] = saved_accept;
    assign decision_command[f] = saved_command;
    assign decision_index[f] = saved_index;
    assign decision_pages[f] = saved_pages;
    assign decision_start[f] = saved_start;
    assign decision_limit[f] = saved_limit;
  end


  // requests to the tag engine: an allocation first, then a commit, then a check

  // A lane has one DATA check open, from its request to its frame's resolve.
  // The next header's check waits in the check registers, and only the
  // held frame's length and CRC flag wait beside it if that frame ends
  // first, so the payload of every frame goes on into the word queue.
  assign check_open = check_issued_pending || result_known;
  assign check_held = check_open;

  // A frame resolves once its own result and its own end are both in, on
  // the result as it arrives or as it was kept. A commit resolves it when
  // the tag engine takes the request, so the next check always reads the
  // context that the commit wrote.
  assign result_now = check_valid && check_issued_pending;
  assign frame_accept = result_known ? result_accept : check_accept;
  assign frame_next_rel = result_known ? result_next_rel : check_next_rel;
  assign frame_bytes = result_known ? result_bytes : check_bytes;
  assign end_rel = frame_next_rel + {2'd0, end_dwords[8:0], 2'd0} - 13'd24;
  assign end_fits = (end_dwords > 9'd6) && (end_rel <= frame_bytes);
  assign decided = (result_known || result_now) && end_ended;
  assign frame_commits = end_good && frame_accept && end_fits;
  assign commit_want = decided && frame_commits;
  assign req_valid = action_want || commit_want || (check_want && !check_held);
  assign req_op = action_want ? REQ_ALLOC : (commit_want ? REQ_COMMIT : REQ_CHECK);
  assign req_index = action_want ? action_index : (commit_want ? issued_index : check_index);
  assign req_tag = action_want ? action_tag : (commit_want ? issued_tag : check_tag);
  assign req_gen = action_want ? '0 : (commit_want ? issued_gen : check_gen);
  assign req_value = action_want ? action_value : (commit_want ? {6'd0, frame_next_rel, end_rel} : check_offset);
  assign check_taken = check_want && !check_held && !action_want && req_ready;
  assign commit_taken = commit_want && !action_want && req_ready;
  assign resolve = commit_taken || (decided && !frame_commits);

  // A header finds room for its check only where no other check waits, and
  // a DATA frame without room is not written.
  assign data_header = rx_valid && in_frame && is_data && (index_now == 9'd5);
  assign check_room = !check_want || check_taken;
  assign data_end = rx_end && in_frame && is_data && check_issued;
  assign end_held = check_want && !check_taken;
  assign command_alloc = rx_end && in_frame && is_command && has_tag && rx_good && command_whole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_want <= 1'b0;
      check_issued_pending <= 1'b0;
      check_frame <= 1'b0;
      issued_frame <= 1'b0;
      result_known <= 1'b0;
      end_ended <= 1'b0;
      held_ended <= 1'b0;
      action_want <= 1'b0;
      tsf_push <= 1'b0;
      ev_command <= 1'b0;
      ev_data_frame <= 1'b0;
      ev_data_dropped <= 1'b0;
      unpick_valid <= 1'b0;
      unpick_late_valid <= 1'b0;
    end else if (lane_down) begin
      check_want <= 1'b0;
      check_issued_pending <= 1'b0;
      result_known <= 1'b0;
      end_ended <= 1'b0;
      held_ended <= 1'b0;
      action_want <= 1'b0;
      tsf_push <= 1'b0;
      ev_command <= 1'b0;
      ev_data_frame <= 1'b0;
      ev_data_dropped <= 1'b0;
      unpick_valid <= has_tag;
      unpick_late_valid <= action_want;
    end else begin
      ev_command <= rx_end && in_frame && is_command && rx_good && command_whole;
      ev_data_frame <= commit_valid && commit_ok;
      ev_data_dropped <= (commit_valid && !commit_ok) || (decided && end_good && !frame_commits);
      tsf_push <= rx_end && in_frame && is_command && !has_tag && rx_good && command_whole;
      unpick_valid <= rx_end && in_frame && is_command && has_tag && !(rx_good && command_whole);
      unpick_late_valid <= 1'b0;

      // check requested, taken and answered
      if (check_taken) begin
        check_want <= 1'b0;
        check_issued_pending <= 1'b1;
        issued_frame <= check_frame;
      end
      if (data_header && check_room) begin
        check_want <= 1'b1;
        check_frame <= frame_id;
      end
      if (result_now) begin
        check_issued_pending <= 1'b0;
      end
      if (resolve) begin
        result_known <= 1'b0;
      end else if (result_now) begin
        result_known <= 1'b1;
      end

      // frame ends, the held frame's end moving up with its check
      if (resolve) begin
        end_ended <= 1'b0;
      end
      if (check_taken && held_ended) begin
        end_ended <= 1'b1;
        held_ended <= 1'b0;
      end
      if (data_end && end_held) begin
        held_ended <= 1'b1;
      end else if (data_end) begin
        end_ended <= 1'b1;
      end

      // allocation of a whole COMMAND frame's tag
      if (action_want && req_ready) begin
        action_want <= 1'b0;
      end
      if (command_alloc) begin
        action_want <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_header && check_room) begin
      check_index <= hdr_transfer_tag[5:0];
      check_gen <= hdr_transfer_tag[15:6];
      check_tag <= hdr_tag;
      check_offset <= rx_data;
    end
    if (check_taken) begin
      issued_index <= check_index;
      issued_gen <= check_gen;
      issued_tag <= check_tag;
    end
    if (check_valid && check_issued_pending) begin
      result_accept <= check_accept;
      result_next_rel <= check_next_rel;
      result_bytes <= check_bytes;
    end
    if (check_taken && held_ended) begin
      end_good <= held_good;
      end_dwords <= held_dwords;
    end
    if (data_end && end_held) begin
      held_good <= rx_good;
      held_dwords <= dword_count;
    end else if (data_end) begin
      end_good <= rx_good;
      end_dwords <= dword_count;
    end
    if (rx_end && in_frame) begin
      tsf_tag <= hdr_tag;
    end
    if (command_alloc) begin
      action_index <= cmd_index;
      action_tag <= hdr_tag;
      action_value <= {9'd0, blocks_clamped[0], write_pages};
    end
    if (lane_down) begin
      unpick_index <= cmd_index;
      unpick_late_index <= action_index;
    end else if (rx_end && in_frame && is_command) begin
      unpick_index <= cmd_index;
    end
  end

  // credit only with a free TASK SET FULL place behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_credit_ok <= 1'b0;
    end else begin
      rx_credit_ok <= !lane_down && ((3'(credits_outstanding) + 3'(tsf_used) + 3'(tsf_push)) < 3'(CREDIT_MAX));
    end
  end

  // Hold each complete page report until the words before it have left the
  // write port, and then for SETTLE_CYCLES more: a word can wait behind
  // another in the buffer's port queue and for the bank, up to 12 cycles
  // from the port to the macro, and only then may the target port read it.
  assign words_outstanding = 5'(queue_count) + 5'(wr_valid);
  // Count finished words a cycle late, which only holds a report longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      finished <= 2'(pop && !head_writes) + 2'(wr_valid && wr_ready);
    end
  end

  // The hold is a ring of places, passed on oldest first. A report of the
  // entry and tag of the newest held report replaces it, since each report
  // gives the pages complete so far. Five places are enough because a
  // report leaves within 30 cycles and one lane's commits give at most five
  // reports in that time, whatever the commands.
  assign hold_newest = (hold_tail == 3'd0) ? 3'(HOLD_DEPTH - 1) : hold_tail - 3'd1;
  assign hold_same = complete_valid && (hold_count != 3'd0) && (hold_entry[hold_newest] == complete_entry)
    && (hold_tag[hold_newest] == complete_tag);
  assign hold_append = complete_valid && !hold_same;
  assign hold_leaves = (hold_count != 3'd0) && (hold_words[hold_head] == '0) && (hold_settle[hold_head] == '0)
    && !(hold_same && (hold_count == 3'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_head <= '0;
      hold_tail <= '0;
      hold_count <= '0;
      done_valid <= 1'b0;
      done_entry <= '0;
      done_tag <= '0;
      done_pages <= '0;
      for (int h = 0; h < HOLD_DEPTH; h++) begin
        hold_entry[h] <= '0;
        hold_tag[h] <= '0;
        hold_pages[h] <= '0;
        hold_words[h] <= '0;
        hold_settle[h] <= '0;
      end
    end else if (lane_down) begin
      hold_head <= '0;
      hold_tail <= '0;
      hold_count <= '0;
      done_valid <= 1'b0;
    end else begin
      // count down the words ahead, then the settle cycles
      for (int h = 0; h < HOLD_DEPTH; h++) begin
        if (hold_words[h] > 5'(finished)) begin
          hold_words[h] <= hold_words[h] - 5'(finished);
        end else begin
          hold_words[h] <= '0;
          if (hold_settle[h] != '0) begin
            hold_settle[h] <= hold_settle[h] - 4'd1;
          end
        end
      end

      // pass on the oldest report
      done_valid <= hold_leaves;
      if (hold_leaves) begin
        done_entry <= hold_entry[hold_head];
        done_tag <= hold_tag[hold_head];
        done_pages <= hold_pages[hold_head];
        hold_head <= (hold_head == 3'(HOLD_DEPTH - 1)) ? 3'd0 : hold_head + 3'd1;
      end

      // take the new report, in the newest place or the next one
      for (int h = 0; h < HOLD_DEPTH; h++) begin
        if ((hold_same && (hold_newest == 3'(h))) || (hold_append && (hold_tail == 3'(h)))) begin
          hold_entry[h] <= complete_entry;
          hold_tag[h] <= complete_tag;
          hold_pages[h] <= complete_pages;
          hold_words[h] <= words_outstanding;
          hold_settle[h] <= 4'(SETTLE_CYCLES);
        end
      end
      if (hold_append) begin
        hold_tail <= (hold_tail == 3'(HOLD_DEPTH - 1)) ? 3'd0 : hold_tail + 3'd1;
      end
      hold_count <= hold_count + 3'(hold_append) - 3'(hold_leaves);
    end
  end

  // the receive path cannot stall, so the queues must never fill
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  queue_room: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !push || (queue_count != 4'(QUEUE_DEPTH)) || pop);
  hold_room: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !complete_valid || hold_same || (hold_count != 3'(HOLD_DEPTH)) || hold_leaves);
  decision_free: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(check_valid && check_issued_pending && decision_valid[issued_frame] && !(pop && head_last && (head_frame == issued_frame))));

  // one allocation, one open check and one end of each kind at a time
  one_action: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(action_want && !req_ready && command_alloc));
  check_room_kept: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(data_header && !check_room));
  one_open: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(check_taken && check_open));
  no_resolve_lost: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(data_end && !end_held && end_ended && !resolve));
  end_with_check: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(end_ended && !check_open));
  commit_first: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(check_taken && (commit_want || resolve)));
  end_apart: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(rx_end && rx_valid && rx_first));
  // verilator lint_on SYNCASYNCNET

endmodule
