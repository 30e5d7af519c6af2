// Tag engine

module ssp_tag_engine
  import ssp_pkg::*;
#(
  parameter int RESEQ_DEPTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [1:0]                lane_down,
  input  logic [1:0]                writer_busy,
  input  logic [2:0]                cfg_max_burst,
  input  logic [4:0]                cfg_reseq_limit,

  // speculative tag for a COMMAND in reception, one port per lane
  input  logic [1:0]                pick_req,
  output logic [1:0]                pick_ok,
  output logic [TAG_BITS-1:0]       pick_index [2],
  input  logic [1:0]                unpick_valid,
  input  logic [TAG_BITS-1:0]       unpick_index [2],
  input  logic [1:0]                unpick_late_valid,
  input  logic [TAG_BITS-1:0]       unpick_late_index [2],

  // frame assembly requests
  input  logic [1:0]                fa_req_valid,
  output logic [1:0]                fa_req_ready,
  input  logic [1:0]                fa_req_op [2],
  input  logic [TAG_BITS-1:0]       fa_req_index [2],
  input  logic [15:0]               fa_req_tag [2],
  input  logic [GEN_BITS-1:0]       fa_req_gen [2],
  input  logic [31:0]               fa_req_value [2],

  // frame assembly results
  output logic [1:0]                check_valid,
  output logic                      check_accept,
  output logic [15:0]               check_pages,
  output logic [12:0]               check_next_rel,
  output logic [12:0]               check_bytes,
  output logic [1:0]                commit_valid,
  output logic                      commit_ok,
  output logic [1:0]                complete_valid,
  output logic [4:0]                complete_entry,
  output logic [TAG_BITS-1:0]       complete_tag,
  output logic [2:0]                complete_pages,

  // frame build requests
  input  logic [1:0]                fb_req_valid,
  output logic [1:0]                fb_req_ready,
  input  logic [1:0]                fb_req_op [2],
  input  logic [TAG_BITS-1:0]       fb_req_index [2],
  input  logic [GEN_BITS-1:0]       fb_req_gen [2],
  input  logic [1:0]                fb_req_epoch [2],

  // XFER_RDY staging
  input  logic [1:0]                stage_busy,
  output logic [1:0]                stage_valid,
  output logic [TAG_BITS-1:0]       stage_index,
  output logic [15:0]               stage_tag,
  output logic [GEN_BITS-1:0]       stage_gen,
  output logic [31:0]               stage_offset,
  output logic [12:0]               stage_length,

  // RESPONSE record check
  input  logic                      rsp_check_valid,
  output logic                      rsp_check_ready,
  input  logic [TAG_BITS-1:0]       rsp_check_index,
  output logic                      rsp_result_valid,
  output logic                      rsp_result_keep,
  output logic                      rsp_result_lane,

  // initiator TAG of a context, for a RESPONSE frame
  output logic [1:0]                tag_result_valid,
  output logic [15:0]               context_tag,
  output logic [1:0]                context_epoch,

  // records of a tag still with the backend
  input  logic [TAG_BITS-1:0]       query_index,
  output logic                      query_cmd_busy,

  // resequencer
  input  logic                      reseq_ready,
  input  logic [4:0]                reseq_entry,
  input  logic [4:0]                reseq_in_use,
  output logic                      reseq_alloc,
  output logic [4:0]                reseq_alloc_entry,
  output logic [21:0]               reseq_base,
  output logic [15:0]               reseq_pages,
  output logic [2:0]                reseq_count,
  output logic                      reseq_half,
  output logic [4:0]                reseq_prev_entry,
  output logic                      reseq_prev_valid,
  output logic                      reseq_cancel,
  output logic [TAG_BITS-1:0]       reseq_tag,
  output logic                      reseq_lane,
  output logic [TAGS-1:0]           cmd_wait,

  // page allocator
  input  logic [2:0]                free_count,
  input  logic [15:0]               free_pages,
  input  logic [3:0]                pages_free,
  output logic                      grant_valid,
  output logic [2:0]                grant_count,
  output logic [TAG_BITS-1:0]       grant_tag,

  // target port
  output logic                      cmd_rec_valid,
  input  logic                      cmd_rec_ready,
  output logic [TAG_BITS-1:0]       cmd_rec_tag,
  output logic                      cmd_rec_lane,
  output logic [31:0]               cmd_rec_length,
  output logic                      abort_rec_valid,
  input  logic                      abort_rec_ready,
  output logic [TAG_BITS-1:0]       abort_rec_tag,
  output logic                      abort_rec_lane,
  input  logic                      data_rec_valid,
  input  logic [TAG_BITS-1:0]       data_rec_tag,
  input  logic                      rec_done_valid,
  input  logic [3:0]                rec_done_type,
  input  logic [TAG_BITS-1:0]       rec_done_tag,
  input  logic                      abort_done_valid,
  output logic                      abort_done_ready,
  input  logic [TAG_BITS-1:0]       abort_done_tag,

  // status
  output logic [6:0]                tags_in_use
);

  // operations
  localparam logic [3:0] OP_ALLOC = 4'd0;
  localparam logic [3:0] OP_CHECK = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam logic [3:0] OP_XACK = 4'd3;
  localparam logic [3:0] OP_XRETRY = 4'd4;
  localparam logic [3:0] OP_RELEASE = 4'd5;
  localparam logic [3:0] OP_GRANT = 4'd6;
  localparam logic [3:0] OP_CMD = 4'd7;
  localparam logic [3:0] OP_SCAN = 4'd8;
  localparam logic [3:0] OP_RSP = 4'd9;
  localparam logic [3:0] OP_TAG = 4'd10;

  localparam logic [1:0] FB_XRETRY = 2'd1;
  localparam logic [1:0] FB_TAG = 2'd3;

  typedef struct packed {
    logic [15:0]         init_tag;
    logic [GEN_BITS-1:0] gen;
    logic                lane;
    logic [1:0]          epoch;
    logic                active;
    logic                burst_active;
    logic                acked;
    logic                last_half;
    logic [21:0]         pages_left;
    logic [21:0]         base;
    logic [15:0]         pages;
    logic [2:0]          npages;
    logic                burst_half;
    logic [12:0]         next_rel;
    logic [4:0]          entry;
    logic [12:0]         spare;
  } context_t;

  typedef struct packed {
    logic                valid;
    logic [3:0]          op;
    logic [TAG_BITS-1:0] index;
    logic                lane;
    logic                stage;
    logic [1:0]          epoch;
    logic [15:0]         tag;
    logic [GEN_BITS-1:0] gen;
    logic [31:0]         value;
  } slot_t;

  // tag state vectors
  logic [TAGS-1:0]     busy;
  logic [TAGS-1:0]     cmd_pending;
  logic [TAGS-1:0]     cmd_out;
  logic [TAGS-1:0]     abort_pending;
  logic [TAGS-1:0]     abort_wait;
  logic [TAGS-1:0]     zombie;
  logic [TAGS-1:0]     tag_lane;
  logic [TAGS-1:0]     allocated;
  logic [TAGS-1:0]     stale;
  logic [TAGS-1:0]     queued;

  // lane epochs and release scan
  logic [1:0]          epoch [2];
  logic [1:0]          down_last;
  logic [1:0]          bump;
  logic                scan_running;
  logic [TAG_BITS-1:0] scan_index;
  logic [1:0]          scan_wait;
  logic                scan_step;

  // pipeline
  slot_t               s0;
  slot_t               s1;
  slot_t               s2;
  slot_t               s3;
  logic                ram_free;
  logic                s3_writes;
  logic [1:0]          stage_reserved;
  logic [1:0]          stage_free;
  logic                grant_inflight;
  logic                cmd_inflight;
  logic                rsp_inflight;

  // bypass history
  logic                hist0_valid;
  logic [TAG_BITS-1:0] hist0_index;
  context_t            hist0_data;
  context_t            hist1_data;
  logic                take_hist0;
  logic                take_hist1;

  // tag RAM
  logic                ram_req;
  logic                clearing;
  logic [TAG_BITS-1:0] clear_index;
  logic                ram_write;
  logic [TAG_BITS-1:0] ram_addr;
  logic [127:0]        ram_wdata;
  logic                ram_rvalid_low;
  logic                ram_rvalid_high;
  logic [63:0]         ram_rdata_low;
  logic [63:0]         ram_rdata_high;

  // wait lists, one of each a lane
  logic [1:0]          queue_empty;
  logic [TAG_BITS-1:0] queue_head [2];
  logic [TAG_BITS:0]   queue_count [2];
  logic                queue_push;
  logic                queue_pop;
  logic                order_append;
  logic                order_mark;
  logic                order_take;
  logic                order_remove;
  logic [1:0]          order_valid;
  logic [TAG_BITS-1:0] order_tag [2];
  logic [1:0]          next_valid;
  logic [TAG_BITS-1:0] next_tag [2];
  logic [1:0]          next_started;
  logic [1:0]          next_dead;
  logic [1:0]          next_able;
  logic                prefer_b;
  logic                grant_pick;
  logic                last_lane;
  logic [TAG_BITS:0]   own_count [2];
  logic [TAG_BITS:0]   ahead_count [2];
  logic [1:0]          own_none;
  logic [1:0]          ahead_none;
  logic [3:0]          room_pages;
  logic [7:0]          room_entries;
  logic [1:0]          own_up;
  logic [1:0]          ahead_up;
  logic [1:0]          own_fits [2];
  logic [1:0]          ahead_fits [2];
  logic [1:0]          other_able;
  logic [1:0]          own_room;
  logic [1:0]          ahead_room;
  logic [1:0]          alloc_clear;

  // modify stage
  context_t            ctx;
  context_t            next_ctx;
  logic [TAG_BITS-1:0] t3;
  logic [21:0]         expected_high;
  logic                lane_current;
  logic                owner_match;
  logic                answer_match;
  logic [21:0]         grant_left;
  logic                grant_last_half;
  logic [21:0]         grant_base;
  logic [2:0]          grant_want;
  logic [2:0]          grant_take;
  logic                grant_possible;
  logic                grant_half;
  logic [21:0]         alloc_left;
  logic                alloc_current;
  logic                alloc_possible;
  logic [21:0]         offset_sum;
  logic [20:0]         offset_carry;
  logic [3:0]          ctx_halves;
  logic                end_fits;
  logic                end_at_burst;
  logic                next_at_burst;
  logic                do_grant;
  logic                burst_done;
  logic [12:0]         end_rel;
  logic [12:0]         start_rel;

  // results of the modify stage, registered
  logic [1:0]          check_now;
  logic                accept_now;
  logic [1:0]          commit_now;
  logic                commit_ok_now;
  logic [1:0]          complete_now;
  logic [2:0]          complete_pages_now;
  logic [1:0]          stage_now;
  logic                cancel_now;
  logic                rsp_now;
  logic                keep_now;
  logic [1:0]          tag_now;
  logic                s4_grant;
  logic                s5_grant;
  logic [4:0]          s4_prev_entry;
  logic                s4_prev_valid;
  logic                s4_stage;
  logic                s4_lane;
  logic                s4_rsp;
  logic                s4_grant_op;
  logic [2:0]          s4_complete_pages;
  logic [12:0]         hist0_bytes;

  // vector updates from the modify stage
  logic                set_cmd_pending;
  logic                clear_cmd_pending;
  logic                set_cmd_out;
  logic                free_now;
  logic                make_zombie;
  logic                load_cmd;

  // abort issue
  logic [TAG_BITS-1:0] abort_pick;
  logic                abort_found;
  logic                abort_blocked;
  logic                load_abort;

  // tag picks
  logic [TAG_BITS-1:0] low_free;
  logic [TAG_BITS-1:0] high_free;
  logic                any_free;
  logic [TAGS-1:0]     free_after;
  logic [TAG_BITS-1:0] low_next;
  logic [TAG_BITS-1:0] high_next;
  logic                any_next;
  logic                cmd_load_last;
  logic                cmd_load_sum;
  logic [21:0]         cmd_pages_before;
  logic [21:0]         cmd_pages_left;
  logic                cmd_last_half;
  logic                cmd_hold_valid;
  logic [TAG_BITS-1:0] cmd_hold_tag;
  logic                grant_room;
  logic [6:0]          busy_count;

  assign stage_free = ~stage_busy & ~stage_reserved;

  // Next burst of each lane: its oldest started write that waits, else its
  // oldest new one. The candidates are registered, and a grant stays in
  // flight until it is a cycle past its modify stage, so the registers
  // always show the lists after that grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= '0;
      next_started <= '0;
      next_dead <= '0;
      next_tag[0] <= '0;
      next_tag[1] <= '0;
      grant_room <= 1'b0;
    end else begin
      grant_room <= (free_count != 3'd0) && reseq_ready;
      for (int l = 0; l < 2; l++) begin
        next_valid[l] <= order_valid[l] || !queue_empty[l];
        next_started[l] <= order_valid[l];
        next_dead[l] <= !order_valid[l] && !queue_empty[l] && (!busy[queue_head[l]] || stale[queue_head[l]]);
        next_tag[l] <= order_valid[l] ? order_tag[l] : queue_head[l];
      end
    end
  end

  // A lane's candidate waits only for that lane's staging register, so a
  // lane held back by its initiator never holds back the other. When both
  // can take a grant, a started write goes ahead of a new one, and the
  // lanes take turns between two of a kind. A queue head whose tag was
  // released or lost is dropped without pages or staging, because its tag
  // cannot be picked again until then.
  assign next_able[0] = next_valid[0] && (lane_down[0] || next_dead[0] || (grant_room && stage_free[0]));
  assign next_able[1] = next_valid[1] && (lane_down[1] || next_dead[1] || (grant_room && stage_free[1]));
  assign prefer_b = (next_started[0] == next_started[1]) ? !last_lane : next_started[1];
  assign grant_pick = next_able[1] && (!next_able[0] || prefer_b);

  // Speculative picks, lane A from the bottom and lane B from the top. The
  // candidates are registered; the search leaves out the picks of this
  // cycle, so a candidate is always free when it is used. A released tag
  // that is still in a wait queue is not picked until its entry is dropped,
  // because the queue it is in may be the other lane's.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      free_after[t] = !busy[t] && !queued[t] && !((pick_ok[0] && (low_free == 6'(t))) || (pick_ok[1] && (high_free == 6'(t))));
    end
    low_next = '0;
    high_next = '0;
    any_next = 1'b0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (free_after[t]) begin
        low_next = 6'(t);
        any_next = 1'b1;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      if (free_after[t]) begin
        high_next = 6'(t);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_free <= '0;
      high_free <= 6'(TAGS - 1);
      any_free <= 1'b1;
    end else begin
      low_free <= low_next;
      high_free <= high_next;
      any_free <= any_next;
    end
  end

  assign pick_ok[0] = pick_req[0] && any_free;
  assign pick_ok[1] = pick_req[1] && any_free && !(pick_req[0] && (low_free == high_free));
  assign pick_index[0] = low_free;
  assign pick_index[1] = high_free;

  // issue one operation a cycle while the RAM port is free
  assign s3_writes = s3.valid && (s3.op != OP_CHECK) && (s3.op != OP_CMD) && (s3.op != OP_RSP) && (s3.op != OP_TAG);
  assign ram_free = !s3_writes && !clearing;
  assign scan_step = scan_running && (scan_wait == 2'b00);

  always_comb begin
    s0 = '0;
    fa_req_ready = '0;
    fb_req_ready = '0;
    rsp_check_ready = 1'b0;
    if (ram_free) begin
      if (fa_req_valid[0] && !lane_down[0]) begin
        fa_req_ready[0] = 1'b1;
        s0.valid = 1'b1;
        s0.op = {2'b00, fa_req_op[0]};
        s0.index = fa_req_index[0];
        s0.lane = 1'b0;
        s0.stage = (fa_req_op[0] == 2'd0) && stage_free[0];
        s0.epoch = epoch[0];
        s0.tag = fa_req_tag[0];
        s0.gen = fa_req_gen[0];
        s0.value = fa_req_value[0];
      end else if (fa_req_valid[1] && !lane_down[1]) begin
        fa_req_ready[1] = 1'b1;
        s0.valid = 1'b1;
        s0.op = {2'b00, fa_req_op[1]};
        s0.index = fa_req_index[1];
        s0.lane = 1'b1;
        s0.stage = (fa_req_op[1] == 2'd0) && stage_free[1];
        s0.epoch = epoch[1];
        s0.tag = fa_req_tag[1];
        s0.gen = fa_req_gen[1];
        s0.value = fa_req_value[1];
      end else if (fb_req_valid[0] && !lane_down[0] && ((fb_req_op[0] != FB_XRETRY) || stage_free[0])) begin
        fb_req_ready[0] = 1'b1;
        s0.valid = 1'b1;
        s0.op = (fb_req_op[0] == FB_TAG) ? OP_TAG : OP_XACK + 4'(fb_req_op[0]);
        s0.index = fb_req_index[0];
        s0.lane = 1'b0;
        s0.stage = fb_req_op[0] == FB_XRETRY;
        s0.epoch = fb_req_epoch[0];
        s0.gen = fb_req_gen[0];
      end else if (fb_req_valid[1] && !lane_down[1] && ((fb_req_op[1] != FB_XRETRY) || stage_free[1])) begin
        fb_req_ready[1] = 1'b1;
        s0.valid = 1'b1;
        s0.op = (fb_req_op[1] == FB_TAG) ? OP_TAG : OP_XACK + 4'(fb_req_op[1]);
        s0.index = fb_req_index[1];
        s0.lane = 1'b1;
        s0.stage = fb_req_op[1] == FB_XRETRY;
        s0.epoch = fb_req_epoch[1];
        s0.gen = fb_req_gen[1];
      end else if (rsp_check_valid && !rsp_inflight) begin
        rsp_check_ready = 1'b1;
        s0.valid = 1'b1;
        s0.op = OP_RSP;
        s0.index = rsp_check_index;
      end else if ((next_able != 2'b00) && !grant_inflight) begin
        s0.valid = 1'b1;
        s0.op = OP_GRANT;
        s0.index = next_tag[grant_pick];
        s0.lane = grant_pick;
        s0.stage = !lane_down[grant_pick] && !next_dead[grant_pick];
        s0.value[0] = next_started[grant_pick];
      end else if ((cmd_pending != '0) && !cmd_rec_valid && !cmd_inflight) begin
        s0.valid = 1'b1;
        s0.op = OP_CMD;
        for (int t = TAGS - 1; t >= 0; t--) begin
          if (cmd_pending[t]) begin
            s0.index = 6'(t);
          end
        end
      end else if (scan_step && busy[scan_index]) begin
        s0.valid = 1'b1;
        s0.op = OP_SCAN;
        s0.index = scan_index;
      end
    end
  end

  // pipeline registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
    end else begin
      s1 <= s0;
      s2 <= s1;
      s3 <= s2;
    end
  end

  // operations that must stay single in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_reserved <= '0;
      grant_inflight <= 1'b0;
      last_lane <= 1'b0;
      cmd_inflight <= 1'b0;
      rsp_inflight <= 1'b0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (s0.valid && s0.stage && (s0.lane == 1'(l))) begin
          stage_reserved[l] <= 1'b1;
        end else if (s4_stage && (s4_lane == 1'(l))) begin
          stage_reserved[l] <= 1'b0;
        end
      end
      if (s0.valid && (s0.op == OP_GRANT)) begin
        grant_inflight <= 1'b1;
        last_lane <= s0.lane;
      end else if (s4_grant_op) begin
        grant_inflight <= 1'b0;
      end
      if (s0.valid && (s0.op == OP_CMD)) begin
        cmd_inflight <= 1'b1;
      end else if (cmd_load_sum || (s3.valid && (s3.op == OP_CMD) && !load_cmd)) begin
        cmd_inflight <= 1'b0;
      end
      if (s0.valid && (s0.op == OP_RSP)) begin
        rsp_inflight <= 1'b1;
      end else if (s4_rsp) begin
        rsp_inflight <= 1'b0;
      end
    end
  end

  // tag RAM, low and high halves of each context at one address
  assign ram_req = s0.valid || s3_writes || clearing;
  assign ram_write = s3_writes || clearing;
  assign ram_addr = clearing ? clear_index : (s3_writes ? s3.index : s0.index);
  assign ram_wdata = clearing ? '0 : next_ctx;

  // Clear every context once after reset, because an allocation keeps the
  // generation that it finds and the macro powers up unknown. Nothing is
  // issued for these 64 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 6'(TAGS - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  ssp_sram_64x64 u_ram_low (
    .clk(clk),
    .req(ram_req),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata[63:0]),
    .wmask(2'b11),
    .rvalid(ram_rvalid_low),
    .rdata(ram_rdata_low)
  );

  ssp_sram_64x64 u_ram_high (
    .clk(clk),
    .req(ram_req),
    .write(ram_write),
    .addr(ram_addr),
    .wdata(ram_wdata[127:64]),
    .wmask(2'b11),
    .rvalid(ram_rvalid_high),
    .rdata(ram_rdata_high)
  );

  // Keep the last two writes, because a read issued one or two cycles
  // before a write to its context returns the old value from the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist0_valid <= 1'b0;
      take_hist0 <= 1'b0;
      take_hist1 <= 1'b0;
    end else begin
      hist0_valid <= s3_writes;
      take_hist0 <= s2.valid && s3_writes && (s3.index == s2.index);
      take_hist1 <= s2.valid && hist0_valid && (hist0_index == s2.index);
    end
  end

  always_ff @(posedge clk) begin
    hist0_index <= s3.index;
    hist0_data <= next_ctx;
    hist1_data <= hist0_data;
  end

  always_comb begin
    if (take_hist0) begin
      ctx = hist0_data;
    end else if (take_hist1) begin
      ctx = hist1_data;
    end else begin
      ctx = {ram_rdata_high, ram_rdata_low};
    end
  end

  // context checks
  assign t3 = s3.index;
  assign expected_high = 22'(ctx.next_rel[12:10]);

  // Check offset[31:10] == base + next_rel[12:10] without a carry chain:
  // a + b == z exactly when a ^ b ^ z equals the carries that a, b and z
  // imply, shifted up by one.
  assign offset_sum = ctx.base ^ expected_high ^ s3.value[31:10];
  assign offset_carry = (ctx.base[20:0] & expected_high[20:0]) | ((ctx.base[20:0] | expected_high[20:0]) & ~s3.value[30:10]);

  // end of a frame against the burst, in 512-byte halves
  assign ctx_halves = {ctx.npages, 1'b0} - 4'(ctx.burst_half);
  assign end_fits = (end_rel[12:9] < ctx_halves) || ((end_rel[12:9] == ctx_halves) && (end_rel[8:0] == '0));
  assign end_at_burst = (end_rel[12:9] == ctx_halves) && (end_rel[8:0] == '0);
  assign next_at_burst = (ctx.next_rel[12:9] == ctx_halves) && (ctx.next_rel[8:0] == '0);
  assign lane_current = (ctx.epoch == epoch[ctx.lane]) && !stale[t3];
  assign owner_match = busy[t3] && ctx.active && lane_current && (ctx.lane == s3.lane) && (ctx.gen == s3.gen) && (ctx.init_tag == s3.tag);
  assign answer_match = busy[t3] && ctx.active && ctx.burst_active && !ctx.acked && lane_current && (ctx.lane == s3.lane) && (ctx.gen == s3.gen);
  assign start_rel = s3.value[25:13];
  assign end_rel = s3.value[12:0];

  // burst size for a grant
  always_comb begin
    if (s3.op == OP_ALLOC) begin
      grant_left = s3.value[21:0];
      grant_last_half = s3.value[22];
      grant_base = '0;
    end else begin
      grant_left = ctx.pages_left;
      grant_last_half = ctx.last_half;
      grant_base = ctx.base + 22'(ctx.npages);
    end
    if (grant_left > 22'(cfg_max_burst)) begin
      grant_want = cfg_max_burst;
    end else begin
      grant_want = grant_left[2:0];
    end
    if (grant_want < free_count) begin
      grant_take = grant_want;
    end else begin
      grant_take = free_count;
    end
    grant_possible = (grant_take != 3'd0) && reseq_ready && s3.stage;
    grant_half = grant_last_half && (grant_left == 22'(grant_take));
  end

  // The same decision for an allocation, from the request alone, which
  // keeps the tag RAM data off the paths into the wait lists. An allocation
  // issued just before its lane is lost reaches this stage after the epoch
  // bump, so it must carry the current epoch to get a burst.
  assign alloc_left = s3.value[21:0];
  assign alloc_current = s3.epoch == epoch[s3.lane];
  assign alloc_possible = (alloc_left != '0) && (free_count != 3'd0) && reseq_ready && s3.stage && alloc_current;

  // A new write takes its first burst at once while no write of its lane
  // is queued and every write that could take a burst ahead of it leaves
  // room: the started writes of its lane that wait for their next burst,
  // and every waiting write of the other lane while that lane can take a
  // grant. With any of them waiting, the free pages and entries must cover
  // a full burst for each of them and for itself. No such write then loses
  // a page, and each lane's order list stays within its depth, because
  // every write in it holds an entry or has one set aside. The other
  // lane's writes are not counted while its staging register is taken,
  // because they cannot take a grant then.
  function automatic logic burst_room(input logic [TAG_BITS+1:0] writes, input logic [3:0] pages,
                                      input logic [7:0] entries, input logic [2:0] max_burst, input logic [4:0] limit);
    burst_room = (10'(pages) >= (10'(writes) * 10'(max_burst))) && ((entries + 8'(writes)) <= 8'(limit));
  endfunction

  // Decide the room a cycle ahead, for the count as it stands and for one
  // more write, and pick the case in the cycle of use, so that only
  // registers reach the grant. pages_free does not yet show the burst
  // granted two cycles back, so its pages are taken off here. A grant never
  // follows a grant in the next cycle, because free_count is zero then, so
  // the entries counted a cycle early are never fewer than the true ones.
  assign room_pages = pages_free - (s4_grant ? 4'(hist0_data.npages) : 4'd0);
  assign room_entries = 8'(reseq_in_use) + 8'(s4_grant) + 8'(s5_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        own_fits[l] <= '0;
        ahead_fits[l] <= '0;
      end
      own_up <= '0;
      ahead_up <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        own_fits[l][0] <= burst_room(8'(own_count[l]) + 8'd1, room_pages, room_entries, cfg_max_burst, cfg_reseq_limit);
        own_fits[l][1] <= burst_room(8'(own_count[l]) + 8'd2, room_pages, room_entries, cfg_max_burst, cfg_reseq_limit);
        ahead_fits[l][0] <= burst_room(8'(ahead_count[l]) + 8'd1, room_pages, room_entries, cfg_max_burst, cfg_reseq_limit);
        ahead_fits[l][1] <= burst_room(8'(ahead_count[l]) + 8'd2, room_pages, room_entries, cfg_max_burst, cfg_reseq_limit);
        own_up[l] <= order_mark && (s3.lane == 1'(l));
        ahead_up[l] <= order_mark || (queue_push && (s3.lane != 1'(l)));
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      other_able[l] = !lane_down[1 - l] && stage_free[1 - l];
      own_none[l] = !order_valid[l];
      ahead_none[l] = !order_valid[0] && !order_valid[1] && queue_empty[1 - l];
      own_room[l] = own_none[l] || own_fits[l][own_up[l]];
      ahead_room[l] = ahead_none[l] || ahead_fits[l][ahead_up[l]];
      alloc_clear[l] = queue_empty[l] && (other_able[l] ? ahead_room[l] : own_room[l]);
    end
  end

  // modify
  always_comb begin
    next_ctx = ctx;
    do_grant = 1'b0;
    burst_done = 1'b0;
    queue_push = 1'b0;
    queue_pop = 1'b0;
    order_append = 1'b0;
    order_mark = 1'b0;
    order_take = 1'b0;
    order_remove = 1'b0;
    set_cmd_pending = 1'b0;
    clear_cmd_pending = 1'b0;
    set_cmd_out = 1'b0;
    free_now = 1'b0;
    make_zombie = 1'b0;
    load_cmd = 1'b0;
    check_now = '0;
    accept_now = 1'b0;
    commit_now = '0;
    commit_ok_now = 1'b0;
    complete_now = '0;
    complete_pages_now = '0;
    stage_now = '0;
    cancel_now = 1'b0;
    rsp_now = 1'b0;
    keep_now = 1'b0;
    tag_now = '0;

    if (s3.valid) begin
      case (s3.op)
        OP_ALLOC: begin
          next_ctx = '0;
          next_ctx.gen = ctx.gen;
          next_ctx.init_tag = s3.tag;
          next_ctx.lane = s3.lane;
          next_ctx.epoch = s3.epoch;
          next_ctx.active = 1'b1;
          next_ctx.pages_left = grant_left;
          next_ctx.last_half = grant_last_half;
          set_cmd_pending = 1'b1;
          if (alloc_left != '0) begin
            if (alloc_clear[s3.lane] && alloc_possible) begin
              do_grant = 1'b1;
              order_append = grant_left != 22'(grant_take);
            end else if (alloc_current) begin
              queue_push = 1'b1;
            end
          end
        end

        OP_CHECK: begin
          check_now[s3.lane] = 1'b1;
          accept_now = owner_match && ctx.burst_active && (s3.value[9:0] == ctx.next_rel[9:0]) && (offset_sum == {offset_carry, 1'b0});
        end

        OP_COMMIT: begin
          commit_now[s3.lane] = 1'b1;
          commit_ok_now = owner_match && ctx.burst_active && (ctx.next_rel == start_rel) && end_fits;
          if (commit_ok_now) begin
            next_ctx.next_rel = end_rel;
            complete_now[s3.lane] = 1'b1;
            complete_pages_now = end_at_burst ? ctx.npages : end_rel[12:10];
            burst_done = ctx.acked && end_at_burst;
          end
        end

        // The next burst waits for the ACK of this one's XFER_RDY, because
        // a resend after an ACK timeout must still find this burst. An
        // answer acts only on the generation that its XFER_RDY carried.
        OP_XACK: begin
          if (answer_match) begin
            next_ctx.acked = 1'b1;
            burst_done = next_at_burst;
          end
        end

        // A resend keeps the expected offset, so data taken under the old
        // generation stands and its copies below that offset are dropped.
        OP_XRETRY: begin
          if (answer_match) begin
            next_ctx.gen = ctx.gen + 1'b1;
            stage_now[s3.lane] = 1'b1;
          end
        end

        // A release acts only on the context that its RESPONSE was built
        // for, so it carries the epoch read with the initiator TAG.
        OP_RELEASE: begin
          if (busy[t3] && ctx.active && (ctx.lane == s3.lane) && (ctx.epoch == s3.epoch)) begin
            next_ctx.gen = ctx.gen + 1'b1;
            next_ctx.active = 1'b0;
            next_ctx.burst_active = 1'b0;
            cancel_now = 1'b1;
            free_now = 1'b1;
            order_remove = 1'b1;
          end
        end

        OP_GRANT: begin
          if (!(busy[t3] && ctx.active && lane_current && !ctx.burst_active && (ctx.pages_left != '0))) begin
            queue_pop = !s3.value[0];
            order_remove = s3.value[0];
          end else if (grant_possible) begin
            do_grant = 1'b1;
            queue_pop = !s3.value[0];
            order_append = !s3.value[0] && (grant_left != 22'(grant_take));
            order_take = s3.value[0] && (grant_left != 22'(grant_take));
            order_remove = s3.value[0] && (grant_left == 22'(grant_take));
          end
        end

        OP_CMD: begin
          if (cmd_pending[t3] && ctx.active) begin
            load_cmd = 1'b1;
            clear_cmd_pending = 1'b1;
            set_cmd_out = 1'b1;
          end
        end

        OP_SCAN: begin
          if (ctx.active && !lane_current) begin
            next_ctx.gen = ctx.gen + 1'b1;
            next_ctx.active = 1'b0;
            next_ctx.burst_active = 1'b0;
            cancel_now = 1'b1;
            order_remove = 1'b1;
            if (cmd_pending[t3]) begin
              clear_cmd_pending = 1'b1;
              free_now = 1'b1;
            end else begin
              make_zombie = 1'b1;
            end
          end
        end

        OP_RSP: begin
          rsp_now = 1'b1;
          keep_now = busy[t3] && ctx.active && lane_current;
        end

        OP_TAG: begin
          tag_now[s3.lane] = 1'b1;
        end

        default: begin
        end
      endcase

      // new burst
      if (do_grant) begin
        next_ctx.base = grant_base;
        next_ctx.npages = grant_take;
        next_ctx.burst_half = grant_half;
        next_ctx.pages_left = grant_left - 22'(grant_take);
        next_ctx.next_rel = '0;
        next_ctx.acked = 1'b0;
        next_ctx.burst_active = 1'b1;
        next_ctx.entry = reseq_entry;
        for (int k = 0; k < MAX_BURST_PAGES; k++) begin
          next_ctx.pages[4*k +: 4] = (3'(k) < grant_take) ? free_pages[4*k +: 4] : 4'd0;
        end
        stage_now[s3.lane] = 1'b1;
      end

      // burst complete and acknowledged
      if (burst_done) begin
        next_ctx.burst_active = 1'b0;
        order_mark = ctx.pages_left != '0;
      end
    end
  end

  // Every result leaves the engine from the registered copy of the context
  // (hist0) and a few registered flags, a cycle after the modify stage, so
  // the other units never see the modify logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_accept <= 1'b0;
      commit_valid <= '0;
      commit_ok <= 1'b0;
      complete_valid <= '0;
      s4_complete_pages <= '0;
      stage_valid <= '0;
      reseq_cancel <= 1'b0;
      rsp_result_valid <= 1'b0;
      rsp_result_keep <= 1'b0;
      tag_result_valid <= '0;
      s4_grant <= 1'b0;
      s5_grant <= 1'b0;
      s4_prev_entry <= '0;
      s4_prev_valid <= 1'b0;
      s4_stage <= 1'b0;
      s4_lane <= 1'b0;
      s4_rsp <= 1'b0;
      s4_grant_op <= 1'b0;
    end else begin
      check_valid <= check_now;
      check_accept <= accept_now;
      commit_valid <= commit_now;
      commit_ok <= commit_ok_now;
      complete_valid <= complete_now;
      s4_complete_pages <= complete_pages_now;
      stage_valid <= stage_now;
      reseq_cancel <= cancel_now;
      rsp_result_valid <= rsp_now;
      rsp_result_keep <= keep_now;
      tag_result_valid <= tag_now;
      s4_grant <= do_grant;
      s5_grant <= s4_grant;
      s4_prev_entry <= ctx.entry;
      s4_prev_valid <= (s3.op == OP_GRANT) && (ctx.npages != 3'd0);
      s4_stage <= s3.valid && s3.stage;
      s4_lane <= s3.lane;
      s4_rsp <= s3.valid && (s3.op == OP_RSP);
      s4_grant_op <= s3.valid && (s3.op == OP_GRANT);
    end
  end

  assign hist0_bytes = {hist0_data.npages, 10'd0} - (hist0_data.burst_half ? 13'd512 : 13'd0);
  assign check_pages = hist0_data.pages;
  assign check_next_rel = hist0_data.next_rel;
  assign check_bytes = hist0_bytes;
  assign complete_entry = hist0_data.entry;
  assign complete_tag = hist0_index;
  assign complete_pages = s4_complete_pages;
  assign stage_index = hist0_index;
  assign stage_tag = hist0_data.init_tag;
  assign stage_gen = hist0_data.gen;
  assign stage_offset = {hist0_data.base, 10'd0};
  assign stage_length = hist0_bytes;
  assign rsp_result_lane = hist0_data.lane;
  assign context_tag = hist0_data.init_tag;
  assign context_epoch = hist0_data.epoch;

  assign grant_valid = do_grant;
  assign grant_count = grant_take;
  assign grant_tag = t3;
  assign reseq_alloc = s4_grant;
  assign reseq_alloc_entry = hist0_data.entry;
  assign reseq_base = hist0_data.base;
  assign reseq_pages = hist0_data.pages;
  assign reseq_count = hist0_data.npages;
  assign reseq_half = hist0_data.burst_half;
  assign reseq_prev_entry = s4_prev_entry;
  assign reseq_prev_valid = s4_prev_valid;
  assign reseq_tag = hist0_index;
  assign reseq_lane = hist0_data.lane;
  // A tag waits for its COMMAND record from allocation until the target
  // port has taken that record, so no DATA or ABORT record can pass it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_hold_valid <= 1'b0;
      cmd_hold_tag <= '0;
    end else if (load_cmd) begin
      cmd_hold_valid <= 1'b1;
      cmd_hold_tag <= t3;
    end else if (cmd_rec_valid && cmd_rec_ready) begin
      cmd_hold_valid <= 1'b0;
    end
  end

  // The target port takes an ABORT record only in a cycle with no DATA
  // record at its input, so every tag's DATA waits while an ABORT record
  // waits. Otherwise a lane that streams without a pause would keep the lost
  // lane's ABORTs, and with them its tags, from ever leaving.
  always_comb begin
    cmd_wait = cmd_pending | {TAGS{abort_rec_valid}};
    cmd_wait[cmd_hold_tag] = cmd_pending[cmd_hold_tag] || cmd_hold_valid || abort_rec_valid;
  end

  // Bursts go to each lane's waiting writes in COMMAND order: started
  // writes first, in the order of their first burst, then new writes from
  // the lane's queue. A tag is in one list at most, so a removal goes to
  // both.
  for (genvar l = 0; l < 2; l++) begin : g_order
    ssp_tag_order #(
      .DEPTH(RESEQ_DEPTH)
    ) u_order (
      .clk(clk),
      .rst_n(rst_n),
      .append(order_append && (s3.lane == 1'(l))),
      .mark(order_mark && (s3.lane == 1'(l))),
      .take(order_take && (s3.lane == 1'(l))),
      .remove(order_remove),
      .tag(t3),
      .pick_valid(order_valid[l]),
      .pick_tag(order_tag[l]),
      .wait_count(own_count[l])
    );
  end

  ssp_tag_wait_queue u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(queue_push),
    .push_lane(s3.lane),
    .push_tag(t3),
    .pop(queue_pop),
    .pop_lane(s3.lane),
    .empty(queue_empty),
    .head_tag(queue_head),
    .count(queue_count)
  );

  // Count the writes that wait ahead of a new write of each lane: the
  // started writes of its lane that wait, and with them every waiting write
  // of the other lane, started or queued.
  assign ahead_count[0] = own_count[0] + own_count[1] + queue_count[1];
  assign ahead_count[1] = own_count[1] + own_count[0] + queue_count[0];

  // lane epochs and the release scan
  assign bump = lane_down & ~down_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_last <= '0;
      epoch[0] <= '0;
      epoch[1] <= '0;
      scan_running <= 1'b0;
      scan_index <= '0;
      scan_wait <= '0;
    end else begin
      down_last <= lane_down;
      for (int l = 0; l < 2; l++) begin
        if (bump[l]) begin
          epoch[l] <= epoch[l] + 2'd1;
          scan_wait[l] <= 1'b1;
        end else if (!writer_busy[l]) begin
          scan_wait[l] <= 1'b0;
        end
      end
      if (bump != 2'b00) begin
        scan_running <= 1'b1;
        scan_index <= '0;
      end else if (scan_step && (!busy[scan_index] || (s0.valid && (s0.op == OP_SCAN)))) begin
        scan_index <= scan_index + 1'b1;
        if (scan_index == 6'(TAGS - 1)) begin
          scan_running <= 1'b0;
        end
      end
    end
  end

  // Mark every allocated tag of a lost lane at once. The scan frees marked
  // contexts whatever their epoch, because a lock that drops four times
  // before the scan reaches a context wraps the two-bit epoch back to it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      stale <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (!busy[t]) begin
          allocated[t] <= 1'b0;
        end else if (set_cmd_pending && (t3 == 6'(t))) begin
          allocated[t] <= 1'b1;
        end
        if (!busy[t]) begin
          stale[t] <= 1'b0;
        end else if (allocated[t] && bump[tag_lane[t]]) begin
          stale[t] <= 1'b1;
        end
      end
    end
  end

  // tag state vectors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      cmd_pending <= '0;
      cmd_out <= '0;
      abort_pending <= '0;
      abort_wait <= '0;
      zombie <= '0;
      tag_lane <= '0;
      queued <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if ((pick_ok[0] && (low_free == 6'(t))) || (pick_ok[1] && (high_free == 6'(t)))) begin
          busy[t] <= 1'b1;
        end else if ((unpick_valid[0] && (unpick_index[0] == 6'(t))) || (unpick_valid[1] && (unpick_index[1] == 6'(t)))) begin
          busy[t] <= 1'b0;
        end else if ((unpick_late_valid[0] && (unpick_late_index[0] == 6'(t))) || (unpick_late_valid[1] && (unpick_late_index[1] == 6'(t)))) begin
          busy[t] <= 1'b0;
        end else if (free_now && (t3 == 6'(t))) begin
          busy[t] <= 1'b0;
        end else if (zombie[t] && !abort_wait[t] && !abort_pending[t] && !cmd_out[t]) begin
          busy[t] <= 1'b0;
        end
        if (zombie[t] && !abort_wait[t] && !abort_pending[t] && !cmd_out[t]) begin
          zombie[t] <= 1'b0;
        end else if (make_zombie && (t3 == 6'(t))) begin
          zombie[t] <= 1'b1;
        end
        if (set_cmd_pending && (t3 == 6'(t))) begin
          cmd_pending[t] <= 1'b1;
          tag_lane[t] <= s3.lane;
        end else if (clear_cmd_pending && (t3 == 6'(t))) begin
          cmd_pending[t] <= 1'b0;
        end
        if (set_cmd_out && (t3 == 6'(t))) begin
          cmd_out[t] <= 1'b1;
        end else if (rec_done_valid && (rec_done_type == REC_COMMAND) && (rec_done_tag == 6'(t))) begin
          cmd_out[t] <= 1'b0;
        end
        if (make_zombie && (t3 == 6'(t))) begin
          abort_pending[t] <= 1'b1;
          abort_wait[t] <= 1'b1;
        end else begin
          if (load_abort && (abort_pick == 6'(t))) begin
            abort_pending[t] <= 1'b0;
          end
          if (abort_done_valid && (abort_done_tag == 6'(t))) begin
            abort_wait[t] <= 1'b0;
          end
        end
        if (queue_push && (t3 == 6'(t))) begin
          queued[t] <= 1'b1;
        end else if (queue_pop && (t3 == 6'(t))) begin
          queued[t] <= 1'b0;
        end
      end
    end
  end

  assign query_cmd_busy = cmd_pending[query_index] || cmd_out[query_index];

  // COMMAND record register, loaded two cycles after the modify stage: the
  // write length is summed from the registered context in two steps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_load_last <= 1'b0;
      cmd_load_sum <= 1'b0;
      cmd_rec_valid <= 1'b0;
    end else begin
      cmd_load_last <= load_cmd;
      cmd_load_sum <= cmd_load_last;
      if (cmd_load_sum) begin
        cmd_rec_valid <= 1'b1;
      end else if (cmd_rec_ready) begin
        cmd_rec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_load_last) begin
      cmd_rec_tag <= hist0_index;
      cmd_rec_lane <= hist0_data.lane;
      cmd_pages_before <= hist0_data.base + 22'(hist0_data.npages);
      cmd_pages_left <= hist0_data.pages_left;
      cmd_last_half <= hist0_data.last_half;
    end
    if (cmd_load_sum) begin
      cmd_rec_length <= {cmd_pages_before + cmd_pages_left, 10'd0} - (cmd_last_half ? 32'd512 : 32'd0);
    end
  end

  // ABORT records, lowest pending tag first, never ahead of a record of the same tag
  always_comb begin
    abort_pick = '0;
    abort_found = 1'b0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (abort_pending[t]) begin
        abort_pick = 6'(t);
        abort_found = 1'b1;
      end
    end
  end

  assign abort_blocked = (data_rec_valid && (data_rec_tag == abort_pick)) || (cmd_hold_valid && (cmd_hold_tag == abort_pick));
  assign load_abort = abort_found && !abort_blocked && (!abort_rec_valid || abort_rec_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_rec_valid <= 1'b0;
      abort_done_ready <= 1'b0;
    end else begin
      abort_done_ready <= 1'b1;
      if (load_abort) begin
        abort_rec_valid <= 1'b1;
      end else if (abort_rec_ready) begin
        abort_rec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_abort) begin
      abort_rec_tag <= abort_pick;
      abort_rec_lane <= tag_lane[abort_pick];
    end
  end

  // tags in use
  always_comb begin
    busy_count = '0;
    for (int t = 0; t < TAGS; t++) begin
      busy_count = busy_count + 7'(busy[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tags_in_use <= '0;
    end else begin
      tags_in_use <= busy_count;
    end
  end

  // the macros answer every read exactly three cycles after it is issued
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  read_latency: assert property (@(posedge clk) disable iff (!rst_n) !s3.valid || (ram_rvalid_low && ram_rvalid_high));
  grant_lane: assert property (@(posedge clk) disable iff (!rst_n) !(s3.valid && (s3.op == OP_GRANT) && do_grant) || (ctx.lane == s3.lane));
  wait_lane_known: assert property (@(posedge clk) disable iff (!rst_n) !(order_mark || order_take) || (s3.lane == tag_lane[t3]));
  grant_spaced: assert property (@(posedge clk) disable iff (!rst_n) !(do_grant && s4_grant));
  room_kept: assert property (@(posedge clk) disable iff (!rst_n) !(s3.valid && (s3.op == OP_ALLOC) && do_grant)
    || (other_able[s3.lane] ? (ahead_none[s3.lane]
                               || burst_room(8'(ahead_count[s3.lane]) + 8'd1, pages_free, room_entries, cfg_max_burst, cfg_reseq_limit))
                            : (own_none[s3.lane]
                               || burst_room(8'(own_count[s3.lane]) + 8'd1, pages_free, room_entries, cfg_max_burst, cfg_reseq_limit))));
  alloc_unqueued: assert property (@(posedge clk) disable iff (!rst_n) !(s3.valid && (s3.op == OP_ALLOC)) || !queued[t3]);
  // verilator lint_on SYNCASYNCNET

endmodule
