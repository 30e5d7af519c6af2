// Frame build

module ssp_frame_build
  import ssp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      lane_down,
  input  logic [23:0]               own_hashed_addr,
  input  logic [23:0]               peer_hashed_addr,

  // link transmit side
  output logic                      tx_req,
  input  logic                      tx_start,
  output logic                      tx_valid,
  output logic [31:0]               tx_data,
  output logic                      tx_last,
  input  logic                      tx_ready,
  input  logic                      tx_acked,
  input  logic                      tx_naked,
  input  logic                      tx_timeout,

  // XFER_RDY staged by the tag engine
  input  logic                      stage_load,
  input  logic [TAG_BITS-1:0]       stage_index,
  input  logic [15:0]               stage_tag,
  input  logic [GEN_BITS-1:0]       stage_gen,
  input  logic [31:0]               stage_offset,
  input  logic [12:0]               stage_length,
  output logic                      stage_busy,

  // tag engine requests
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [1:0]                req_op,
  output logic [TAG_BITS-1:0]       req_index,
  output logic [GEN_BITS-1:0]       req_gen,
  output logic [1:0]                req_epoch,
  input  logic                      tag_result_valid,
  input  logic [15:0]               context_tag,
  input  logic [1:0]                context_epoch,

  // response slots of this lane
  input  logic [RSP_SLOTS-1:0]      rsp_ready_mask,
  output logic                      rsp_take,
  output logic [3:0]                rsp_slot,
  input  logic [7:0]                rsp_info_bytes,
  input  logic [TAG_BITS-1:0]       rsp_info_index,
  input  logic                      rsp_info_retransmit,
  output logic                      rsp_acked,
  output logic                      rsp_naked,
  output logic [3:0]                rsp_answered_slot,

  // response slot reads
  output logic                      rd_req,
  output logic [WORD_ADDR_BITS-1:0] rd_addr,
  input  logic                      rd_grant,
  input  logic                      rd_data_valid,
  input  logic [63:0]               rd_data,

  // TASK SET FULL places
  input  logic                      tsf_push,
  input  logic [15:0]               tsf_tag,
  output logic [1:0]                tsf_used,

  // events
  output logic                      ev_xfer_rdy,
  output logic                      ev_task_set_full
);

  localparam logic [1:0] KIND_XFER = 2'd0;
  localparam logic [1:0] KIND_RSP = 2'd1;
  localparam logic [1:0] KIND_TSF = 2'd2;
  localparam logic [1:0] REQ_XACK = 2'd0;
  localparam logic [1:0] REQ_XRETRY = 2'd1;
  localparam logic [1:0] REQ_RELEASE = 2'd2;
  localparam logic [1:0] REQ_TAG = 2'd3;
  localparam logic [10:0] RSP_SLOT_BASE = 11'd1792;

  // staged XFER_RDY
  logic                stage_valid;
  logic                stage_clk;
  logic                xfer_copy;
  logic [TAG_BITS-1:0] staged_index;
  logic [15:0]         staged_tag;
  logic [GEN_BITS-1:0] staged_gen;
  logic [31:0]         staged_offset;
  logic [12:0]         staged_length;

  // TASK SET FULL places
  logic [1:0]          place_valid;
  logic [1:0]          place_sent;
  logic [1:0]          place_retransmit;
  logic [15:0]         place_tag [2];
  logic                place_free;
  logic                place_pick;
  logic                place_ready;

  // frame being sent
  logic                active;
  logic                tag_want;
  logic                tag_wait;
  logic [1:0]          cur_kind;
  logic [TAG_BITS-1:0] cur_index;
  logic [15:0]         cur_tag;
  logic [15:0]         cur_transfer_tag;
  logic [1:0]          cur_epoch;
  logic [31:0]         cur_offset;
  logic [12:0]         cur_length;
  logic [3:0]          cur_slot;
  logic [4:0]          cur_words;
  logic                cur_place;
  logic                cur_retransmit;
  logic [1:0]          cur_fill;
  logic [7:0]          cur_type;
  logic [5:0]          cur_total;
  logic [5:0]          next_index;
  logic [31:0]         next_dword;
  logic                next_available;
  logic                load_dword;
  logic                frame_room;
  logic                choose_xfer;
  logic                choose_rsp;
  logic                choose_tsf;
  logic [3:0]          ready_slot;

  // response words
  logic [63:0]         word_fifo [2];
  logic                word_head;
  logic                word_tail;
  logic [1:0]          word_count;
  logic [1:0]          reads_inflight;
  logic [4:0]          words_total;
  logic [4:0]          words_requested;
  logic                word_pop;

  // frames waiting for ACK or NAK, in transmit order
  logic [1:0]          sent_kind [4];
  logic [TAG_BITS-1:0] sent_index [4];
  logic [3:0]          sent_slot [4];
  logic [GEN_BITS-1:0] sent_gen [4];
  logic [1:0]          sent_epoch [4];
  logic [3:0]          sent_place;
  logic [1:0]          sent_head;
  logic [1:0]          sent_tail;
  logic [2:0]          sent_count;
  logic                answered;
  logic                answer_good;
  logic [1:0]          head_kind;
  logic [TAG_BITS-1:0] head_index;
  logic [3:0]          head_slot;
  logic                head_place;

  // requests to the tag engine
  logic [1:0]          queued_op [4];
  logic [TAG_BITS-1:0] queued_index [4];
  logic [GEN_BITS-1:0] queued_gen [4];
  logic [1:0]          queued_epoch [4];
  logic [1:0]          request_head;
  logic [1:0]          request_tail;
  logic [2:0]          request_count;
  logic                request_push;
  logic [1:0]          request_op;

  // next frame: a staged XFER_RDY first, for the turnaround
  assign frame_room = !active && !lane_down && ((sent_count + 3'd1) <= 3'd4);
  assign place_ready = (place_valid[0] && !place_sent[0]) || (place_valid[1] && !place_sent[1]);
  assign place_pick = !(place_valid[0] && !place_sent[0]);
  assign choose_xfer = frame_room && ((stage_valid && !xfer_copy) || stage_load);
  assign choose_rsp = frame_room && !choose_xfer && (rsp_ready_mask != '0);
  assign choose_tsf = frame_room && !choose_xfer && !choose_rsp && place_ready;

  always_comb begin
    ready_slot = '0;
    for (int s = RSP_SLOTS - 1; s >= 0; s--) begin
      if (rsp_ready_mask[s]) begin
        ready_slot = 4'(s);
      end
    end
  end

  assign rsp_take = choose_rsp;

  always_comb begin
    if (active) begin
      rsp_slot = cur_slot;
    end else begin
      rsp_slot = ready_slot;
    end
  end

  // Every XFER_RDY passes the staging register. The frame can be chosen in
  // the cycle that the tag engine stages it, and its fields are copied from
  // the register one cycle later, so the grant logic drives only a few flops.
  assign stage_busy = stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      xfer_copy <= 1'b0;
    end else if (lane_down) begin
      stage_valid <= 1'b0;
      xfer_copy <= 1'b0;
    end else begin
      xfer_copy <= choose_xfer;
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (xfer_copy) begin
        stage_valid <= 1'b0;
      end
    end
  end

  ssp_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(test_mode),
    .gclk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_index <= stage_index;
    staged_tag <= stage_tag;
    staged_gen <= stage_gen;
    staged_offset <= stage_offset;
    staged_length <= stage_length;
  end

  // frame selection; a RESPONSE waits for its initiator TAG from the context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tx_req <= 1'b0;
      tag_want <= 1'b0;
      tag_wait <= 1'b0;
      cur_kind <= KIND_XFER;
    end else if (lane_down) begin
      active <= 1'b0;
      tx_req <= 1'b0;
      tag_want <= 1'b0;
      tag_wait <= 1'b0;
    end else begin
      if (choose_xfer || choose_tsf) begin
        active <= 1'b1;
        tx_req <= 1'b1;
      end else if (choose_rsp) begin
        active <= 1'b1;
        tag_want <= 1'b1;
        tag_wait <= 1'b1;
      end else if (tag_wait && tag_result_valid) begin
        tag_wait <= 1'b0;
        tx_req <= 1'b1;
      end else if (tx_start) begin
        tx_req <= 1'b0;
      end
      if (tag_want && req_ready) begin
        tag_want <= 1'b0;
      end
      if (choose_xfer) begin
        cur_kind <= KIND_XFER;
      end else if (choose_rsp) begin
        cur_kind <= KIND_RSP;
      end else if (choose_tsf) begin
        cur_kind <= KIND_TSF;
      end
      if (tx_valid && tx_ready && tx_last) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose_xfer) begin
      cur_type <= FT_XFER_RDY;
      cur_retransmit <= 1'b0;
      cur_fill <= 2'd0;
      cur_total <= 6'd9;
    end else if (xfer_copy) begin
      cur_index <= staged_index;
      cur_tag <= staged_tag;
      cur_transfer_tag <= {staged_gen, staged_index};
      cur_offset <= staged_offset;
      cur_length <= staged_length;
    end else if (choose_rsp) begin
      cur_type <= FT_RESPONSE;
      cur_index <= rsp_info_index;
      cur_transfer_tag <= 16'hFFFF;
      cur_slot <= ready_slot;
      cur_words <= words_total;
      cur_retransmit <= rsp_info_retransmit;
      cur_fill <= 2'd0 - rsp_info_bytes[1:0];
      cur_total <= 6'd6 + 6'(rsp_info_bytes[7:2]) + 6'(rsp_info_bytes[1:0] != 2'd0);
    end else if (choose_tsf) begin
      cur_type <= FT_RESPONSE;
      cur_tag <= place_tag[place_pick];
      cur_transfer_tag <= 16'hFFFF;
      cur_place <= place_pick;
      cur_retransmit <= place_retransmit[place_pick];
      cur_fill <= 2'd0;
      cur_total <= 6'd12;
    end
    if (tag_wait && tag_result_valid) begin
      cur_tag <= context_tag;
      cur_epoch <= context_epoch;
    end
  end

  // frame content, header first; an odd payload dword is an odd frame dword
  always_comb begin
    next_available = 1'b1;
    case (next_index)
      6'd0: next_dword = {cur_type, peer_hashed_addr};
      6'd1: next_dword = {8'h00, own_hashed_addr};
      6'd2: next_dword = {16'h0, 6'd0, cur_retransmit, 1'b0, 6'd0, cur_fill};
      6'd3: next_dword = 32'd0;
      6'd4: next_dword = {cur_tag, cur_transfer_tag};
      6'd5: next_dword = 32'd0;
      default: begin
        if (cur_kind == KIND_XFER) begin
          if (next_index == 6'd6) begin
            next_dword = cur_offset;
          end else if (next_index == 6'd7) begin
            next_dword = {19'd0, cur_length};
          end else begin
            next_dword = 32'd0;
          end
        end else if (cur_kind == KIND_TSF) begin
          next_dword = (next_index == 6'd8) ? {24'd0, ST_TASK_SET_FULL} : 32'd0;
        end else begin
          next_available = word_count != 2'd0;
          next_dword = next_index[0] ? word_fifo[word_head][31:0] : word_fifo[word_head][63:32];
        end
      end
    endcase
  end

  assign load_dword = active && !tag_wait && !xfer_copy && (next_index < cur_total) && next_available && (!tx_valid || tx_ready);
  assign word_pop = load_dword && (cur_kind == KIND_RSP) && (next_index >= 6'd6) && (next_index[0] || ((next_index + 6'd1) == cur_total));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      next_index <= '0;
    end else if (lane_down) begin
      tx_valid <= 1'b0;
      next_index <= '0;
    end else begin
      if (choose_xfer || choose_rsp || choose_tsf) begin
        next_index <= '0;
      end else if (load_dword) begin
        next_index <= next_index + 6'd1;
      end
      if (load_dword) begin
        tx_valid <= 1'b1;
      end else if (tx_ready) begin
        tx_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_dword) begin
      tx_data <= next_dword;
      tx_last <= (next_index + 6'd1) == cur_total;
    end
  end

  // response slot reads, two words ahead at most
  assign words_total = 5'(rsp_info_bytes[7:3]) + 5'(rsp_info_bytes[2:0] != 3'd0);
  assign rd_req = active && (cur_kind == KIND_RSP) && (words_requested != 5'd0) && ((word_count + reads_inflight) < 2'd2);
  assign rd_addr = RSP_SLOT_BASE + {3'd0, cur_slot, 4'd0} + 11'(cur_words - words_requested);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_requested <= '0;
      reads_inflight <= '0;
      word_count <= '0;
      word_head <= 1'b0;
      word_tail <= 1'b0;
    end else if (lane_down) begin
      words_requested <= '0;
      reads_inflight <= '0;
      word_count <= '0;
      word_head <= 1'b0;
      word_tail <= 1'b0;
    end else begin
      if (choose_rsp) begin
        words_requested <= words_total;
      end else if (rd_grant) begin
        words_requested <= words_requested - 5'd1;
      end
      reads_inflight <= reads_inflight + 2'(rd_grant) - 2'(rd_data_valid);
      word_count <= word_count + 2'(rd_data_valid) - 2'(word_pop);
      if (rd_data_valid) begin
        word_tail <= !word_tail;
      end
      if (word_pop) begin
        word_head <= !word_head;
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_word
    logic        word_clk;
    logic [63:0] word_data;

    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(rd_data_valid && (word_tail == 1'(w))),
      .test_enable(test_mode),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= rd_data;
    end

    assign word_fifo[w] = word_data;
  end

  // frames sent and not yet answered
  assign answered = tx_acked || tx_naked || tx_timeout;
  assign answer_good = tx_acked;
  assign head_kind = sent_kind[sent_head];
  assign head_index = sent_index[sent_head];
  assign head_slot = sent_slot[sent_head];
  assign head_place = sent_place[sent_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_head <= '0;
      sent_tail <= '0;
      sent_count <= '0;
    end else if (lane_down) begin
      sent_head <= '0;
      sent_tail <= '0;
      sent_count <= '0;
    end else begin
      if (tx_start) begin
        sent_tail <= sent_tail + 2'd1;
      end
      if (answered) begin
        sent_head <= sent_head + 2'd1;
      end
      sent_count <= sent_count + 3'(tx_start) - 3'(answered);
    end
  end

  always_ff @(posedge clk) begin
    if (tx_start) begin
      sent_kind[sent_tail] <= cur_kind;
      sent_index[sent_tail] <= cur_index;
      sent_slot[sent_tail] <= cur_slot;
      sent_gen[sent_tail] <= cur_transfer_tag[15:TAG_BITS];
      sent_epoch[sent_tail] <= cur_epoch;
      sent_place[sent_tail] <= cur_place;
    end
  end

  // answers: ACK completes the frame, NAK or timeout sends it again
  assign rsp_acked = answered && (head_kind == KIND_RSP) && answer_good;
  assign rsp_naked = answered && (head_kind == KIND_RSP) && !answer_good;
  assign rsp_answered_slot = head_slot;
  assign request_push = answered && (head_kind != KIND_TSF) && !lane_down;

  always_comb begin
    if (head_kind == KIND_RSP) begin
      request_op = REQ_RELEASE;
    end else if (answer_good) begin
      request_op = REQ_XACK;
    end else begin
      request_op = REQ_XRETRY;
    end
  end

  // RESPONSE requests carry the release only after an ACK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else if (lane_down) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      if (request_push && !rsp_naked) begin
        request_tail <= request_tail + 2'd1;
      end
      if (!tag_want && req_valid && req_ready) begin
        request_head <= request_head + 2'd1;
      end
      request_count <= request_count + 3'(request_push && !rsp_naked) - 3'(!tag_want && req_valid && req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (request_push && !rsp_naked) begin
      queued_op[request_tail] <= request_op;
      queued_index[request_tail] <= head_index;
      queued_gen[request_tail] <= sent_gen[sent_head];
      queued_epoch[request_tail] <= sent_epoch[sent_head];
    end
  end

  assign req_valid = tag_want || (request_count != '0);
  assign req_op = tag_want ? REQ_TAG : queued_op[request_head];
  assign req_index = tag_want ? cur_index : queued_index[request_head];
  assign req_gen = queued_gen[request_head];
  assign req_epoch = queued_epoch[request_head];

  // TASK SET FULL places
  assign place_free = place_valid[0];
  assign tsf_used = 2'(place_valid[0]) + 2'(place_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= '0;
      place_sent <= '0;
      place_retransmit <= '0;
    end else if (lane_down) begin
      place_valid <= '0;
      place_sent <= '0;
      place_retransmit <= '0;
    end else begin
      if (tsf_push) begin
        place_valid[place_free] <= 1'b1;
        place_sent[place_free] <= 1'b0;
        place_retransmit[place_free] <= 1'b0;
      end
      if (choose_tsf) begin
        place_sent[place_pick] <= 1'b1;
      end
      if (answered && (head_kind == KIND_TSF)) begin
        if (answer_good) begin
          place_valid[head_place] <= 1'b0;
        end else begin
          place_sent[head_place] <= 1'b0;
          place_retransmit[head_place] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tsf_push) begin
      place_tag[place_free] <= tsf_tag;
    end
  end

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_xfer_rdy <= 1'b0;
      ev_task_set_full <= 1'b0;
    end else begin
      ev_xfer_rdy <= tx_start && (cur_kind == KIND_XFER);
      ev_task_set_full <= tx_start && (cur_kind == KIND_TSF) && !cur_retransmit;
    end
  end

  // the tag engine stages only into a free register, and credit keeps a place free
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  stage_free: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !stage_load || (!stage_valid && !xfer_copy));
  place_room: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !tsf_push || (place_valid != 2'b11));
  answer_known: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !answered || (sent_count != '0));
  request_room: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !request_push || (request_count != 3'd4) || (req_ready && !tag_want));
  // verilator lint_on SYNCASYNCNET

endmodule
