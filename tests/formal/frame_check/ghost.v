// Frame assembly checker

module frame_ghost (
  input wire        clk,
  input wire        rst_n,
  input wire        lane_down,
  input wire        rx_valid,
  input wire [7:0]  rx_type,
  input wire [31:0] rx_offset,
  input wire        rx_first,
  input wire        rx_end,
  input wire        rx_good,
  input wire        pick_ok,
  input wire        req_valid,
  input wire        req_ready,
  input wire [1:0]  req_op,
  input wire [31:0] req_value,
  input wire        check_valid,
  input wire        check_accept,
  input wire [12:0] check_next_rel,
  input wire [12:0] check_bytes,
  input wire        resolve,
  input wire        push,
  input wire        pop,
  input wire [3:0]  queue_count
);

  localparam [7:0] FT_DATA = 8'h01;
  localparam [7:0] FT_COMMAND = 8'h06;
  localparam [1:0] REQ_ALLOC = 2'd0;
  localparam [1:0] REQ_CHECK = 2'd1;
  localparam [1:0] REQ_COMMIT = 2'd2;
  localparam [1:0] RESOLVE_WAIT = 2'd2;
  localparam [1:0] COMMIT_WAIT = 2'd2;

  // frame as the lane delivers it
  reg       frame_open;
  reg       frame_data;
  reg       frame_command;
  reg       frame_tag;
  reg       frame_checked;
  reg [8:0] dword_count;

  wire live = rst_n && !lane_down;
  wire dword_taken = live && rx_valid && (rx_first || frame_open);
  wire header_now = dword_taken && !rx_first && frame_data && (dword_count == 9'd5);
  wire data_end = live && rx_end && frame_open && frame_data && frame_checked;
  wire command_end = live && rx_end && frame_open && frame_command && frame_tag && rx_good && (dword_count >= 9'd13);

  // requests at the port
  wire check_request = req_valid && (req_op == REQ_CHECK);
  wire commit_request = req_valid && (req_op == REQ_COMMIT);
  wire alloc_request = req_valid && (req_op == REQ_ALLOC);
  wire check_taken = live && check_request && req_ready;
  wire commit_taken = live && commit_request && req_ready;
  wire alloc_taken = live && alloc_request && req_ready;

  // Number the DATA headers that find room, their checks and their results.
  // A header finds room while no other header waits for its check to be
  // taken, and a frame without room is not written.
  reg [3:0] header_id;
  reg [3:0] checked_id;
  reg [3:0] answered_id;
  reg [3:0] resolved_id;
  reg [3:0] rtl_resolved_id;
  reg [2:0] flight_count;
  reg [2:0] stale_count;

  wire       header_has_room = (header_id == checked_id) || check_taken;
  wire [3:0] next_header_id = header_id + 4'd1;
  wire [3:0] next_check_id = checked_id + 4'd1;
  wire [3:0] next_answer_id = answered_id + 4'd1;
  wire       fresh_result = live && check_valid && (stale_count == 3'd0);
  wire [2:0] flight_next = flight_count + (check_taken ? 3'd1 : 3'd0) - (check_valid ? 3'd1 : 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_data <= 1'b0;
      frame_command <= 1'b0;
      frame_tag <= 1'b0;
      frame_checked <= 1'b0;
      dword_count <= 9'd0;
    end else if (lane_down) begin
      frame_open <= 1'b0;
      frame_checked <= 1'b0;
    end else if (dword_taken) begin
      if (rx_first) begin
        frame_open <= 1'b1;
        frame_data <= rx_type == FT_DATA;
        frame_command <= rx_type == FT_COMMAND;
        frame_tag <= pick_ok;
        frame_checked <= 1'b0;
        dword_count <= 9'd1;
      end else if (dword_count != 9'h1FF) begin
        dword_count <= dword_count + 9'd1;
      end
      if (header_now) begin
        frame_checked <= header_has_room;
      end
    end else if (rx_end) begin
      frame_open <= 1'b0;
    end
  end

  // DATA frames by the parity of their number: header offset, result, end
  reg [31:0] slot_offset [0:1];
  reg        slot_result [0:1];
  reg        slot_accept [0:1];
  reg [12:0] slot_next_rel [0:1];
  reg [12:0] slot_bytes [0:1];
  reg        slot_ended [0:1];
  reg        slot_good [0:1];
  reg [8:0]  slot_dwords [0:1];

  always @(posedge clk) begin
    if (fresh_result) begin
      slot_result[next_answer_id[0]] <= 1'b1;
      slot_accept[next_answer_id[0]] <= check_accept;
      slot_next_rel[next_answer_id[0]] <= check_next_rel;
      slot_bytes[next_answer_id[0]] <= check_bytes;
    end
    if (data_end) begin
      slot_ended[header_id[0]] <= 1'b1;
      slot_good[header_id[0]] <= rx_good;
      slot_dwords[header_id[0]] <= dword_count;
    end
    if (header_now && header_has_room) begin
      slot_offset[next_header_id[0]] <= rx_offset;
      slot_result[next_header_id[0]] <= 1'b0;
      slot_ended[next_header_id[0]] <= 1'b0;
    end
  end

  // The oldest frame not yet resolved decides once its own end is in and
  // its own result is in or arriving. It resolves then if it drops, or when
  // its commit is taken.
  wire [3:0]  head_id = resolved_id + 4'd1;
  wire        head_checked = resolved_id != checked_id;
  wire        head_result_now = fresh_result && (next_answer_id == head_id);
  wire        head_known = slot_result[head_id[0]];
  wire        head_decided = live && head_checked && slot_ended[head_id[0]] && (head_known || head_result_now);
  wire        head_accept = head_known ? slot_accept[head_id[0]] : check_accept;
  wire [12:0] head_next_rel = head_known ? slot_next_rel[head_id[0]] : check_next_rel;
  wire [12:0] head_bytes = head_known ? slot_bytes[head_id[0]] : check_bytes;
  wire [8:0]  head_dwords = slot_dwords[head_id[0]];
  wire [12:0] end_rel = head_next_rel + {2'd0, head_dwords, 2'd0} - 13'd24;
  wire        end_fits = (head_dwords > 9'd6) && (end_rel <= head_bytes);
  wire        head_commits = slot_good[head_id[0]] && head_accept && end_fits;
  wire        commit_due = head_decided && head_commits;
  wire        head_resolve = head_decided && (!head_commits || commit_taken);

  // the frame that the RTL resolves next
  wire [3:0]  rtl_head_id = rtl_resolved_id + 4'd1;
  wire        rtl_head_ready = (rtl_resolved_id != checked_id) && slot_ended[rtl_head_id[0]]
    && (slot_result[rtl_head_id[0]] || (fresh_result && (next_answer_id == rtl_head_id)));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_id <= 4'd0;
      checked_id <= 4'd0;
      answered_id <= 4'd0;
      resolved_id <= 4'd0;
      rtl_resolved_id <= 4'd0;
      flight_count <= 3'd0;
      stale_count <= 3'd0;
    end else begin
      flight_count <= flight_next;
      if (lane_down) begin
        header_id <= 4'd0;
        checked_id <= 4'd0;
        answered_id <= 4'd0;
        resolved_id <= 4'd0;
        rtl_resolved_id <= 4'd0;
        stale_count <= flight_next;
      end else begin
        if (check_valid && (stale_count != 3'd0)) begin
          stale_count <= stale_count - 3'd1;
        end
        if (header_now && header_has_room) begin
          header_id <= next_header_id;
        end
        if (check_taken) begin
          checked_id <= next_check_id;
        end
        if (fresh_result) begin
          answered_id <= next_answer_id;
        end
        if (head_resolve) begin
          resolved_id <= head_id;
        end
        if (resolve) begin
          rtl_resolved_id <= rtl_head_id;
        end
      end
    end
  end

  // cycles that a decided frame, its commit or an allocation waits
  reg [1:0] resolve_wait;
  reg [1:0] commit_idle;
  reg [1:0] alloc_owed;

  wire port_refused = req_valid && !req_ready;
  wire commit_offered = commit_request || (alloc_request && (alloc_owed != 2'd0));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resolve_wait <= 2'd0;
      commit_idle <= 2'd0;
      alloc_owed <= 2'd0;
    end else if (lane_down) begin
      resolve_wait <= 2'd0;
      commit_idle <= 2'd0;
      alloc_owed <= 2'd0;
    end else begin
      if (!(rtl_head_ready && !resolve)) begin
        resolve_wait <= 2'd0;
      end else if (!port_refused && (resolve_wait != 2'd3)) begin
        resolve_wait <= resolve_wait + 2'd1;
      end
      commit_idle <= (commit_due && !commit_offered && (commit_idle != 2'd3)) ? commit_idle + 2'd1 : 2'd0;
      alloc_owed <= alloc_owed + (command_end ? 2'd1 : 2'd0) - ((alloc_taken && (alloc_owed != 2'd0)) ? 2'd1 : 2'd0);
    end
  end

  // properties, judged while the lane is up
  always @* begin
    if (live) begin
`ifdef ORDER
      // each resolve uses the ending frame's own result
      if (resolve) begin
        own_result: assert (rtl_head_ready);
      end

      // a frame with its end and result in resolves, the port permitting
      resolve_due: assert (!(rtl_head_ready && !resolve && (resolve_wait == RESOLVE_WAIT)));
      header_room: assert (!(header_now && !header_has_room));

      // no check from a committing decision until its commit is taken
      check_after_commit: assert (!(check_request && commit_due));

      // one commit a decision, requested at once and taken once
      commit_once: assert (!(resolve && commit_due && (rtl_resolved_id != resolved_id)));
      if (commit_request) begin
        commit_owed_first: assert (commit_due);
      end
      commit_kept: assert (!(commit_due && !commit_offered && (commit_idle == COMMIT_WAIT)));

      // one check open, from its request to its frame's resolve, each for
      // a header of its own and asked for as soon as it may be
      if (check_request) begin
        one_check: assert (resolved_id == checked_id);
      end
      if (check_taken) begin
        check_header: assert ((header_id != checked_id) && (req_value == slot_offset[next_check_id[0]]));
      end
      check_kept: assert (!((header_id != checked_id) && (resolved_id == checked_id) && !check_request && !(alloc_request && (alloc_owed != 2'd0))));
`endif
`ifdef ACTIONS
      // a commit carries its own frame's offsets, and no allocation is lost
      if (commit_request && commit_due) begin
        commit_own: assert (req_value[25:0] == {head_next_rel, end_rel});
      end
      if (alloc_request) begin
        alloc_own: assert (alloc_owed != 2'd0);
      end
      alloc_kept: assert (!((alloc_owed != 2'd0) && !alloc_request));
`endif
`ifdef ROOM
      // the word queue never overflows
      queue_room: assert (!(push && (queue_count == 4'd8) && !pop));
`endif
    end
  end

endmodule
