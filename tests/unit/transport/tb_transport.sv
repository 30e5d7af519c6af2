// Transport unit testbench

`timescale 1ps / 1ps

module tb_transport;
  import ssp_pkg::*;

  localparam int CORE_PERIOD = 6666;
  localparam logic [23:0] INITIATOR_HASH = 24'hAABB01;
  localparam logic [63:0] PORT_A_ADDR = 64'h5000_C500_1234_5670;
  localparam logic [63:0] PORT_B_ADDR = 64'h5000_C500_1234_5671;

  typedef logic [31:0] dword_list_t[$];

  typedef struct {
    int          start_cycle;
    dword_list_t content;
  } tx_frame_t;

  typedef struct {
    int         due;
    logic [3:0] kind;
    logic [5:0] tag;
    logic [3:0] page;
  } done_t;

  typedef struct {
    logic [5:0]  tag;
    logic        lane;
    logic [3:0]  page;
    logic [31:0] offset;
    logic [10:0] bytes;
    logic [63:0] words[128];
  } data_record_t;

  typedef struct {
    logic [5:0]  tag;
    logic        lane;
    logic [31:0] length;
  } cmd_record_t;

  // answers the link gives to sent frames
  localparam int ANSWER_ACK = 0;
  localparam int ANSWER_NAK = 1;
  localparam int ANSWER_TIMEOUT = 2;
  localparam int ANSWER_HELD = 3;

  // clock, reset, cycle count
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  int   cycle = 0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // lane signals, index 0 is lane A
  logic        lane_down [2];
  logic        rx_valid [2];
  logic [31:0] rx_data [2];
  logic        rx_first [2];
  logic        rx_end [2];
  logic        rx_good [2];
  logic        rx_credit_ok [2];
  logic [1:0]  credits [2];
  logic        tx_req [2];
  logic        tx_start [2];
  logic        tx_valid [2];
  logic [31:0] tx_data [2];
  logic        tx_last [2];
  logic        tx_ready [2];
  logic        tx_acked [2];
  logic        tx_naked [2];
  logic        tx_timeout [2];
  logic        wr_valid [2];
  logic        wr_ready [2];
  logic [10:0] wr_addr [2];
  logic [63:0] wr_data [2];
  logic [1:0]  wr_mask [2];

  // buffer and target port signals
  logic        rsp_rd_valid;
  logic        rsp_rd_ready;
  logic [10:0] rsp_rd_addr;
  logic        rsp_rd_data_valid;
  logic [63:0] rsp_rd_data;
  logic        cmd_rec_valid;
  logic        cmd_rec_ready;
  logic [5:0]  cmd_rec_tag;
  logic        cmd_rec_lane;
  logic [31:0] cmd_rec_length;
  logic        data_rec_valid;
  logic        data_rec_ready;
  logic [5:0]  data_rec_tag;
  logic        data_rec_lane;
  logic [3:0]  data_rec_page;
  logic [31:0] data_rec_offset;
  logic [10:0] data_rec_bytes;
  logic        abort_rec_valid;
  logic        abort_rec_ready;
  logic [5:0]  abort_rec_tag;
  logic        abort_rec_lane;
  logic        rec_done_valid;
  logic [3:0]  rec_done_type;
  logic [5:0]  rec_done_tag;
  logic [3:0]  rec_done_page;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [5:0]  rsp_tag;
  logic [3:0]  rsp_slot;
  logic [7:0]  rsp_bytes;
  logic        abort_done_valid;
  logic        abort_done_ready;
  logic [5:0]  abort_done_tag;
  logic        rsp_slot_free_valid;
  logic [3:0]  rsp_slot_free;
  logic [2:0]  cfg_max_burst = 3'd4;
  logic [4:0]  cfg_reseq_limit = 5'd16;
  logic [1:0]  ev_command;
  logic [1:0]  ev_xfer_rdy;
  logic [1:0]  ev_data_frame;
  logic [1:0]  ev_task_set_full;
  logic [1:0]  ev_data_dropped;
  logic [6:0]  tags_in_use;
  logic [3:0]  pages_free;
  logic [4:0]  reseq_in_use;

  ssp_transport #(
    .RESEQ_DEPTH(16)
  ) u_dut (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .test_mode(test_mode),
    .lane_a_down(lane_down[0]),
    .lane_b_down(lane_down[1]),
    .a_rx_valid(rx_valid[0]),
    .a_rx_data(rx_data[0]),
    .a_rx_first(rx_first[0]),
    .a_rx_end(rx_end[0]),
    .a_rx_good(rx_good[0]),
    .a_rx_credit_ok(rx_credit_ok[0]),
    .a_rx_credit_granted(1'b0),
    .a_credits_outstanding(credits[0]),
    .a_tx_req(tx_req[0]),
    .a_tx_start(tx_start[0]),
    .a_tx_valid(tx_valid[0]),
    .a_tx_data(tx_data[0]),
    .a_tx_last(tx_last[0]),
    .a_tx_ready(tx_ready[0]),
    .a_tx_acked(tx_acked[0]),
    .a_tx_naked(tx_naked[0]),
    .a_tx_timeout(tx_timeout[0]),
    .a_identified(1'b1),
    .a_connected(1'b1),
    .a_peer_hashed_addr(INITIATOR_HASH),
    .b_rx_valid(rx_valid[1]),
    .b_rx_data(rx_data[1]),
    .b_rx_first(rx_first[1]),
    .b_rx_end(rx_end[1]),
    .b_rx_good(rx_good[1]),
    .b_rx_credit_ok(rx_credit_ok[1]),
    .b_rx_credit_granted(1'b0),
    .b_credits_outstanding(credits[1]),
    .b_tx_req(tx_req[1]),
    .b_tx_start(tx_start[1]),
    .b_tx_valid(tx_valid[1]),
    .b_tx_data(tx_data[1]),
    .b_tx_last(tx_last[1]),
    .b_tx_ready(tx_ready[1]),
    .b_tx_acked(tx_acked[1]),
    .b_tx_naked(tx_naked[1]),
    .b_tx_timeout(tx_timeout[1]),
    .b_identified(1'b1),
    .b_connected(1'b1),
    .b_peer_hashed_addr(INITIATOR_HASH),
    .a_wr_valid(wr_valid[0]),
    .a_wr_ready(wr_ready[0]),
    .a_wr_addr(wr_addr[0]),
    .a_wr_data(wr_data[0]),
    .a_wr_mask(wr_mask[0]),
    .b_wr_valid(wr_valid[1]),
    .b_wr_ready(wr_ready[1]),
    .b_wr_addr(wr_addr[1]),
    .b_wr_data(wr_data[1]),
    .b_wr_mask(wr_mask[1]),
    .rsp_rd_valid(rsp_rd_valid),
    .rsp_rd_ready(rsp_rd_ready),
    .rsp_rd_addr(rsp_rd_addr),
    .rsp_rd_data_valid(rsp_rd_data_valid),
    .rsp_rd_data(rsp_rd_data),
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
    .cfg_max_burst(cfg_max_burst),
    .cfg_reseq_limit(cfg_reseq_limit),
    .cfg_port_a_addr(PORT_A_ADDR),
    .cfg_port_b_addr(PORT_B_ADDR),
    .ev_command(ev_command),
    .ev_xfer_rdy(ev_xfer_rdy),
    .ev_data_frame(ev_data_frame),
    .ev_task_set_full(ev_task_set_full),
    .ev_data_dropped(ev_data_dropped),
    .tags_in_use(tags_in_use),
    .pages_free(pages_free),
    .reseq_in_use(reseq_in_use)
  );

  // results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  bit break_data = 1'b0;
  bit buffer_stalls = 1'b1;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $display("  error: %s", what);
      errors++;
    end
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
    errors = 0;
  endtask

  // link transmit model: SOF three cycles after tx_req, one dword a cycle,
  // and one answer per frame ten cycles after its last dword
  tx_frame_t tx_log [2][$];
  int        answer_policy [2][$];
  int        answer_due [2][$];
  int        answer_kind [2][$];
  int        tx_req_cycle [2];
  int        answer_release [2];
  int        answer_release_kind [2];
  int        rx_end_cycle [2];
  int        events_command;
  int        events_xfer_rdy;
  int        events_data;
  int        events_tsf;
  int        events_dropped;

  for (genvar l = 0; l < 2; l++) begin : g_link
    int          state;
    int          wait_count;
    tx_frame_t   frame;

    always @(posedge core_clk) begin
      tx_start[l] <= 1'b0;
      tx_acked[l] <= 1'b0;
      tx_naked[l] <= 1'b0;
      tx_timeout[l] <= 1'b0;
      if (!rst_n || lane_down[l]) begin
        state = 0;
        tx_ready[l] <= 1'b0;
        answer_due[l].delete();
        answer_kind[l].delete();
      end else begin
        case (state)
          0: begin
            if (tx_req[l]) begin
              tx_req_cycle[l] = cycle;
              wait_count = 3;
              state = 1;
            end
          end
          1: begin
            wait_count--;
            if (wait_count == 0) begin
              tx_start[l] <= 1'b1;
              tx_ready[l] <= 1'b1;
              frame.start_cycle = cycle;
              frame.content.delete();
              state = 2;
            end
          end
          default: begin
            if (tx_valid[l] && tx_ready[l]) begin
              frame.content.push_back(tx_data[l]);
              if (tx_last[l]) begin
                tx_log[l].push_back(frame);
                tx_ready[l] <= 1'b0;
                if ((answer_policy[l].size() != 0) && (answer_policy[l][0] == ANSWER_HELD)) begin
                  void'(answer_policy[l].pop_front());
                  answer_due[l].push_back(-1);
                  answer_kind[l].push_back(ANSWER_ACK);
                end else if (answer_policy[l].size() != 0) begin
                  answer_due[l].push_back(cycle + 10);
                  answer_kind[l].push_back(answer_policy[l].pop_front());
                end else begin
                  answer_due[l].push_back(cycle + 10);
                  answer_kind[l].push_back(ANSWER_ACK);
                end
                state = 0;
              end
            end
          end
        endcase
        if ((answer_due[l].size() != 0) && (answer_due[l][0] < 0) && (answer_release[l] != 0) && (answer_release[l] <= cycle)) begin
          answer_due[l][0] = cycle;
          answer_kind[l][0] = answer_release_kind[l];
          answer_release[l] = 0;
          answer_release_kind[l] = ANSWER_ACK;
        end
        if ((answer_due[l].size() != 0) && (answer_due[l][0] >= 0) && (answer_due[l][0] <= cycle)) begin
          void'(answer_due[l].pop_front());
          case (answer_kind[l].pop_front())
            ANSWER_NAK: tx_naked[l] <= 1'b1;
            ANSWER_TIMEOUT: tx_timeout[l] <= 1'b1;
            default: tx_acked[l] <= 1'b1;
          endcase
        end
      end
    end
  end

  // event counts
  always @(posedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      events_command += int'(ev_command[l]);
      events_xfer_rdy += int'(ev_xfer_rdy[l]);
      events_data += int'(ev_data_frame[l]);
      events_tsf += int'(ev_task_set_full[l]);
      events_dropped += int'(ev_data_dropped[l]);
    end
  end

  // Data buffer model: a write reaches memory 12 cycles after it is taken,
  // the longest way through the buffer's port queue and bank arbiter, and
  // the port is now and then refused for 5 cycles in a row, at most once in
  // 16 cycles.
  localparam int WRITE_LATENCY = 12;

  logic [63:0] memory [2048];
  int          writes [2];
  logic [63:0] read_pipe [5];
  logic [4:0]  read_valid_pipe;
  int unsigned stall_seed = 32'h1234_5678;
  int          refused [2];
  int          since_refusal [2];
  logic [WRITE_LATENCY-1:0] write_pipe_valid [2];
  logic [10:0] write_pipe_addr [2][WRITE_LATENCY];
  logic [63:0] write_pipe_data [2][WRITE_LATENCY];
  logic [1:0]  write_pipe_mask [2][WRITE_LATENCY];

  always @(posedge core_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (write_pipe_valid[l][WRITE_LATENCY - 1]) begin
        if (write_pipe_mask[l][WRITE_LATENCY - 1][1]) begin
          memory[write_pipe_addr[l][WRITE_LATENCY - 1]][63:32] = write_pipe_data[l][WRITE_LATENCY - 1][63:32];
        end
        if (write_pipe_mask[l][WRITE_LATENCY - 1][0]) begin
          memory[write_pipe_addr[l][WRITE_LATENCY - 1]][31:0] = write_pipe_data[l][WRITE_LATENCY - 1][31:0];
        end
      end
      for (int s = WRITE_LATENCY - 1; s > 0; s--) begin
        write_pipe_valid[l][s] <= write_pipe_valid[l][s - 1];
        write_pipe_addr[l][s] <= write_pipe_addr[l][s - 1];
        write_pipe_data[l][s] <= write_pipe_data[l][s - 1];
        write_pipe_mask[l][s] <= write_pipe_mask[l][s - 1];
      end
      write_pipe_valid[l][0] <= wr_valid[l] && wr_ready[l];
      write_pipe_addr[l][0] <= wr_addr[l];
      write_pipe_data[l][0] <= wr_data[l];
      write_pipe_mask[l][0] <= wr_mask[l];
      if (wr_valid[l] && wr_ready[l]) begin
        writes[l]++;
      end
      stall_seed = stall_seed * 1103515245 + 12345;
      since_refusal[l]++;
      if (refused[l] > 0) begin
        refused[l]--;
      end else if (buffer_stalls && (since_refusal[l] >= 16) && (stall_seed[20:18] == 3'd0)) begin
        refused[l] = 5;
        since_refusal[l] = 0;
      end
      wr_ready[l] <= refused[l] == 0;
    end
    read_valid_pipe <= {read_valid_pipe[3:0], rsp_rd_valid && rsp_rd_ready};
    read_pipe[0] <= memory[rsp_rd_addr];
    for (int s = 1; s < 5; s++) begin
      read_pipe[s] <= read_pipe[s - 1];
    end
  end

  assign rsp_rd_ready = 1'b1;
  assign rsp_rd_data_valid = read_valid_pipe[4];
  assign rsp_rd_data = read_pipe[4];

  // target port model: records taken at once, wholly accepted 20 cycles later
  cmd_record_t  cmd_log [$];
  data_record_t data_log [$];
  logic [5:0]   abort_log [$];
  done_t        done_queue [$];
  logic [5:0]   abort_done_queue [$];
  int           abort_done_due [$];
  logic [3:0]   slot_free_log [$];
  bit           hold_abort_done = 1'b0;
  bit           hold_rec_done = 1'b0;

  bit           hold_cmd_rec = 1'b0;
  bit           record_stalls = 1'b0;
  bit           hold_data_rec = 1'b0;
  bit           cmd_open [64];
  int unsigned  record_seed = 32'h1357_9BDF;

  assign cmd_rec_ready = !hold_cmd_rec;
  assign abort_rec_ready = 1'b1;

  // DATA record requests stall for random stretches when asked to
  always @(posedge core_clk) begin
    record_seed = record_seed * 1103515245 + 12345;
    data_rec_ready <= !hold_data_rec && (!record_stalls || (record_seed[22:20] == 3'd0));
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      rec_done_valid <= 1'b0;
      abort_done_valid <= 1'b0;
    end else begin
      if (cmd_rec_valid && cmd_rec_ready) begin
        cmd_open[cmd_rec_tag] = 1'b1;
        cmd_log.push_back('{cmd_rec_tag, cmd_rec_lane, cmd_rec_length});
        done_queue.push_back('{cycle + 20, REC_COMMAND, cmd_rec_tag, 4'd0});
      end
      if (data_rec_valid && data_rec_ready) begin
        data_record_t record;
        if (!cmd_open[data_rec_tag]) begin
          $display("  error: DATA record of tag %0d ahead of its COMMAND record", data_rec_tag);
          errors++;
        end
        record.tag = data_rec_tag;
        record.lane = data_rec_lane;
        record.page = data_rec_page;
        record.offset = data_rec_offset;
        record.bytes = data_rec_bytes;
        for (int w = 0; w < 128; w++) begin
          record.words[w] = memory[{data_rec_page, 7'(w)}];
        end
        data_log.push_back(record);
        done_queue.push_back('{cycle + 20, REC_DATA, data_rec_tag, data_rec_page});
      end
      if (abort_rec_valid && abort_rec_ready) begin
        cmd_open[abort_rec_tag] = 1'b0;
        abort_log.push_back(abort_rec_tag);
        done_queue.push_back('{cycle + 20, REC_ABORT, abort_rec_tag, 4'd0});
        abort_done_queue.push_back(abort_rec_tag);
        abort_done_due.push_back(cycle + 30);
      end
      rec_done_valid <= 1'b0;
      if (!hold_rec_done && (done_queue.size() != 0) && (done_queue[0].due <= cycle)) begin
        done_t done;
        done = done_queue.pop_front();
        rec_done_valid <= 1'b1;
        rec_done_type <= done.kind;
        rec_done_tag <= done.tag;
        rec_done_page <= done.page;
      end
      if (abort_done_valid && abort_done_ready) begin
        abort_done_valid <= 1'b0;
      end
      if (!hold_abort_done && (!abort_done_valid || abort_done_ready) && (abort_done_queue.size() != 0) && (abort_done_due[0] <= cycle)) begin
        void'(abort_done_due.pop_front());
        abort_done_valid <= 1'b1;
        abort_done_tag <= abort_done_queue.pop_front();
      end
      if (rsp_slot_free_valid) begin
        slot_free_log.push_back(rsp_slot_free);
      end
    end
  end

  // drive one frame on a lane's receive side
  int refuse_before_end [2] = '{-1, -1};

  task automatic send_frame(input int lane, input dword_list_t content, input bit good);
    foreach (content[i]) begin
      @(negedge core_clk);
      if ((content.size() - i) == refuse_before_end[lane]) begin
        refused[lane] = 5;
        refuse_before_end[lane] = -1;
      end
      rx_valid[lane] = 1'b1;
      rx_first[lane] = i == 0;
      rx_data[lane] = content[i];
    end
    @(negedge core_clk);
    rx_valid[lane] = 1'b0;
    rx_first[lane] = 1'b0;
    rx_end[lane] = 1'b1;
    rx_end_cycle[lane] = cycle;
    rx_good[lane] = good;
    @(negedge core_clk);
    rx_end[lane] = 1'b0;
    rx_good[lane] = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  function automatic dword_list_t header(input logic [7:0] frame_type, input logic [15:0] tag, input logic [15:0] transfer_tag, input logic [31:0] offset);
    dword_list_t d;
    d.push_back({frame_type, 24'h345670});
    d.push_back({8'h00, INITIATOR_HASH});
    d.push_back(32'h0);
    d.push_back(32'h0);
    d.push_back({tag, transfer_tag});
    d.push_back(offset);
    return d;
  endfunction

  function automatic dword_list_t command_frame(input logic [15:0] tag, input logic [7:0] opcode, input logic [15:0] blocks);
    dword_list_t d;
    d = header(FT_COMMAND, tag, 16'hFFFF, 32'h0);
    d.push_back(32'h0);
    d.push_back(32'h0);
    d.push_back(32'h0);
    d.push_back({opcode, 8'h00, 16'h0000});
    d.push_back({16'h0000, 8'h00, blocks[15:8]});
    d.push_back({blocks[7:0], 8'h00, 16'h0000});
    d.push_back(32'h0);
    return d;
  endfunction

  function automatic dword_list_t command16_frame(input logic [15:0] tag, input logic [31:0] blocks);
    dword_list_t d;
    d = header(FT_COMMAND, tag, 16'hFFFF, 32'h0);
    d.push_back(32'h0);
    d.push_back(32'h0);
    d.push_back(32'h0);
    d.push_back({OP_WRITE16, 8'h00, 16'h1111});
    d.push_back(32'h2222_3333);
    d.push_back({16'h4444, blocks[31:16]});
    d.push_back({blocks[15:0], 16'h0000});
    return d;
  endfunction

  function automatic logic [31:0] pattern(input logic [15:0] tag, input int offset);
    return {tag ^ 16'h5A5A, 16'(offset)};
  endfunction

  function automatic dword_list_t data_frame(input logic [15:0] tag, input logic [15:0] transfer_tag, input int offset, input int dwords);
    dword_list_t d;
    d = header(FT_DATA, tag, transfer_tag, 32'(offset));
    for (int i = 0; i < dwords; i++) begin
      d.push_back(pattern(tag, offset + 4 * i));
    end
    return d;
  endfunction

  task automatic wait_writer_idle(input int lane);
    int quiet;
    quiet = 0;
    while (quiet < 8) begin
      @(negedge core_clk);
      quiet = wr_valid[lane] ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_frames(input int lane, input int count, input int limit);
    int start;
    start = cycle;
    while ((tx_log[lane].size() < count) && ((cycle - start) < limit)) begin
      @(negedge core_clk);
    end
  endtask

  // backend RESPONSE record into a slot
  task automatic backend_response(input logic [5:0] tag, input logic [3:0] slot, input int bytes);
    for (int w = 0; w < 16; w++) begin
      memory[11'd1792 + {3'd0, slot, 4'd0} + 11'(w)] = {8'hC0 | 8'(slot), 8'(w), 16'h0, 8'hD0, 8'(w), 16'h1};
    end
    @(negedge core_clk);
    cmd_open[tag] = 1'b0;
    rsp_valid = 1'b1;
    rsp_tag = tag;
    rsp_slot = slot;
    rsp_bytes = 8'(bytes);
    @(posedge core_clk);
    while (!rsp_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    rsp_valid = 1'b0;
  endtask

  // a DATA record must hold exactly the bytes the initiator sent
  task automatic check_data_record(input data_record_t record, input logic [15:0] tag);
    for (int w = 0; w < int'(record.bytes) / 8; w++) begin
      logic [63:0] expected;
      expected = {pattern(tag, int'(record.offset) + 8 * w), pattern(tag, int'(record.offset) + 8 * w + 4)};
      if (break_data && (w == 5)) begin
        expected = ~expected;
      end
      if (record.words[w] !== expected) begin
        check(1'b0, $sformatf("record at offset %0d word %0d: %h, expected %h", record.offset, w, record.words[w], expected));
        return;
      end
    end
  endtask

  function automatic logic [15:0] frame_tag(input tx_frame_t frame);
    return frame.content[4][31:16];
  endfunction

  function automatic logic [15:0] frame_transfer_tag(input tx_frame_t frame);
    return frame.content[4][15:0];
  endfunction


  // reset the unit and every model between runs
  task automatic reset_unit();
    @(negedge core_clk);
    rst_n = 1'b0;
    hold_abort_done = 1'b0;
    hold_rec_done = 1'b0;
    wait_cycles(4);
    done_queue.delete();
    abort_done_queue.delete();
    abort_done_due.delete();
    cmd_log.delete();
    data_log.delete();
    abort_log.delete();
    slot_free_log.delete();
    for (int l = 0; l < 2; l++) begin
      tx_log[l].delete();
      answer_policy[l].delete();
      credits[l] = 2'd0;
    end
    rst_n = 1'b1;
    wait_cycles(80);
  endtask

  // initiator of one lane: commands first, then DATA for every XFER_RDY
  localparam int RANDOM_WRITES = 12;
  int          completed [2];
  int          expected_bytes;
  int          record_bytes;
  logic [15:0] record_tag [$];
  logic [15:0] index_tag [64];
  int unsigned random_seed = 32'h2468_ACE1;

  function automatic int random_below(input int limit);
    random_seed = random_seed * 1664525 + 1013904223;
    return int'(random_seed[30:8] % 23'(limit));
  endfunction

  task automatic initiator(input int lane);
    int handled;
    int start;
    completed[lane] = 0;
    handled = 0;
    for (int i = 0; i < RANDOM_WRITES; i++) begin
      int blocks;
      blocks = 1 + random_below(16);
      expected_bytes += 512 * blocks;
      if (i % 2 == 1) begin
        send_frame(lane, command16_frame({8'(lane), 8'(i)}, 32'(blocks)), 1'b1);
      end else begin
        send_frame(lane, command_frame({8'(lane), 8'(i)}, OP_WRITE10, 16'(blocks)), 1'b1);
      end
    end
    start = cycle;
    while ((completed[lane] < RANDOM_WRITES) && ((cycle - start) < 60000)) begin
      if (handled < tx_log[lane].size()) begin
        tx_frame_t got;
        got = tx_log[lane][handled];
        handled++;
        if (got.content[0][31:24] == FT_XFER_RDY) begin
          int offset;
          int remaining;
          offset = int'(got.content[6]);
          remaining = int'(got.content[7]);
          index_tag[frame_transfer_tag(got)[5:0]] = frame_tag(got);
          while (remaining > 0) begin
            int dwords;
            dwords = 1 + random_below(256);
            if (4 * dwords > remaining) begin
              dwords = remaining / 4;
            end
            send_frame(lane, data_frame(frame_tag(got), frame_transfer_tag(got), offset, dwords), 1'b1);
            offset += 4 * dwords;
            remaining -= 4 * dwords;
          end
        end else if (got.content[0][31:24] == FT_RESPONSE) begin
          completed[lane]++;
        end
      end else begin
        @(negedge core_clk);
      end
    end
  endtask

  // backend: one RESPONSE once every byte of a write has come as records
  task automatic backend();
    int seen_records;
    int seen_commands;
    int bytes [64];
    int length [64];
    logic [15:0] free_slots;
    int start;
    seen_records = 0;
    seen_commands = 0;
    record_bytes = 0;
    record_tag.delete();
    free_slots = '1;
    start = cycle;
    while (((completed[0] < RANDOM_WRITES) || (completed[1] < RANDOM_WRITES)) && ((cycle - start) < 60000)) begin
      while (slot_free_log.size() != 0) begin
        free_slots[slot_free_log.pop_front()] = 1'b1;
      end
      if (seen_commands < cmd_log.size()) begin
        length[cmd_log[seen_commands].tag] = int'(cmd_log[seen_commands].length);
        bytes[cmd_log[seen_commands].tag] = 0;
        seen_commands++;
      end else if (seen_records < data_log.size()) begin
        data_record_t record;
        record = data_log[seen_records];
        seen_records++;
        record_tag.push_back(index_tag[record.tag]);
        record_bytes += int'(record.bytes);
        check(int'(record.offset) == bytes[record.tag], $sformatf("tag %0d record at offset %0d, expected %0d", record.tag, record.offset, bytes[record.tag]));
        bytes[record.tag] += int'(record.bytes);
        if ((bytes[record.tag] == length[record.tag]) && (free_slots != '0)) begin
          int slot;
          slot = 0;
          while (!free_slots[slot]) begin
            slot++;
          end
          free_slots[slot] = 1'b0;
          backend_response(record.tag, 4'(slot), 24);
        end else if (bytes[record.tag] == length[record.tag]) begin
          check(1'b0, "no free response slot in the model");
        end
      end else begin
        @(negedge core_clk);
      end
    end
  endtask

  // one DATA frame, with the held answer released some cycles after its end
  int answer_delay = -1;

  always @(posedge core_clk) begin
    if ((answer_delay >= 0) && rx_end[0]) begin
      answer_release[0] = cycle + answer_delay;
      answer_delay = -1;
    end
  end

  task automatic data_with_answer(input logic [15:0] tag, input logic [15:0] transfer, input int delay);
    answer_delay = delay;
    send_frame(0, data_frame(tag, transfer, 0, 256), 1'b1);
  endtask

  // both initiators and the backend at once, in processes of their own
  event sustained_start;
  int   sustained_running = 0;

  for (genvar l = 0; l < 2; l++) begin : g_initiator
    initial begin
      forever begin
        @(sustained_start);
        initiator(l);
        sustained_running--;
      end
    end
  end

  initial begin
    forever begin
      @(sustained_start);
      backend();
      sustained_running--;
    end
  end

  task automatic run_sustained();
    sustained_running = 3;
    -> sustained_start;
    while (sustained_running != 0) begin
      @(negedge core_clk);
    end
  endtask

  // tests
  logic [15:0] transfer_tag;
  logic [15:0] old_transfer_tag;
  logic [15:0] first_transfer_tag;
  int          turnaround;
  int          count;
  int          writes_before;
  tx_frame_t   frame;
  logic [5:0]  lost_tag;
  dword_list_t long_frame;
  dword_list_t lun_frame;
  logic [10:0] slot_addr;

  initial begin
    if ($test$plusargs("break_data")) begin
      break_data = 1'b1;
    end
    for (int l = 0; l < 2; l++) begin
      lane_down[l] = 1'b0;
      rx_valid[l] = 1'b0;
      rx_first[l] = 1'b0;
      rx_end[l] = 1'b0;
      rx_good[l] = 1'b0;
      rx_data[l] = '0;
      credits[l] = 2'd0;
      writes[l] = 0;
    end
    rsp_valid = 1'b0;
    rsp_tag = '0;
    rsp_slot = '0;
    rsp_bytes = '0;
    events_command = 0;
    events_xfer_rdy = 0;
    events_data = 0;
    events_tsf = 0;
    events_dropped = 0;
    for (int w = 0; w < 2048; w++) begin
      memory[w] = '0;
    end
    wait_cycles(10);
    rst_n = 1'b1;
    wait_cycles(80);

    // write of 2 KB on lane A, with an odd-dword frame boundary
    $display("test write: WRITE(10) of 4 blocks on lane A");
    send_frame(0, command_frame(16'h1234, OP_WRITE10, 16'd4), 1'b1);
    wait_frames(0, 1, 100);
    turnaround = tx_req_cycle[0] - rx_end_cycle[0];
    check(tx_log[0].size() == 1, "no XFER_RDY on lane A");
    if (tx_log[0].size() == 1) begin
      frame = tx_log[0][0];
      check(frame.content.size() == 9, "XFER_RDY is not 9 dwords");
      check(frame.content[0] == {FT_XFER_RDY, INITIATOR_HASH}, "XFER_RDY dword 0");
      check(frame.content[1] == {8'h00, PORT_A_ADDR[23:0]}, "XFER_RDY source address");
      check(frame_tag(frame) == 16'h1234, "XFER_RDY TAG");
      check(frame.content[6] == 32'd0, "XFER_RDY offset");
      check(frame.content[7] == 32'd2048, "XFER_RDY length");
      transfer_tag = frame_transfer_tag(frame);
    end
    check(cmd_log.size() == 1 && cmd_log[0].length == 32'd2048 && cmd_log[0].lane == 1'b0, "COMMAND record");
    $display("  XFER_RDY tx_req seen %0d cycles after rx_end", turnaround);
    check(turnaround <= 6, "XFER_RDY requested later than 6 cycles after rx_end");
    wait_cycles(20);
    send_frame(0, data_frame(16'h1234, transfer_tag, 0, 100), 1'b1);
    send_frame(0, data_frame(16'h1234, transfer_tag, 400, 155), 1'b1);
    wait_writer_idle(0);
    writes_before = writes[0];
    send_frame(0, data_frame(16'h1234, transfer_tag, 0, 100), 1'b1);
    wait_cycles(20);
    check(writes[0] == writes_before, "a frame resent below the expected offset was written");
    writes_before = writes[0];
    send_frame(0, data_frame(16'h1234, transfer_tag ^ 16'h0001, 1020, 200), 1'b1);
    wait_cycles(20);
    check(writes[0] == writes_before, "a frame with a damaged index was written");
    send_frame(0, data_frame(16'h1235, transfer_tag, 1020, 200), 1'b1);
    wait_cycles(20);
    check(writes[0] == writes_before, "a frame with a damaged TAG was written");
    writes_before = writes[1];
    send_frame(1, data_frame(16'h1234, transfer_tag, 1020, 200), 1'b1);
    wait_cycles(20);
    check(writes[1] == writes_before, "a frame on the other lane was written");
    send_frame(0, data_frame(16'h1234, transfer_tag, 1020, 200), 1'b0);
    send_frame(0, data_frame(16'h1234, transfer_tag, 1020, 200), 1'b1);
    send_frame(0, data_frame(16'h1234, transfer_tag, 1820, 57), 1'b1);
    wait_cycles(100);
    check(events_data == 4, $sformatf("%0d DATA frames accepted, expected 4", events_data));
    check(events_dropped == 4, $sformatf("%0d DATA frames dropped, expected 4", events_dropped));
    check(data_log.size() == 2, $sformatf("%0d DATA records, expected 2", data_log.size()));
    if (data_log.size() == 2) begin
      check(data_log[0].offset == 0 && data_log[1].offset == 1024, "DATA record offsets");
      check(data_log[0].bytes == 1024 && data_log[1].bytes == 1024, "DATA record lengths");
      check_data_record(data_log[0], 16'h1234);
      check_data_record(data_log[1], 16'h1234);
    end
    backend_response(cmd_log[0].tag, 4'd3, 30);
    wait_frames(0, 2, 200);
    check(tx_log[0].size() == 2, "no RESPONSE frame on lane A");
    if (tx_log[0].size() == 2) begin
      frame = tx_log[0][1];
      check(frame.content[0][31:24] == FT_RESPONSE, "RESPONSE frame type");
      check(frame_tag(frame) == 16'h1234, "RESPONSE TAG");
      check(frame.content[2][1:0] == 2'd2, "RESPONSE fill bytes");
      check(frame.content.size() == 6 + 8, "RESPONSE length");
      check(frame.content[6] == {8'hC3, 8'd0, 16'h0} && frame.content[7] == {8'hD0, 8'd0, 16'h1}, "RESPONSE payload");
    end
    wait_cycles(100);
    check(slot_free_log.size() == 1 && slot_free_log[0] == 4'd3, "response slot 3 not handed back");
    check(tags_in_use == 0, "tag not released");
    check(pages_free == 12, "pages not freed");
    check(reseq_in_use == 0, "resequencer entry not freed");
    finish_test("write");

    // retransmitted XFER_RDY after a NAK and after a timeout
    $display("test retransmit: XFER_RDY answered with NAK, an ACK lost after data came, a RESPONSE timed out");
    tx_log[0].delete();
    data_log.delete();
    cmd_log.delete();
    slot_free_log.delete();
    events_data = 0;
    events_dropped = 0;
    first_transfer_tag = transfer_tag;
    answer_policy[0].push_back(ANSWER_NAK);
    answer_policy[0].push_back(ANSWER_HELD);
    send_frame(0, command_frame(16'h2222, OP_WRITE10, 16'd2), 1'b1);
    wait_frames(0, 2, 300);
    check(tx_log[0].size() == 2, $sformatf("%0d XFER_RDY frames, expected 2", tx_log[0].size()));
    if (tx_log[0].size() == 2) begin
      old_transfer_tag = frame_transfer_tag(tx_log[0][0]);
      check(old_transfer_tag == first_transfer_tag + 16'h0040, "the release of the first write did not advance the generation of its index");
      check(frame_transfer_tag(tx_log[0][1]) == old_transfer_tag + 16'h0040, "the resend after NAK did not advance the generation");
      check(tx_log[0][1].content[2] == 32'd0, "XFER_RDY carries no RETRANSMIT flag");
      old_transfer_tag = frame_transfer_tag(tx_log[0][1]);
    end

    // the initiator saw the second XFER_RDY, but its ACK is lost
    wait_cycles(20);
    send_frame(0, data_frame(16'h2222, old_transfer_tag, 0, 128), 1'b1);
    wait_cycles(40);
    check(events_data == 1, "DATA before the lost ACK was not accepted");
    answer_release_kind[0] = ANSWER_TIMEOUT;
    answer_release[0] = cycle;
    wait_frames(0, 3, 300);
    check(tx_log[0].size() == 3, "no XFER_RDY after the ACK timeout");
    if (tx_log[0].size() == 3) begin
      transfer_tag = frame_transfer_tag(tx_log[0][2]);
      check(transfer_tag == old_transfer_tag + 16'h0040, "the resend after the timeout did not advance the generation");
      check(tx_log[0][2].content[6] == 32'd0 && tx_log[0][2].content[7] == 32'd1024, "resent XFER_RDY offset and length");
    end

    // the old copy's next frame and the new copy's first are dropped, the
    // new copy is taken from the expected offset
    wait_cycles(20);
    send_frame(0, data_frame(16'h2222, old_transfer_tag, 512, 128), 1'b1);
    send_frame(0, data_frame(16'h2222, transfer_tag, 0, 128), 1'b1);
    check(events_dropped == 2, $sformatf("%0d DATA frames dropped, expected 2", events_dropped));
    check(data_log.size() == 0, "a page went out before it was complete");
    send_frame(0, data_frame(16'h2222, transfer_tag, 512, 128), 1'b1);
    wait_cycles(60);
    check(events_data == 2, "DATA at the expected offset under the new generation was not accepted");
    check(data_log.size() == 1, $sformatf("%0d DATA records after the resend, expected 1", data_log.size()));
    if (data_log.size() == 1) begin
      check_data_record(data_log[0], 16'h2222);
    end
    answer_policy[0].push_back(ANSWER_TIMEOUT);
    backend_response(cmd_log[0].tag, 4'd5, 128);
    wait_frames(0, 5, 300);
    check(tx_log[0].size() == 5, "the RESPONSE was not sent twice");
    if (tx_log[0].size() == 5) begin
      check(tx_log[0][3].content.size() == 38 && tx_log[0][4].content.size() == 38, "RESPONSE of 128 bytes is not 32 dwords");
      check(tx_log[0][3].content[2][9] == 1'b0 && tx_log[0][4].content[2][9] == 1'b1, "RETRANSMIT flag of the RESPONSE and its resend");
      count = 0;
      for (int d = 6; d < 38; d++) begin
        count += int'(tx_log[0][3].content[d] != tx_log[0][4].content[d]);
      end
      check(count == 0, "the resent RESPONSE differs from the first");
      check(tx_log[0][4].content[37] == {8'hD0, 8'd15, 16'h1}, "last RESPONSE dword");
    end
    wait_cycles(100);
    check(tags_in_use == 0, "tag not released after the resent RESPONSE");
    finish_test("xfer_rdy_retransmit");

    // TASK SET FULL with all tags in use
    $display("test task set full: 64 commands on lane B, two more on lane A");
    tx_log[0].delete();
    cmd_log.delete();
    for (int i = 0; i < 64; i++) begin
      send_frame(1, command_frame(16'h4000 + 16'(i), 8'h00, 16'd0), 1'b1);
    end
    wait_cycles(50);
    check(tags_in_use == 64, $sformatf("%0d tags in use, expected 64", tags_in_use));
    check(cmd_log.size() == 64, $sformatf("%0d COMMAND records, expected 64", cmd_log.size()));
    answer_policy[0].push_back(ANSWER_NAK);
    credits[0] = 2'd2;
    send_frame(0, command_frame(16'h7001, OP_WRITE10, 16'd2), 1'b1);
    credits[0] = 2'd1;
    send_frame(0, command_frame(16'h7002, OP_WRITE10, 16'd2), 1'b1);
    credits[0] = 2'd0;
    wait_cycles(2);
    check(!rx_credit_ok[0], "credit offered with both TASK SET FULL places held");
    wait_frames(0, 3, 300);
    check(tx_log[0].size() == 3, $sformatf("%0d TASK SET FULL frames, expected 3", tx_log[0].size()));
    if (tx_log[0].size() == 3) begin
      check(frame_tag(tx_log[0][0]) == 16'h7001 && frame_tag(tx_log[0][1]) == 16'h7002, "TASK SET FULL TAGs");
      check(frame_tag(tx_log[0][2]) == 16'h7001 && tx_log[0][2].content[2][9] == 1'b1, "TASK SET FULL resent with RETRANSMIT");
      check(tx_log[0][0].content.size() == 12 && tx_log[0][0].content[8] == 32'h28, "TASK SET FULL status");
    end
    wait_cycles(40);
    check(rx_credit_ok[0], "credit not offered once the places were free");
    check(events_tsf == 2, $sformatf("%0d TASK SET FULL events, expected 2", events_tsf));
    check(cmd_log.size() == 64, "a refused COMMAND reached the backend");
    finish_test("task_set_full");

    // lane loss with the release scan, and a COMMAND during the scan
    $display("test lane loss: lane B lost with 63 tags, a COMMAND arrives during the scan");
    tx_log[1].delete();
    backend_response(cmd_log[10].tag, 4'd7, 24);
    wait_frames(1, 1, 300);
    check(tx_log[1].size() == 1, "RESPONSE of a live tag not sent on lane B");
    wait_cycles(40);
    check(tags_in_use == 63, $sformatf("%0d tags in use after one RESPONSE, expected 63", tags_in_use));
    lost_tag = cmd_log[20].tag;
    abort_log.delete();
    slot_free_log.delete();
    tx_log[1].delete();
    hold_abort_done = 1'b1;
    @(negedge core_clk);
    lane_down[1] = 1'b1;
    @(negedge core_clk);
    lane_down[1] = 1'b0;
    wait_cycles(2);
    cmd_log.delete();
    send_frame(1, command_frame(16'h5151, 8'h00, 16'd0), 1'b1);
    backend_response(lost_tag, 4'd8, 24);
    wait_cycles(200);
    check(abort_log.size() == 63, $sformatf("%0d ABORT records, expected 63", abort_log.size()));
    check(cmd_log.size() == 1, "the COMMAND after the loss got no record");
    if (cmd_log.size() == 1) begin
      count = 0;
      foreach (abort_log[i]) begin
        count += int'(abort_log[i] == cmd_log[0].tag);
      end
      check(count == 0, "the COMMAND after the loss was aborted");
    end
    check(slot_free_log.size() == 1 && slot_free_log[0] == 4'd8, "RESPONSE of a released tag not dropped");
    check(tx_log[1].size() == 0, "lane B sent a frame for a released tag");
    check(tags_in_use == 64, $sformatf("%0d tags in use before ABORT_DONE, expected 64", tags_in_use));
    hold_abort_done = 1'b0;
    wait_cycles(300);
    check(tags_in_use == 1, $sformatf("%0d tags in use after ABORT_DONE, expected 1", tags_in_use));
    if (cmd_log.size() == 1) begin
      backend_response(cmd_log[0].tag, 4'd9, 24);
    end
    wait_frames(1, 1, 300);
    wait_cycles(40);
    check(tags_in_use == 0, "the COMMAND after the loss did not complete");
    finish_test("lane_loss_scan");

    // a reused index must not take the old write's DATA
    $display("test lane loss: a write released by the loss, its index reused");
    tx_log[1].delete();
    send_frame(1, command_frame(16'h5555, OP_WRITE10, 16'd4), 1'b1);
    wait_frames(1, 1, 100);
    if (tx_log[1].size() == 1) begin
      old_transfer_tag = frame_transfer_tag(tx_log[1][0]);
    end
    wait_cycles(20);
    hold_rec_done = 1'b1;
    send_frame(1, data_frame(16'h5555, old_transfer_tag, 0, 256), 1'b1);
    wait_cycles(40);
    @(negedge core_clk);
    lane_down[1] = 1'b1;
    @(negedge core_clk);
    lane_down[1] = 1'b0;
    wait_cycles(300);
    check(pages_free == 11, $sformatf("%0d pages free with one record in flight, expected 11", pages_free));
    hold_rec_done = 1'b0;
    wait_cycles(100);
    check(tags_in_use == 0, "the write of the lost lane was not released");
    check(pages_free == 12, "the pages of the released write were not freed");
    tx_log[1].delete();
    events_dropped = 0;
    events_data = 0;
    send_frame(1, command_frame(16'h5555, OP_WRITE10, 16'd2), 1'b1);
    wait_frames(1, 1, 100);
    check(tx_log[1].size() == 1, "no XFER_RDY for the new write");
    if (tx_log[1].size() == 1) begin
      transfer_tag = frame_transfer_tag(tx_log[1][0]);
      check(transfer_tag[5:0] == old_transfer_tag[5:0], "the new write did not reuse the index");
      check(transfer_tag != old_transfer_tag, "the generation did not advance at release");
    end
    wait_cycles(20);
    send_frame(1, data_frame(16'h5555, old_transfer_tag, 0, 64), 1'b1);
    wait_cycles(20);
    check(events_dropped == 1 && events_data == 0, "DATA of the old write was taken by the reused tag");
    send_frame(1, data_frame(16'h5555, transfer_tag, 0, 64), 1'b1);
    wait_cycles(20);
    check(events_data == 1, "DATA of the new write was not accepted");
    finish_test("reused_index");

    // a started write gets its next burst ahead of a newer write
    $display("test burst order: a started write and a new one both wait for pages");
    @(negedge core_clk);
    lane_down[1] = 1'b1;
    @(negedge core_clk);
    lane_down[1] = 1'b0;
    wait_cycles(300);
    tx_log[0].delete();
    tx_log[1].delete();
    data_log.delete();
    send_frame(0, command_frame(16'h0A01, OP_WRITE10, 16'd16), 1'b1);
    send_frame(0, command_frame(16'h0A02, OP_WRITE10, 16'd16), 1'b1);
    send_frame(1, command_frame(16'h0B01, OP_WRITE10, 16'd16), 1'b1);
    wait_cycles(40);
    check(pages_free == 0, $sformatf("%0d pages free after three bursts, expected 0", pages_free));
    send_frame(1, command_frame(16'h0B02, OP_WRITE10, 16'd8), 1'b1);
    wait_cycles(40);
    check(tx_log[0].size() == 2 && tx_log[1].size() == 1, "first bursts not announced");
    hold_rec_done = 1'b1;
    if (tx_log[0].size() == 2) begin
      transfer_tag = frame_transfer_tag(tx_log[0][0]);
      check(tx_log[0][0].content[7] == 32'd4096, "first burst is not MAX_BURST pages");
      for (int f = 0; f < 4; f++) begin
        send_frame(0, data_frame(16'h0A01, transfer_tag, 1024 * f, 256), 1'b1);
      end
    end
    wait_cycles(100);
    check(tx_log[1].size() == 1, "the new write was granted while no page was free");
    hold_rec_done = 1'b0;
    wait_cycles(300);
    check(data_log.size() == 4, $sformatf("%0d DATA records of the first burst, expected 4", data_log.size()));
    for (int r = 0; r < data_log.size(); r++) begin
      check(data_log[r].offset == 32'(1024 * r), "DATA records out of offset order");
      check_data_record(data_log[r], 16'h0A01);
    end
    check(tx_log[0].size() == 3, "the started write got no second burst");
    check(tx_log[1].size() == 1, "the new write was granted ahead of the started one");
    if (tx_log[0].size() == 3) begin
      check(frame_tag(tx_log[0][2]) == 16'h0A01 && tx_log[0][2].content[6] == 32'd4096, "second burst offset");
    end
    finish_test("burst_order");

    // bursts of one write wait together behind a stalled target port
    $display("test burst sequence: four one-page bursts of a write wait for the target port");
    reset_unit();
    cfg_max_burst = 3'd1;
    send_frame(0, command_frame(16'h6601, OP_WRITE10, 16'd2), 1'b1);
    wait_frames(0, 1, 100);
    if (tx_log[0].size() == 1) begin
      send_frame(0, data_frame(16'h6601, frame_transfer_tag(tx_log[0][0]), 0, 256), 1'b1);
    end
    wait_cycles(60);
    backend_response(cmd_log[0].tag, 4'd0, 24);
    wait_frames(0, 2, 200);
    wait_cycles(40);
    tx_log[0].delete();
    data_log.delete();
    hold_data_rec = 1'b1;
    send_frame(0, command_frame(16'h6602, OP_WRITE10, 16'd8), 1'b1);
    for (int b = 0; b < 4; b++) begin
      wait_frames(0, b + 1, 200);
      if (tx_log[0].size() == b + 1) begin
        check(tx_log[0][b].content[6] == 32'(1024 * b), "burst offset");
        send_frame(0, data_frame(16'h6602, frame_transfer_tag(tx_log[0][b]), 1024 * b, 256), 1'b1);
      end
    end
    wait_cycles(60);
    check(reseq_in_use == 3, $sformatf("%0d resequencer entries in use, expected 3 behind the waiting record", reseq_in_use));
    hold_data_rec = 1'b0;
    wait_cycles(60);
    check(data_log.size() == 4, $sformatf("%0d DATA records, expected 4", data_log.size()));
    foreach (data_log[r]) begin
      check(data_log[r].offset == 32'(1024 * r), $sformatf("record %0d at offset %0d", r, data_log[r].offset));
      check_data_record(data_log[r], 16'h6602);
    end
    cfg_max_burst = 3'd4;
    finish_test("burst_sequence");

    // a burst's data is complete before its XFER_RDY's lost ACK times out
    $display("test lost ack after data: the burst waits for the resent XFER_RDY's ACK");
    reset_unit();
    cfg_max_burst = 3'd1;
    answer_policy[0].push_back(ANSWER_HELD);
    send_frame(0, command_frame(16'h8801, OP_WRITE10, 16'd4), 1'b1);
    wait_frames(0, 1, 100);
    if (tx_log[0].size() == 1) begin
      old_transfer_tag = frame_transfer_tag(tx_log[0][0]);
      send_frame(0, data_frame(16'h8801, old_transfer_tag, 0, 256), 1'b1);
    end
    wait_cycles(100);
    check(tx_log[0].size() == 1, "the next burst came before the first burst's XFER_RDY was acknowledged");
    check(data_log.size() == 1, "the complete page did not go out");
    answer_release_kind[0] = ANSWER_TIMEOUT;
    answer_release[0] = cycle;
    wait_frames(0, 2, 200);
    if (tx_log[0].size() == 2) begin
      check(tx_log[0][1].content[6] == 32'd0 && tx_log[0][1].content[7] == 32'd1024, "the resent XFER_RDY is not the first burst's");
      send_frame(0, data_frame(16'h8801, frame_transfer_tag(tx_log[0][1]), 0, 256), 1'b1);
    end
    wait_frames(0, 3, 200);
    check(tx_log[0].size() == 3, "no second burst after the resent XFER_RDY was acknowledged");
    if (tx_log[0].size() == 3) begin
      check(tx_log[0][2].content[6] == 32'd1024, "second burst offset");
      send_frame(0, data_frame(16'h8801, frame_transfer_tag(tx_log[0][2]), 1024, 256), 1'b1);
    end
    wait_cycles(80);
    check(data_log.size() == 2, $sformatf("%0d DATA records, expected 2", data_log.size()));
    foreach (data_log[r]) begin
      check(data_log[r].offset == 32'(1024 * r), "DATA record offset");
      check_data_record(data_log[r], 16'h8801);
    end
    cfg_max_burst = 3'd4;
    finish_test("lost_ack_after_data");

    // the target port takes no COMMAND record for a while
    $display("test command first: COMMAND records stall, DATA and a lane loss meet them");
    reset_unit();
    hold_cmd_rec = 1'b1;
    send_frame(0, command_frame(16'h4401, OP_WRITE10, 16'd2), 1'b1);
    wait_frames(0, 1, 100);
    if (tx_log[0].size() == 1) begin
      send_frame(0, data_frame(16'h4401, frame_transfer_tag(tx_log[0][0]), 0, 256), 1'b1);
    end
    wait_cycles(60);
    check(data_log.size() == 0, "a DATA record went out while its COMMAND record waited");
    hold_cmd_rec = 1'b0;
    wait_cycles(60);
    check(cmd_log.size() == 1 && data_log.size() == 1, "records not sent once the port took them");
    hold_cmd_rec = 1'b1;
    send_frame(1, command_frame(16'h4402, 8'h00, 16'd0), 1'b1);
    send_frame(1, command_frame(16'h4403, 8'h00, 16'd0), 1'b1);
    wait_cycles(20);
    abort_log.delete();
    @(negedge core_clk);
    lane_down[1] = 1'b1;
    @(negedge core_clk);
    lane_down[1] = 1'b0;
    wait_cycles(100);
    hold_cmd_rec = 1'b0;
    wait_cycles(200);
    check(abort_log.size() == 1, $sformatf("%0d ABORT records, expected 1 for the presented COMMAND only", abort_log.size()));
    check(cmd_log.size() == 2, $sformatf("%0d COMMAND records, expected 2", cmd_log.size()));
    if ((abort_log.size() == 1) && (cmd_log.size() == 2)) begin
      check(abort_log[0] == cmd_log[1].tag, "the ABORT is not for the COMMAND that was presented");
    end
    check(tags_in_use == 1, $sformatf("%0d tags in use, expected only the write on lane A", tags_in_use));
    finish_test("command_first");

    // the port refuses the last words of a page just before the frame ends
    $display("test drain: the buffer refuses the write port 1 to 8 dwords before a page ends");
    reset_unit();
    buffer_stalls = 1'b0;
    data_log.delete();
    for (int k = 1; k <= 8; k++) begin
      tx_log[0].delete();
      send_frame(0, command_frame(16'h7700 + 16'(k), OP_WRITE10, 16'd2), 1'b1);
      wait_frames(0, 1, 100);
      if (tx_log[0].size() == 1) begin
        refuse_before_end[0] = k;
        send_frame(0, data_frame(16'h7700 + 16'(k), frame_transfer_tag(tx_log[0][0]), 0, 256), 1'b1);
      end
      wait_cycles(80);
      if (cmd_log.size() == k) begin
        backend_response(cmd_log[k - 1].tag, 4'd0, 24);
      end
      wait_frames(0, 2, 200);
      wait_cycles(40);
    end
    check(data_log.size() == 8, $sformatf("%0d DATA records, expected 8", data_log.size()));
    foreach (data_log[r]) begin
      check_data_record(data_log[r], 16'h7701 + 16'(r));
    end
    buffer_stalls = 1'b1;
    finish_test("drain_before_report");

    // the XFER_RDY's ACK lands next to the commit of its data
    $display("test ack meets commit: the XFER_RDY ACK comes 0 to 7 cycles after the DATA frame ends");
    reset_unit();
    data_log.delete();
    cfg_max_burst = 3'd1;
    for (int delay = 0; delay < 8; delay++) begin
      tx_log[0].delete();
      answer_policy[0].push_back(ANSWER_HELD);
      send_frame(0, command_frame(16'h3300 + 16'(delay), OP_WRITE10, 16'd3), 1'b1);
      wait_frames(0, 1, 100);
      if (tx_log[0].size() == 1) begin
        transfer_tag = frame_transfer_tag(tx_log[0][0]);
        data_with_answer(16'h3300 + 16'(delay), transfer_tag, delay);
      end
      wait_frames(0, 2, 200);
      check(tx_log[0].size() == 2, $sformatf("no second burst with the ACK %0d cycles after the frame", delay));
      if (tx_log[0].size() == 2) begin
        send_frame(0, data_frame(16'h3300 + 16'(delay), frame_transfer_tag(tx_log[0][1]), 1024, 128), 1'b1);
      end
      wait_cycles(80);
      check(data_log.size() == 2 * (delay + 1), $sformatf("DATA records missing with the ACK %0d cycles after the frame", delay));
      if (cmd_log.size() == delay + 1) begin
        backend_response(cmd_log[delay].tag, 4'd0, 24);
      end
      wait_frames(0, 3, 200);
      wait_cycles(40);
      check(tags_in_use == 0, $sformatf("write not completed with the ACK %0d cycles after the frame", delay));
    end
    foreach (data_log[r]) begin
      check_data_record(data_log[r], 16'h3300 + 16'(r / 2));
    end
    cfg_max_burst = 3'd4;
    finish_test("ack_meets_commit");

    // bad frames past the length limit, then a write on the same lane
    $display("test over_long: bad TASK frames of 300 and 600 dwords, then a WRITE(10) and its DATA on lane A");
    reset_unit();
    for (int size = 300; size <= 600; size += 300) begin
      long_frame = header(FT_TASK, 16'h5500, 16'hFFFF, 32'h0);
      while (long_frame.size() < size) begin
        long_frame.push_back(32'hC0DE_0000 + 32'(long_frame.size()));
      end
      send_frame(0, long_frame, 1'b0);
    end
    lun_frame = command_frame(16'h5501, OP_WRITE10, 16'd2);
    lun_frame[7] = 32'h5501_A5C3;
    lun_frame[10] = 32'h1700_0000;
    send_frame(0, lun_frame, 1'b1);
    wait_frames(0, 1, 100);
    wait_cycles(20);
    check(tx_log[0].size() == 1, "no XFER_RDY after the long frames");
    check(cmd_log.size() == 1, $sformatf("%0d COMMAND records after the long frames, expected 1", cmd_log.size()));
    if (cmd_log.size() == 1) begin
      check(cmd_log[0].length == 32'd1024, $sformatf("COMMAND record length %0d, expected 1024", cmd_log[0].length));
      slot_addr = 11'd1536 + {3'd0, cmd_log[0].tag, 2'd0};
      check(memory[slot_addr] === {32'h0, 32'h5501_A5C3}, $sformatf("command slot word 0 (LUN) %h", memory[slot_addr]));
      check(memory[slot_addr + 11'd1] === {32'h0, OP_WRITE10, 24'h0}, $sformatf("command slot word 1 %h", memory[slot_addr + 11'd1]));
      check(memory[slot_addr + 11'd2] === {32'h1700_0000, 32'h0200_0000}, $sformatf("command slot word 2 (LBA and length) %h", memory[slot_addr + 11'd2]));
    end
    if (tx_log[0].size() == 1) begin
      send_frame(0, data_frame(16'h5501, frame_transfer_tag(tx_log[0][0]), 0, 256), 1'b1);
    end
    wait_cycles(80);
    check(data_log.size() == 1, $sformatf("%0d DATA records after the long frames, expected 1", data_log.size()));
    if (data_log.size() == 1) begin
      check_data_record(data_log[0], 16'h5501);
    end
    if (cmd_log.size() == 1) begin
      backend_response(cmd_log[0].tag, 4'd0, 24);
    end
    wait_frames(0, 2, 200);
    wait_cycles(40);
    check(tags_in_use == 0, "write not completed after the long frames");
    finish_test("over_long_frame");

    // both lanes at once, random write sizes and frame lengths
    $display("test sustained: %0d random WRITE(10) and WRITE(16) on each lane, both lanes at once", RANDOM_WRITES);
    reset_unit();
    record_stalls = 1'b1;
    cfg_max_burst = 3'd2;
    run_sustained();
    record_stalls = 1'b0;
    cfg_max_burst = 3'd4;
    $display("  %0d bytes in %0d DATA records, %0d cycles", record_bytes, data_log.size(), cycle);
    check(completed[0] == RANDOM_WRITES && completed[1] == RANDOM_WRITES, $sformatf("%0d and %0d writes completed, expected %0d each", completed[0], completed[1], RANDOM_WRITES));
    check(record_bytes == expected_bytes, $sformatf("%0d bytes in DATA records, expected %0d", record_bytes, expected_bytes));
    foreach (data_log[r]) begin
      check_data_record(data_log[r], record_tag[r]);
    end
    wait_cycles(100);
    check(tags_in_use == 0 && pages_free == 12 && reseq_in_use == 0, "tags, pages or entries left in use");
    finish_test("sustained_random");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #(CORE_PERIOD * 50000);
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
