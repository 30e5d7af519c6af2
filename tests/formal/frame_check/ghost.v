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
  localparam [1:0] ACTION_WAIT = 2'd2;

  integer i;

  // frame as the lane delivers it
  reg       frame_open;
  reg       frame_data;
  reg       frame_command;
  reg       frame_tag;
  reg       header_done;
  reg [8:0] dword_count;

  wire live = rst_n && !lane_down;
  wire dword_taken = live && rx_valid && (rx_first || frame_open);
  wire header_now = dword_taken && !rx_first && frame_data && (dword_count == 9'd5);
  wire data_end = live && rx_end && frame_open && frame_data && header_done;
  wire command_end = live && rx_end && frame_open && frame_command && frame_tag && rx_good && (dword_count >= 9'd13);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_data <= 1'b0;
      frame_command <= 1'b0;
      frame_tag <= 1'b0;
      header_done <= 1'b0;
      dword_count <= 9'd0;
    end else if (lane_down) begin
      frame_open <= 1'b0;
      header_done <= 1'b0;
    end else if (dword_taken) begin
      if (rx_first) begin
        frame_open <= 1'b1;
        frame_data <= rx_type == FT_DATA;
        frame_command <= rx_type == FT_COMMAND;
        frame_tag <= pick_ok;
        header_done <= 1'b0;
        dword_count <= 9'd1;
      end else if (dword_count != 9'h1FF) begin
        dword_count <= dword_count + 9'd1;
      end
      if (header_now) begin
        header_done <= 1'b1;
      end
    end else if (rx_end) begin
      frame_open <= 1'b0;
    end
  end

  // Number every DATA header. The n-th check accepted since the last lane
  // loss belongs to the n-th header, and its result comes back in order.
  reg [3:0]  header_id;
  reg [3:0]  checked_id;
  reg [31:0] header_offset [0:1];
  reg [3:0]  asked_id [0:3];
  reg [2:0]  asked_count;

  wire [3:0] next_check_id = checked_id + 4'd1;
  wire       check_request = req_valid && (req_op == REQ_CHECK);
  wire       check_taken = live && check_request && req_ready;
  wire       commit_taken = live && req_valid && req_ready && (req_op == REQ_COMMIT);
  wire       alloc_taken = live && req_valid && req_ready && (req_op == REQ_ALLOC);
  wire       action_request = req_valid && ((req_op == REQ_ALLOC) || (req_op == REQ_COMMIT));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_id <= 4'd0;
      checked_id <= 4'd0;
    end else if (lane_down) begin
      checked_id <= header_id;
    end else begin
      if (header_now) begin
        header_id <= header_id + 4'd1;
      end
      if (check_taken) begin
        checked_id <= next_check_id;
      end
    end
  end

  always @(posedge clk) begin
    if (header_now) begin
      header_offset[header_id[0] ^ 1'b1] <= rx_offset;
    end
  end

  // checks in flight, answered in order even across a lane loss
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asked_count <= 3'd0;
    end else begin
      if (check_valid) begin
        for (i = 0; i < 3; i = i + 1) begin
          asked_id[i] <= asked_id[i + 1];
        end
      end
      if (check_taken) begin
        asked_id[asked_count - (check_valid ? 3'd1 : 3'd0)] <= next_check_id;
      end
      asked_count <= asked_count + (check_taken ? 3'd1 : 3'd0) - (check_valid ? 3'd1 : 3'd0);
    end
  end

  // the last result given to the lane
  reg        result_seen;
  reg [3:0]  result_id;
  reg        result_accept;
  reg [12:0] result_next_rel;
  reg [12:0] result_bytes;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_seen <= 1'b0;
    end else if (check_valid) begin
      result_seen <= 1'b1;
      result_id <= asked_id[0];
      result_accept <= check_accept;
      result_next_rel <= check_next_rel;
      result_bytes <= check_bytes;
    end
  end

  // DATA frames that ended and wait for their resolve
  reg [1:0]  ended_count;
  reg [3:0]  ended_id [0:1];
  reg        ended_good [0:1];
  reg [8:0]  ended_dwords [0:1];

  wire       resolve_now = live && resolve;
  wire [12:0] end_rel = result_next_rel + {2'd0, ended_dwords[0], 2'd0} - 13'd24;
  wire       end_fits = (ended_dwords[0] > 9'd6) && (end_rel <= result_bytes);
  wire       resolve_commits = resolve_now && ended_good[0] && result_accept && end_fits;
  wire [1:0] ended_left = ended_count - (resolve_now ? 2'd1 : 2'd0);
  wire [3:0] left_id = resolve_now ? ended_id[1] : ended_id[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ended_count <= 2'd0;
    end else if (lane_down) begin
      ended_count <= 2'd0;
    end else begin
      if (resolve_now) begin
        ended_id[0] <= ended_id[1];
        ended_good[0] <= ended_good[1];
        ended_dwords[0] <= ended_dwords[1];
      end
      if (data_end && (ended_left < 2'd2)) begin
        ended_id[ended_left[0]] <= header_id;
        ended_good[ended_left[0]] <= rx_good;
        ended_dwords[ended_left[0]] <= dword_count;
      end
      ended_count <= ended_left + ((data_end && (ended_left < 2'd2)) ? 2'd1 : 2'd0);
    end
  end

  // actions owed to the tag engine
  reg        commit_owed;
  reg [25:0] commit_value;
  reg [1:0]  alloc_owed;
  reg [1:0]  action_idle;
  reg [1:0]  due_cycles;

  wire result_due = (ended_count != 2'd0) && result_seen && (result_id == ended_id[0]);
  wire action_owed = commit_owed || (alloc_owed != 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_owed <= 1'b0;
      alloc_owed <= 2'd0;
      action_idle <= 2'd0;
      due_cycles <= 2'd0;
    end else if (lane_down) begin
      commit_owed <= 1'b0;
      alloc_owed <= 2'd0;
      action_idle <= 2'd0;
      due_cycles <= 2'd0;
    end else begin
      if (resolve_commits) begin
        commit_owed <= 1'b1;
        commit_value <= {result_next_rel, end_rel};
      end else if (commit_taken) begin
        commit_owed <= 1'b0;
      end
      alloc_owed <= alloc_owed + (command_end ? 2'd1 : 2'd0) - ((alloc_taken && (alloc_owed != 2'd0)) ? 2'd1 : 2'd0);
      action_idle <= (action_owed && !action_request && (action_idle != 2'd3)) ? action_idle + 2'd1 : 2'd0;
      due_cycles <= (result_due && !resolve_now && (due_cycles != 2'd3)) ? due_cycles + 2'd1 : 2'd0;
    end
  end

  // properties, judged while the lane is up
  always @* begin
    if (live) begin
`ifdef ORDER
      // each resolve uses the result of the ending frame's own check
      if (resolve) begin
        own_result: assert (ended_count != 2'd0 && result_seen && result_id == ended_id[0]);
      end

      // an ended frame is resolved once its own result is back
      resolve_due: assert (!(result_due && !resolve && (due_cycles == RESOLVE_WAIT)));
      end_room: assert (!(data_end && (ended_left == 2'd2)));

      // no check from a resolve that commits until its commit is taken
      check_after_commit: assert (!(check_request && (commit_owed || resolve_commits || ((ended_left != 2'd0) && (left_id != next_check_id)))));

      // one commit at a time, each requested and taken once
      commit_once: assert (!(resolve_commits && commit_owed && !commit_taken));
      if (commit_taken) begin
        commit_owed_first: assert (commit_owed);
      end
      commit_kept: assert (!(commit_owed && !action_request && (action_idle == ACTION_WAIT)));

      // one check outstanding, each for a header of its own
      if (check_taken) begin
        one_check: assert (asked_count == 3'd0);
        check_header: assert (checked_id != header_id && req_value == header_offset[next_check_id[0]]);
      end
`endif
`ifdef ACTIONS
      // a commit carries its own frame's offsets, and no allocation is lost
      if (commit_taken) begin
        commit_own: assert (req_value[25:0] == commit_value);
      end
      if (alloc_taken) begin
        alloc_own: assert (alloc_owed != 2'd0);
      end
      alloc_kept: assert (!(alloc_owed != 2'd0 && !action_request && (action_idle == ACTION_WAIT)));
`endif
`ifdef ROOM
      // the word queue never overflows
      queue_room: assert (!(push && (queue_count == 4'd8) && !pop));
`endif
    end
  end

endmodule
