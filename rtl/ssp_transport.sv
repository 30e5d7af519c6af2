// Transport layer

module ssp_transport
  import ssp_pkg::*;
#(
  parameter int RESEQ_DEPTH = 16
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      test_mode,
  input  logic                      lane_a_down,
  input  logic                      lane_b_down,

  // lane A link
  input  logic                      a_rx_valid,
  input  logic [31:0]               a_rx_data,
  input  logic                      a_rx_first,
  input  logic                      a_rx_end,
  input  logic                      a_rx_good,
  output logic                      a_rx_credit_ok,
  input  logic                      a_rx_credit_granted,
  input  logic [1:0]                a_credits_outstanding,
  output logic                      a_tx_req,
  input  logic                      a_tx_start,
  output logic                      a_tx_valid,
  output logic [31:0]               a_tx_data,
  output logic                      a_tx_last,
  input  logic                      a_tx_ready,
  input  logic                      a_tx_acked,
  input  logic                      a_tx_naked,
  input  logic                      a_tx_timeout,
  input  logic                      a_identified,
  input  logic                      a_connected,
  input  logic [23:0]               a_peer_hashed_addr,

  // lane B link
  input  logic                      b_rx_valid,
  input  logic [31:0]               b_rx_data,
  input  logic                      b_rx_first,
  input  logic                      b_rx_end,
  input  logic                      b_rx_good,
  output logic                      b_rx_credit_ok,
  input  logic                      b_rx_credit_granted,
  input  logic [1:0]                b_credits_outstanding,
  output logic                      b_tx_req,
  input  logic                      b_tx_start,
  output logic                      b_tx_valid,
  output logic [31:0]               b_tx_data,
  output logic                      b_tx_last,
  input  logic                      b_tx_ready,
  input  logic                      b_tx_acked,
  input  logic                      b_tx_naked,
  input  logic                      b_tx_timeout,
  input  logic                      b_identified,
  input  logic                      b_connected,
  input  logic [23:0]               b_peer_hashed_addr,

  // data buffer write ports
  output logic                      a_wr_valid,
  input  logic                      a_wr_ready,
  output logic [WORD_ADDR_BITS-1:0] a_wr_addr,
  output logic [63:0]               a_wr_data,
  output logic [1:0]                a_wr_mask,
  output logic                      b_wr_valid,
  input  logic                      b_wr_ready,
  output logic [WORD_ADDR_BITS-1:0] b_wr_addr,
  output logic [63:0]               b_wr_data,
  output logic [1:0]                b_wr_mask,

  // data buffer response read port
  output logic                      rsp_rd_valid,
  input  logic                      rsp_rd_ready,
  output logic [WORD_ADDR_BITS-1:0] rsp_rd_addr,
  input  logic                      rsp_rd_data_valid,
  input  logic [63:0]               rsp_rd_data,

  // target port
  output logic                      cmd_rec_valid,
  input  logic                      cmd_rec_ready,
  output logic [TAG_BITS-1:0]       cmd_rec_tag,
  output logic                      cmd_rec_lane,
  output logic [31:0]               cmd_rec_length,
  output logic                      data_rec_valid,
  input  logic                      data_rec_ready,
  output logic [TAG_BITS-1:0]       data_rec_tag,
  output logic                      data_rec_lane,
  output logic [PAGE_BITS-1:0]      data_rec_page,
  output logic [31:0]               data_rec_offset,
  output logic [10:0]               data_rec_bytes,
  output logic                      abort_rec_valid,
  input  logic                      abort_rec_ready,
  output logic [TAG_BITS-1:0]       abort_rec_tag,
  output logic                      abort_rec_lane,
  input  logic                      rec_done_valid,
  input  logic [3:0]                rec_done_type,
  input  logic [TAG_BITS-1:0]       rec_done_tag,
  input  logic [PAGE_BITS-1:0]      rec_done_page,
  input  logic                      rsp_valid,
  output logic                      rsp_ready,
  input  logic [TAG_BITS-1:0]       rsp_tag,
  input  logic [3:0]                rsp_slot,
  input  logic [7:0]                rsp_bytes,
  input  logic                      abort_done_valid,
  output logic                      abort_done_ready,
  input  logic [TAG_BITS-1:0]       abort_done_tag,
  output logic                      rsp_slot_free_valid,
  output logic [3:0]                rsp_slot_free,

  // configuration
  input  logic [2:0]                cfg_max_burst,
  input  logic [4:0]                cfg_reseq_limit,
  input  logic [63:0]               cfg_port_a_addr,
  input  logic [63:0]               cfg_port_b_addr,

  // events and status
  output logic [1:0]                ev_command,
  output logic [1:0]                ev_xfer_rdy,
  output logic [1:0]                ev_data_frame,
  output logic [1:0]                ev_task_set_full,
  output logic [1:0]                ev_data_dropped,
  output logic [6:0]                tags_in_use,
  output logic [3:0]                pages_free,
  output logic [4:0]                reseq_in_use
);

  // The link opens its own connection for every tx_req, and credit is
  // counted from credits_outstanding, so these lane signals are not needed.
  logic unused_lane_state;
  assign unused_lane_state = a_identified ^ a_connected ^ a_rx_credit_granted ^ b_identified ^ b_connected ^ b_rx_credit_granted ^ (^cfg_port_a_addr[63:24]) ^ (^cfg_port_b_addr[63:24]);

  logic [1:0]                lane_down;

  // frame assembly to tag engine
  logic [1:0]                pick_req;
  logic [1:0]                pick_ok;
  logic [TAG_BITS-1:0]       pick_index [2];
  logic [1:0]                unpick_valid;
  logic [TAG_BITS-1:0]       unpick_index [2];
  logic [1:0]                unpick_late_valid;
  logic [TAG_BITS-1:0]       unpick_late_index [2];
  logic [1:0]                fa_req_valid;
  logic [1:0]                fa_req_ready;
  logic [1:0]                fa_req_op [2];
  logic [TAG_BITS-1:0]       fa_req_index [2];
  logic [15:0]               fa_req_tag [2];
  logic [GEN_BITS-1:0]       fa_req_gen [2];
  logic [31:0]               fa_req_value [2];
  logic [1:0]                check_valid;
  logic                      check_accept;
  logic [15:0]               check_pages;
  logic [12:0]               check_next_rel;
  logic [12:0]               check_bytes;
  logic [1:0]                commit_valid;
  logic                      commit_ok;
  logic [1:0]                complete_valid;
  logic [4:0]                complete_entry;
  logic [TAG_BITS-1:0]       complete_tag;
  logic [2:0]                complete_pages;
  logic [1:0]                writer_busy;

  // frame build to tag engine
  logic [1:0]                fb_req_valid;
  logic [1:0]                fb_req_ready;
  logic [1:0]                fb_req_op [2];
  logic [TAG_BITS-1:0]       fb_req_index [2];
  logic [GEN_BITS-1:0]       fb_req_gen [2];
  logic [1:0]                fb_req_epoch [2];
  logic [1:0]                stage_busy;
  logic [1:0]                stage_valid;
  logic [TAG_BITS-1:0]       stage_index;
  logic [15:0]               stage_tag;
  logic [GEN_BITS-1:0]       stage_gen;
  logic [31:0]               stage_offset;
  logic [12:0]               stage_length;

  // completions to the resequencer
  logic [1:0]                done_valid;
  logic [4:0]                done_entry [2];
  logic [TAG_BITS-1:0]       done_tag [2];
  logic [2:0]                done_pages [2];

  // TASK SET FULL places
  logic [1:0]                tsf_push;
  logic [15:0]               tsf_tag [2];
  logic [1:0]                tsf_used [2];

  // resequencer and allocator
  logic                      reseq_ready;
  logic [4:0]                reseq_entry;
  logic                      reseq_alloc;
  logic [4:0]                reseq_alloc_entry;
  logic [TAG_BITS-1:0]       grant_tag;
  logic [21:0]               reseq_base;
  logic [15:0]               reseq_pages;
  logic [2:0]                reseq_count;
  logic                      reseq_half;
  logic [4:0]                reseq_prev_entry;
  logic                      reseq_prev_valid;
  logic                      reseq_cancel;
  logic [TAG_BITS-1:0]       reseq_tag;
  logic                      reseq_lane;
  logic                      issue_valid;
  logic [PAGE_BITS-1:0]      issue_page;
  logic [TAGS-1:0]           cmd_wait;
  logic [2:0]                free_count;
  logic [15:0]               free_pages;
  logic                      grant_valid;
  logic [2:0]                grant_count;
  logic                      page_done;

  // responses
  logic                      rsp_check_valid;
  logic                      rsp_check_ready;
  logic [TAG_BITS-1:0]       rsp_check_index;
  logic                      rsp_result_valid;
  logic                      rsp_result_keep;
  logic                      rsp_result_lane;
  logic [1:0]                tag_result_valid;
  logic [15:0]               context_tag;
  logic [1:0]                context_epoch;
  logic [TAG_BITS-1:0]       query_index;
  logic                      query_cmd_busy;
  logic                      query_page_busy;
  logic [RSP_SLOTS-1:0]      ready_mask [2];
  logic [1:0]                rsp_take;
  logic [3:0]                lane_slot [2];
  logic [7:0]                info_bytes [2];
  logic [TAG_BITS-1:0]       info_index [2];
  logic [1:0]                info_retransmit;
  logic [1:0]                rsp_acked;
  logic [1:0]                rsp_naked;
  logic [3:0]                answered_slot [2];

  // response reads
  logic [1:0]                rd_req;
  logic [WORD_ADDR_BITS-1:0] rd_addr [2];
  logic [1:0]                rd_grant;
  logic [1:0]                rd_data_valid;
  logic                      rd_turn;
  logic                      rd_lane;
  logic                      rd_pending_lane;
  logic                      rd_pending_live;
  logic                      rd_load;
  logic [1:0]                flight_lane [8];
  logic [2:0]                flight_head;
  logic [2:0]                flight_tail;
  logic                      return_lane;
  logic                      return_live;

  assign lane_down = {lane_b_down, lane_a_down};

  // lanes
  ssp_frame_assembly u_assembly_a (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_a_down),
    .rx_valid(a_rx_valid),
    .rx_data(a_rx_data),
    .rx_first(a_rx_first),
    .rx_end(a_rx_end),
    .rx_good(a_rx_good),
    .rx_credit_ok(a_rx_credit_ok),
    .credits_outstanding(a_credits_outstanding),
    .pick_req(pick_req[0]),
    .pick_ok(pick_ok[0]),
    .pick_index(pick_index[0]),
    .unpick_valid(unpick_valid[0]),
    .unpick_index(unpick_index[0]),
    .unpick_late_valid(unpick_late_valid[0]),
    .unpick_late_index(unpick_late_index[0]),
    .req_valid(fa_req_valid[0]),
    .req_ready(fa_req_ready[0]),
    .req_op(fa_req_op[0]),
    .req_index(fa_req_index[0]),
    .req_tag(fa_req_tag[0]),
    .req_gen(fa_req_gen[0]),
    .req_value(fa_req_value[0]),
    .check_valid(check_valid[0]),
    .check_accept(check_accept),
    .check_pages(check_pages),
    .check_next_rel(check_next_rel),
    .check_bytes(check_bytes),
    .commit_valid(commit_valid[0]),
    .commit_ok(commit_ok),
    .complete_valid(complete_valid[0]),
    .complete_entry(complete_entry),
    .complete_tag(complete_tag),
    .complete_pages(complete_pages),
    .done_valid(done_valid[0]),
    .done_entry(done_entry[0]),
    .done_tag(done_tag[0]),
    .done_pages(done_pages[0]),
    .tsf_push(tsf_push[0]),
    .tsf_tag(tsf_tag[0]),
    .tsf_used(tsf_used[0]),
    .wr_valid(a_wr_valid),
    .wr_ready(a_wr_ready),
    .wr_addr(a_wr_addr),
    .wr_data(a_wr_data),
    .wr_mask(a_wr_mask),
    .ev_command(ev_command[0]),
    .ev_data_frame(ev_data_frame[0]),
    .ev_data_dropped(ev_data_dropped[0])
  );

  ssp_frame_assembly u_assembly_b (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_b_down),
    .rx_valid(b_rx_valid),
    .rx_data(b_rx_data),
    .rx_first(b_rx_first),
    .rx_end(b_rx_end),
    .rx_good(b_rx_good),
    .rx_credit_ok(b_rx_credit_ok),
    .credits_outstanding(b_credits_outstanding),
    .pick_req(pick_req[1]),
    .pick_ok(pick_ok[1]),
    .pick_index(pick_index[1]),
    .unpick_valid(unpick_valid[1]),
    .unpick_index(unpick_index[1]),
    .unpick_late_valid(unpick_late_valid[1]),
    .unpick_late_index(unpick_late_index[1]),
    .req_valid(fa_req_valid[1]),
    .req_ready(fa_req_ready[1]),
    .req_op(fa_req_op[1]),
    .req_index(fa_req_index[1]),
    .req_tag(fa_req_tag[1]),
    .req_gen(fa_req_gen[1]),
    .req_value(fa_req_value[1]),
    .check_valid(check_valid[1]),
    .check_accept(check_accept),
    .check_pages(check_pages),
    .check_next_rel(check_next_rel),
    .check_bytes(check_bytes),
    .commit_valid(commit_valid[1]),
    .commit_ok(commit_ok),
    .complete_valid(complete_valid[1]),
    .complete_entry(complete_entry),
    .complete_tag(complete_tag),
    .complete_pages(complete_pages),
    .done_valid(done_valid[1]),
    .done_entry(done_entry[1]),
    .done_tag(done_tag[1]),
    .done_pages(done_pages[1]),
    .tsf_push(tsf_push[1]),
    .tsf_tag(tsf_tag[1]),
    .tsf_used(tsf_used[1]),
    .wr_valid(b_wr_valid),
    .wr_ready(b_wr_ready),
    .wr_addr(b_wr_addr),
    .wr_data(b_wr_data),
    .wr_mask(b_wr_mask),
    .ev_command(ev_command[1]),
    .ev_data_frame(ev_data_frame[1]),
    .ev_data_dropped(ev_data_dropped[1])
  );

  assign writer_busy = {b_wr_valid, a_wr_valid};

  ssp_frame_build u_build_a (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_a_down),
    .own_hashed_addr(cfg_port_a_addr[23:0]),
    .peer_hashed_addr(a_peer_hashed_addr),
    .tx_req(a_tx_req),
    .tx_start(a_tx_start),
    .tx_valid(a_tx_valid),
    .tx_data(a_tx_data),
    .tx_last(a_tx_last),
    .tx_ready(a_tx_ready),
    .tx_acked(a_tx_acked),
    .tx_naked(a_tx_naked),
    .tx_timeout(a_tx_timeout),
    .stage_load(stage_valid[0]),
    .stage_index(stage_index),
    .stage_tag(stage_tag),
    .stage_gen(stage_gen),
    .stage_offset(stage_offset),
    .stage_length(stage_length),
    .stage_busy(stage_busy[0]),
    .req_valid(fb_req_valid[0]),
    .req_ready(fb_req_ready[0]),
    .req_op(fb_req_op[0]),
    .req_index(fb_req_index[0]),
    .req_gen(fb_req_gen[0]),
    .req_epoch(fb_req_epoch[0]),
    .tag_result_valid(tag_result_valid[0]),
    .context_tag(context_tag),
    .context_epoch(context_epoch),
    .rsp_ready_mask(ready_mask[0]),
    .rsp_take(rsp_take[0]),
    .rsp_slot(lane_slot[0]),
    .rsp_info_bytes(info_bytes[0]),
    .rsp_info_index(info_index[0]),
    .rsp_info_retransmit(info_retransmit[0]),
    .rsp_acked(rsp_acked[0]),
    .rsp_naked(rsp_naked[0]),
    .rsp_answered_slot(answered_slot[0]),
    .rd_req(rd_req[0]),
    .rd_addr(rd_addr[0]),
    .rd_grant(rd_grant[0]),
    .rd_data_valid(rd_data_valid[0]),
    .rd_data(rsp_rd_data),
    .tsf_push(tsf_push[0]),
    .tsf_tag(tsf_tag[0]),
    .tsf_used(tsf_used[0]),
    .ev_xfer_rdy(ev_xfer_rdy[0]),
    .ev_task_set_full(ev_task_set_full[0])
  );

  ssp_frame_build u_build_b (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_b_down),
    .own_hashed_addr(cfg_port_b_addr[23:0]),
    .peer_hashed_addr(b_peer_hashed_addr),
    .tx_req(b_tx_req),
    .tx_start(b_tx_start),
    .tx_valid(b_tx_valid),
    .tx_data(b_tx_data),
    .tx_last(b_tx_last),
    .tx_ready(b_tx_ready),
    .tx_acked(b_tx_acked),
    .tx_naked(b_tx_naked),
    .tx_timeout(b_tx_timeout),
    .stage_load(stage_valid[1]),
    .stage_index(stage_index),
    .stage_tag(stage_tag),
    .stage_gen(stage_gen),
    .stage_offset(stage_offset),
    .stage_length(stage_length),
    .stage_busy(stage_busy[1]),
    .req_valid(fb_req_valid[1]),
    .req_ready(fb_req_ready[1]),
    .req_op(fb_req_op[1]),
    .req_index(fb_req_index[1]),
    .req_gen(fb_req_gen[1]),
    .req_epoch(fb_req_epoch[1]),
    .tag_result_valid(tag_result_valid[1]),
    .context_tag(context_tag),
    .context_epoch(context_epoch),
    .rsp_ready_mask(ready_mask[1]),
    .rsp_take(rsp_take[1]),
    .rsp_slot(lane_slot[1]),
    .rsp_info_bytes(info_bytes[1]),
    .rsp_info_index(info_index[1]),
    .rsp_info_retransmit(info_retransmit[1]),
    .rsp_acked(rsp_acked[1]),
    .rsp_naked(rsp_naked[1]),
    .rsp_answered_slot(answered_slot[1]),
    .rd_req(rd_req[1]),
    .rd_addr(rd_addr[1]),
    .rd_grant(rd_grant[1]),
    .rd_data_valid(rd_data_valid[1]),
    .rd_data(rsp_rd_data),
    .tsf_push(tsf_push[1]),
    .tsf_tag(tsf_tag[1]),
    .tsf_used(tsf_used[1]),
    .ev_xfer_rdy(ev_xfer_rdy[1]),
    .ev_task_set_full(ev_task_set_full[1])
  );

  // tag engine
  assign page_done = rec_done_valid && (rec_done_type == REC_DATA);

  ssp_tag_engine #(
    .RESEQ_DEPTH(RESEQ_DEPTH)
  ) u_tag_engine (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_down),
    .writer_busy(writer_busy),
    .cfg_max_burst(cfg_max_burst),
    .cfg_reseq_limit(cfg_reseq_limit),
    .pick_req(pick_req),
    .pick_ok(pick_ok),
    .pick_index(pick_index),
    .unpick_valid(unpick_valid),
    .unpick_index(unpick_index),
    .unpick_late_valid(unpick_late_valid),
    .unpick_late_index(unpick_late_index),
    .fa_req_valid(fa_req_valid),
    .fa_req_ready(fa_req_ready),
    .fa_req_op(fa_req_op),
    .fa_req_index(fa_req_index),
    .fa_req_tag(fa_req_tag),
    .fa_req_gen(fa_req_gen),
    .fa_req_value(fa_req_value),
    .check_valid(check_valid),
    .check_accept(check_accept),
    .check_pages(check_pages),
    .check_next_rel(check_next_rel),
    .check_bytes(check_bytes),
    .commit_valid(commit_valid),
    .commit_ok(commit_ok),
    .complete_valid(complete_valid),
    .complete_entry(complete_entry),
    .complete_tag(complete_tag),
    .complete_pages(complete_pages),
    .fb_req_valid(fb_req_valid),
    .fb_req_ready(fb_req_ready),
    .fb_req_op(fb_req_op),
    .fb_req_index(fb_req_index),
    .fb_req_gen(fb_req_gen),
    .fb_req_epoch(fb_req_epoch),
    .stage_busy(stage_busy),
    .stage_valid(stage_valid),
    .stage_index(stage_index),
    .stage_tag(stage_tag),
    .stage_gen(stage_gen),
    .stage_offset(stage_offset),
    .stage_length(stage_length),
    .rsp_check_valid(rsp_check_valid),
    .rsp_check_ready(rsp_check_ready),
    .rsp_check_index(rsp_check_index),
    .rsp_result_valid(rsp_result_valid),
    .rsp_result_keep(rsp_result_keep),
    .rsp_result_lane(rsp_result_lane),
    .tag_result_valid(tag_result_valid),
    .context_tag(context_tag),
    .context_epoch(context_epoch),
    .query_index(query_index),
    .query_cmd_busy(query_cmd_busy),
    .reseq_ready(reseq_ready),
    .reseq_entry(reseq_entry),
    .reseq_in_use(reseq_in_use),
    .reseq_alloc(reseq_alloc),
    .reseq_alloc_entry(reseq_alloc_entry),
    .reseq_base(reseq_base),
    .reseq_pages(reseq_pages),
    .reseq_count(reseq_count),
    .reseq_half(reseq_half),
    .reseq_prev_entry(reseq_prev_entry),
    .reseq_prev_valid(reseq_prev_valid),
    .reseq_cancel(reseq_cancel),
    .reseq_tag(reseq_tag),
    .reseq_lane(reseq_lane),
    .cmd_wait(cmd_wait),
    .free_count(free_count),
    .free_pages(free_pages),
    .pages_free(pages_free),
    .grant_valid(grant_valid),
    .grant_count(grant_count),
    .grant_tag(grant_tag),
    .cmd_rec_valid(cmd_rec_valid),
    .cmd_rec_ready(cmd_rec_ready),
    .cmd_rec_tag(cmd_rec_tag),
    .cmd_rec_lane(cmd_rec_lane),
    .cmd_rec_length(cmd_rec_length),
    .abort_rec_valid(abort_rec_valid),
    .abort_rec_ready(abort_rec_ready),
    .abort_rec_tag(abort_rec_tag),
    .abort_rec_lane(abort_rec_lane),
    .data_rec_valid(data_rec_valid),
    .data_rec_tag(data_rec_tag),
    .rec_done_valid(rec_done_valid),
    .rec_done_type(rec_done_type),
    .rec_done_tag(rec_done_tag),
    .abort_done_valid(abort_done_valid),
    .abort_done_ready(abort_done_ready),
    .abort_done_tag(abort_done_tag),
    .tags_in_use(tags_in_use)
  );

  ssp_page_allocator u_page_allocator (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .grant_valid(grant_valid),
    .grant_count(grant_count),
    .grant_tag(grant_tag),
    .free_count(free_count),
    .free_pages(free_pages),
    .issue_valid(issue_valid),
    .issue_page(issue_page),
    .done_valid(page_done),
    .done_page(rec_done_page),
    .cancel_valid(reseq_cancel),
    .cancel_tag(reseq_tag),
    .query_tag(query_index),
    .query_busy(query_page_busy),
    .pages_free(pages_free)
  );

  ssp_resequencer #(
    .DEPTH(RESEQ_DEPTH)
  ) u_resequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .cfg_reseq_limit(cfg_reseq_limit),
    .alloc_ready(reseq_ready),
    .alloc_entry(reseq_entry),
    .alloc_valid(reseq_alloc),
    .alloc_index(reseq_alloc_entry),
    .alloc_tag(reseq_tag),
    .alloc_lane(reseq_lane),
    .alloc_base(reseq_base),
    .alloc_pages(reseq_pages),
    .alloc_count(reseq_count),
    .alloc_half(reseq_half),
    .alloc_prev_entry(reseq_prev_entry),
    .alloc_prev_valid(reseq_prev_valid),
    .done_a_valid(done_valid[0]),
    .done_a_entry(done_entry[0]),
    .done_a_tag(done_tag[0]),
    .done_a_pages(done_pages[0]),
    .done_b_valid(done_valid[1]),
    .done_b_entry(done_entry[1]),
    .done_b_tag(done_tag[1]),
    .done_b_pages(done_pages[1]),
    .cancel_valid(reseq_cancel),
    .cancel_tag(reseq_tag),
    .issue_valid(issue_valid),
    .issue_page(issue_page),
    .cmd_wait(cmd_wait),
    .data_rec_valid(data_rec_valid),
    .data_rec_ready(data_rec_ready),
    .data_rec_tag(data_rec_tag),
    .data_rec_lane(data_rec_lane),
    .data_rec_page(data_rec_page),
    .data_rec_offset(data_rec_offset),
    .data_rec_bytes(data_rec_bytes),
    .in_use(reseq_in_use)
  );

  // response slots
  ssp_frame_response_table u_responses (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .lane_down(lane_down),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_slot(rsp_slot),
    .rsp_bytes(rsp_bytes),
    .check_valid(rsp_check_valid),
    .check_ready(rsp_check_ready),
    .check_index(rsp_check_index),
    .result_valid(rsp_result_valid),
    .result_keep(rsp_result_keep),
    .result_lane(rsp_result_lane),
    .query_index(query_index),
    .query_cmd_busy(query_cmd_busy),
    .query_page_busy(query_page_busy),
    .a_ready_mask(ready_mask[0]),
    .a_take(rsp_take[0]),
    .a_slot(lane_slot[0]),
    .a_info_bytes(info_bytes[0]),
    .a_info_index(info_index[0]),
    .a_info_retransmit(info_retransmit[0]),
    .a_acked(rsp_acked[0]),
    .a_naked(rsp_naked[0]),
    .a_answered_slot(answered_slot[0]),
    .b_ready_mask(ready_mask[1]),
    .b_take(rsp_take[1]),
    .b_slot(lane_slot[1]),
    .b_info_bytes(info_bytes[1]),
    .b_info_index(info_index[1]),
    .b_info_retransmit(info_retransmit[1]),
    .b_acked(rsp_acked[1]),
    .b_naked(rsp_naked[1]),
    .b_answered_slot(answered_slot[1]),
    .rsp_slot_free_valid(rsp_slot_free_valid),
    .rsp_slot_free(rsp_slot_free)
  );

  // shared response read port, lanes taking turns
  assign rd_load = (!rsp_rd_valid || rsp_rd_ready) && (rd_req != 2'b00);
  assign rd_lane = rd_req[1] && (!rd_req[0] || rd_turn);
  assign rd_grant[0] = rd_load && !rd_lane;
  assign rd_grant[1] = rd_load && rd_lane;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_rd_valid <= 1'b0;
      rd_turn <= 1'b0;
      rd_pending_live <= 1'b0;
      flight_head <= '0;
      flight_tail <= '0;
    end else begin
      if (rd_load) begin
        rd_pending_live <= 1'b1;
      end else if (lane_down[rd_pending_lane]) begin
        rd_pending_live <= 1'b0;
      end
      if (rd_load) begin
        rsp_rd_valid <= 1'b1;
        rd_turn <= !rd_lane;
      end else if (rsp_rd_ready) begin
        rsp_rd_valid <= 1'b0;
      end
      if (rsp_rd_valid && rsp_rd_ready) begin
        flight_tail <= flight_tail + 3'd1;
      end
      if (rsp_rd_data_valid) begin
        flight_head <= flight_head + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_load) begin
      rsp_rd_addr <= rd_addr[rd_lane];
    end
  end

  // Reads already issued for a lane that goes down still return, so each
  // one carries its lane and a live bit, and a flushed lane loses its words.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int f = 0; f < 8; f++) begin
        flight_lane[f] <= '0;
      end
    end else begin
      for (int f = 0; f < 8; f++) begin
        if (lane_down[flight_lane[f][0]]) begin
          flight_lane[f][1] <= 1'b0;
        end
      end
      if (rsp_rd_valid && rsp_rd_ready) begin
        flight_lane[flight_tail] <= {rd_pending_live && !lane_down[rd_pending_lane], rd_pending_lane};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rd_load) begin
      rd_pending_lane <= rd_lane;
    end
  end

  assign return_lane = flight_lane[flight_head][0];
  assign return_live = flight_lane[flight_head][1] && !lane_down[return_lane];
  assign rd_data_valid[0] = rsp_rd_data_valid && return_live && !return_lane;
  assign rd_data_valid[1] = rsp_rd_data_valid && return_live && return_lane;

endmodule
