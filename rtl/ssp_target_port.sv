// Target port

module ssp_target_port
  import ssp_pkg::*;
#(
  parameter int LIST_BITS = 3,
  parameter int COUNT_BITS = LIST_BITS + 1,
  parameter int REQ_ADDR_BITS = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      backend_idle,

  // record requests
  input  logic                      cmd_rec_valid,
  output logic                      cmd_rec_ready,
  input  logic [TAG_BITS-1:0]       cmd_rec_tag,
  input  logic                      cmd_rec_lane,
  input  logic [31:0]               cmd_rec_length,
  input  logic                      data_rec_valid,
  output logic                      data_rec_ready,
  input  logic [TAG_BITS-1:0]       data_rec_tag,
  input  logic                      data_rec_lane,
  input  logic [PAGE_BITS-1:0]      data_rec_page,
  input  logic [31:0]               data_rec_offset,
  input  logic [10:0]               data_rec_bytes,
  input  logic                      abort_rec_valid,
  output logic                      abort_rec_ready,
  input  logic [TAG_BITS-1:0]       abort_rec_tag,
  input  logic                      abort_rec_lane,

  // records wholly accepted
  output logic                      rec_done_valid,
  output logic [3:0]                rec_done_type,
  output logic [TAG_BITS-1:0]       rec_done_tag,
  output logic [PAGE_BITS-1:0]      rec_done_page,

  // records from the backend
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [TAG_BITS-1:0]       rsp_tag,
  output logic [3:0]                rsp_slot,
  output logic [7:0]                rsp_bytes,
  output logic                      abort_done_valid,
  input  logic                      abort_done_ready,
  output logic [TAG_BITS-1:0]       abort_done_tag,
  input  logic                      rsp_slot_free_valid,
  input  logic [3:0]                rsp_slot_free,

  // data buffer, data read
  output logic                      rd_valid,
  input  logic                      rd_ready,
  output logic [WORD_ADDR_BITS-1:0] rd_addr,
  input  logic                      rd_data_valid,
  input  logic [63:0]               rd_data,

  // data buffer, response write
  output logic                      wr_valid,
  input  logic                      wr_ready,
  output logic [WORD_ADDR_BITS-1:0] wr_addr,
  output logic [63:0]               wr_data,
  output logic [1:0]                wr_mask,

  // backend port
  output logic                      fifo_req_valid,
  output logic [63:0]               fifo_req_data,
  output logic                      fifo_req_last,
  output logic                      fifo_req_rewind,
  input  logic [REQ_ADDR_BITS:0]    fifo_req_free,
  input  logic                      fifo_rsp_valid,
  input  logic [63:0]               fifo_rsp_data,
  input  logic                      fifo_rsp_last,
  input  logic                      fifo_rsp_first,
  output logic                      fifo_rsp_pop,
  input  logic [COUNT_BITS-1:0]     accepted_records,

  // events
  output logic                      ev_response_cut,
  output logic                      ev_record_resent
);

  localparam int LIST_ENTRIES = 1 << LIST_BITS;

  // The core waits this long after it sees backend idle before it samples
  // the tgt read pointer and the count: their last change can leave tgt
  // 3.7 ns after the idle level is already on its way.
  localparam int FLUSH_WAIT = 8;

  // A slot write can sit behind one queued write and two arbitration
  // rounds before it reaches the macro.
  localparam int SETTLE_CYCLES = 15;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_HEADER,
    SEND_READ,
    SEND_FLUSH
  } send_state_t;

  typedef enum logic [2:0] {
    TAKE_HEADER,
    TAKE_PAYLOAD,
    TAKE_DISCARD,
    TAKE_SETTLE,
    TAKE_REPORT,
    TAKE_ABORT_DONE
  } take_state_t;

  // issued records, in order
  logic [LIST_ENTRIES-1:0] entry_clk;
  logic [1:0]              list_type [LIST_ENTRIES];
  logic                    list_lane [LIST_ENTRIES];
  logic [TAG_BITS-1:0]     list_tag [LIST_ENTRIES];
  logic [PAGE_BITS-1:0]    list_page [LIST_ENTRIES];
  logic [31:0]             list_value [LIST_ENTRIES];
  logic [10:0]             list_bytes [LIST_ENTRIES];
  logic [COUNT_BITS-1:0]   list_tail;
  logic [COUNT_BITS-1:0]   list_done;
  logic                    list_full;
  logic                    append;
  logic [1:0]              append_type;
  logic                    append_lane;
  logic [TAG_BITS-1:0]     append_tag;
  logic [PAGE_BITS-1:0]    append_page;
  logic [31:0]             append_value;
  logic [10:0]             append_bytes;

  // record being sent
  send_state_t             send_state;
  logic                    idle_seen;
  logic                    idle_rise;
  logic                    resending;
  logic [COUNT_BITS-1:0]   resend_next;
  logic                    resend_load;
  logic                    accepting;
  logic [1:0]              send_type;
  logic                    send_lane;
  logic [TAG_BITS-1:0]     send_tag;
  logic [PAGE_BITS-1:0]    send_page;
  logic [31:0]             send_value;
  logic [10:0]             send_bytes;
  logic [7:0]              send_beats;
  logic [15:0]             send_length;
  logic [63:0]             header;
  logic                    header_push;
  logic [7:0]              reads_left;
  logic [WORD_ADDR_BITS-1:0] read_addr;
  logic                    read_issue;
  logic [REQ_ADDR_BITS:0]  outstanding;
  logic [7:0]              returns_left;
  logic                    return_command;
  logic                    return_push;
  logic                    return_last;
  logic [3:0]              flush_count;

  // response side
  take_state_t             take_state;
  logic [RSP_SLOTS-1:0]    slot_busy;
  logic [RSP_SLOTS-1:0]    slot_claim;
  logic [RSP_SLOTS-1:0]    slot_release;
  logic                    slot_available;
  logic [3:0]              slot_free_index;
  logic [3:0]              take_slot;
  logic [TAG_BITS-1:0]     take_tag;
  logic [7:0]              take_bytes;
  logic [4:0]              take_beat;
  logic                    take_cut;
  logic [3:0]              settle_count;
  logic [3:0]              head_type;
  logic                    head_is_response;
  logic                    head_is_abort_done;
  logic                    store_beat;

  // request side
  assign list_full = (list_tail - list_done) == COUNT_BITS'(LIST_ENTRIES);
  assign idle_rise = backend_idle && !idle_seen;

  // take one request a cycle, COMMAND before DATA before ABORT
  assign accepting = send_state == SEND_IDLE && !resending && !list_full && !idle_rise;
  assign cmd_rec_ready = accepting;
  assign data_rec_ready = accepting && !cmd_rec_valid;
  assign abort_rec_ready = accepting && !cmd_rec_valid && !data_rec_valid;
  assign append = accepting && (cmd_rec_valid || data_rec_valid || abort_rec_valid);

  always_comb begin
    append_type = REC_ABORT[1:0];
    append_lane = abort_rec_lane;
    append_tag = abort_rec_tag;
    append_page = '0;
    append_value = '0;
    append_bytes = '0;
    if (cmd_rec_valid) begin
      append_type = REC_COMMAND[1:0];
      append_lane = cmd_rec_lane;
      append_tag = cmd_rec_tag;
      append_value = cmd_rec_length;
    end else if (data_rec_valid) begin
      append_type = REC_DATA[1:0];
      append_lane = data_rec_lane;
      append_tag = data_rec_tag;
      append_page = data_rec_page;
      append_value = data_rec_offset;
      append_bytes = data_rec_bytes;
    end
  end

  // list storage, one clock gate per entry
  for (genvar entry = 0; entry < LIST_ENTRIES; entry++) begin : g_list
    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(append && list_tail[LIST_BITS-1:0] == LIST_BITS'(entry)),
      .test_enable(test_mode),
      .gclk(entry_clk[entry])
    );

    logic [1:0]           entry_type;
    logic                 entry_lane;
    logic [TAG_BITS-1:0]  entry_tag;
    logic [PAGE_BITS-1:0] entry_page;
    logic [31:0]          entry_value;
    logic [10:0]          entry_bytes;

    always_ff @(posedge entry_clk[entry]) begin
      entry_type <= append_type;
      entry_lane <= append_lane;
      entry_tag <= append_tag;
      entry_page <= append_page;
      entry_value <= append_value;
      entry_bytes <= append_bytes;
    end

    assign list_type[entry] = entry_type;
    assign list_lane[entry] = entry_lane;
    assign list_tag[entry] = entry_tag;
    assign list_page[entry] = entry_page;
    assign list_value[entry] = entry_value;
    assign list_bytes[entry] = entry_bytes;
  end

  // report accepted records, one a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_tail <= '0;
      list_done <= '0;
      rec_done_valid <= 1'b0;
    end else begin
      if (append) begin
        list_tail <= list_tail + COUNT_BITS'(1);
      end
      rec_done_valid <= list_done != accepted_records;
      if (list_done != accepted_records) begin
        list_done <= list_done + COUNT_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_done != accepted_records) begin
      rec_done_type <= {2'b00, list_type[list_done[LIST_BITS-1:0]]};
      rec_done_tag <= list_tag[list_done[LIST_BITS-1:0]];
      rec_done_page <= list_page[list_done[LIST_BITS-1:0]];
    end
  end

  // load the next record, from the list while resending
  assign resend_load = send_state == SEND_IDLE && resending && resend_next != list_tail && !idle_rise;

  always_ff @(posedge clk) begin
    if (resend_load) begin
      send_type <= list_type[resend_next[LIST_BITS-1:0]];
      send_lane <= list_lane[resend_next[LIST_BITS-1:0]];
      send_tag <= list_tag[resend_next[LIST_BITS-1:0]];
      send_page <= list_page[resend_next[LIST_BITS-1:0]];
      send_value <= list_value[resend_next[LIST_BITS-1:0]];
      send_bytes <= list_bytes[resend_next[LIST_BITS-1:0]];
    end else if (append) begin
      send_type <= append_type;
      send_lane <= append_lane;
      send_tag <= append_tag;
      send_page <= append_page;
      send_value <= append_value;
      send_bytes <= append_bytes;
    end
  end

  // header beat
  always_comb begin
    send_beats = '0;
    send_length = '0;
    case (send_type)
      REC_COMMAND[1:0]: begin
        send_beats = 8'd4;
        send_length = 16'(CMD_SLOT_BYTES - 4);
      end
      REC_DATA[1:0]: begin
        send_beats = send_bytes[10:3];
        send_length = {5'd0, send_bytes};
      end
      default: begin
        send_beats = '0;
        send_length = '0;
      end
    endcase
  end

  assign header = {2'b00, send_type, send_lane, 1'b0, send_tag, 4'd0, send_length, send_value};

  // Send the header only when every read of the previous record has come
  // back, so beats enter the FIFO in record order.
  assign header_push = send_state == SEND_HEADER && !idle_rise && outstanding == '0 && fifo_req_free != '0;
  assign read_issue = rd_valid && rd_ready;
  assign rd_valid = send_state == SEND_READ && !idle_rise && outstanding < fifo_req_free;
  assign rd_addr = read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      idle_seen <= 1'b1;
      resending <= 1'b0;
      resend_next <= '0;
      reads_left <= '0;
      flush_count <= '0;
      fifo_req_rewind <= 1'b0;
      ev_record_resent <= 1'b0;
    end else begin
      idle_seen <= backend_idle;
      fifo_req_rewind <= 1'b0;
      ev_record_resent <= resend_load;
      if (idle_rise) begin
        send_state <= SEND_FLUSH;
        flush_count <= 4'(FLUSH_WAIT);
      end else begin
        case (send_state)
          SEND_IDLE: begin
            if (resend_load) begin
              resend_next <= resend_next + COUNT_BITS'(1);
              send_state <= SEND_HEADER;
            end else if (resending) begin
              resending <= 1'b0;
            end else if (append) begin
              send_state <= SEND_HEADER;
            end
          end
          SEND_HEADER: begin
            if (header_push) begin
              reads_left <= send_beats;
              send_state <= send_beats == '0 ? SEND_IDLE : SEND_READ;
            end
          end
          SEND_READ: begin
            if (read_issue && reads_left == 8'd1) begin
              send_state <= SEND_IDLE;
            end
            if (read_issue) begin
              reads_left <= reads_left - 8'd1;
            end
          end
          SEND_FLUSH: begin
            if (flush_count != '0) begin
              flush_count <= flush_count - 4'd1;
            end else if (outstanding == '0) begin
              fifo_req_rewind <= 1'b1;
              resending <= 1'b1;
              resend_next <= accepted_records;
              send_state <= SEND_IDLE;
            end
          end
          default: begin
            send_state <= SEND_IDLE;
          end
        endcase
      end
    end
  end

  // read address walks the slot or page
  always_ff @(posedge clk) begin
    if (header_push) begin
      if (send_type == REC_COMMAND[1:0]) begin
        read_addr <= {CMD_PAGE_BASE[3:1], send_tag, 2'b00};
      end else begin
        read_addr <= {send_page, 7'd0};
      end
    end else if (read_issue) begin
      read_addr <= read_addr + WORD_ADDR_BITS'(1);
    end
  end

  // returns go straight into the FIFO, dropped while flushing
  assign return_push = rd_data_valid && send_state != SEND_FLUSH && !idle_rise;
  assign return_last = returns_left == 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      returns_left <= '0;
      return_command <= 1'b0;
    end else begin
      outstanding <= outstanding + (REQ_ADDR_BITS + 1)'(read_issue) - (REQ_ADDR_BITS + 1)'(rd_data_valid);
      if (header_push) begin
        returns_left <= send_beats;
        return_command <= send_type == REC_COMMAND[1:0];
      end else if (return_push) begin
        returns_left <= returns_left - 8'd1;
      end
    end
  end

  // The last COMMAND beat carries four zero bytes after the 28-byte unit.
  always_comb begin
    fifo_req_valid = header_push || return_push;
    fifo_req_data = rd_data;
    fifo_req_last = return_last;
    if (header_push) begin
      fifo_req_data = header;
      fifo_req_last = send_beats == '0;
    end else if (return_command && return_last) begin
      fifo_req_data[31:0] = '0;
    end
  end

  // response side
  assign head_type = fifo_rsp_data[63:60];
  assign head_is_response = head_type == REC_RESPONSE;
  assign head_is_abort_done = head_type == REC_ABORT_DONE;

  // lowest free slot
  always_comb begin
    slot_available = 1'b0;
    slot_free_index = '0;
    for (int slot = RSP_SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        slot_available = 1'b1;
        slot_free_index = 4'(slot);
      end
    end
  end

  // Payload past 128 bytes is taken and dropped.
  assign store_beat = take_state == TAKE_PAYLOAD && fifo_rsp_valid && !fifo_rsp_first && take_beat < 5'd16;
  assign wr_valid = store_beat;
  assign wr_addr = {RSP_PAGE_BASE[3:1], take_slot, take_beat[3:0]};
  assign wr_data = fifo_rsp_data;
  assign wr_mask = 2'b11;

  always_comb begin
    fifo_rsp_pop = 1'b0;
    if (fifo_rsp_valid) begin
      case (take_state)
        TAKE_HEADER: begin
          fifo_rsp_pop = !fifo_rsp_first || !head_is_response || slot_available;
        end
        TAKE_PAYLOAD: begin
          fifo_rsp_pop = !fifo_rsp_first && (take_beat >= 5'd16 || wr_ready);
        end
        TAKE_DISCARD: begin
          fifo_rsp_pop = !fifo_rsp_first;
        end
        default: begin
          fifo_rsp_pop = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    slot_claim = '0;
    slot_release = '0;
    if (take_state == TAKE_HEADER && fifo_rsp_pop && fifo_rsp_first && head_is_response) begin
      slot_claim[slot_free_index] = 1'b1;
    end
    if (rsp_slot_free_valid) begin
      slot_release[rsp_slot_free] = 1'b1;
    end
    // a record cut short by idle gives its slot back
    if (take_state == TAKE_PAYLOAD && fifo_rsp_valid && fifo_rsp_first) begin
      slot_release[take_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_state <= TAKE_HEADER;
      slot_busy <= '0;
      take_beat <= '0;
      take_cut <= 1'b0;
      settle_count <= '0;
      rsp_valid <= 1'b0;
      abort_done_valid <= 1'b0;
      ev_response_cut <= 1'b0;
    end else begin
      slot_busy <= (slot_busy | slot_claim) & ~slot_release;
      ev_response_cut <= 1'b0;
      case (take_state)
        TAKE_HEADER: begin
          if (fifo_rsp_pop && fifo_rsp_first && head_is_response) begin
            take_beat <= '0;
            take_cut <= fifo_rsp_data[47:32] > 16'(RSP_SLOT_BYTES);
            take_state <= fifo_rsp_last ? TAKE_SETTLE : TAKE_PAYLOAD;
            settle_count <= 4'(SETTLE_CYCLES);
          end else if (fifo_rsp_pop && fifo_rsp_first && head_is_abort_done) begin
            abort_done_valid <= fifo_rsp_last;
            take_state <= fifo_rsp_last ? TAKE_ABORT_DONE : TAKE_DISCARD;
          end else if (fifo_rsp_pop && !fifo_rsp_last) begin
            take_state <= TAKE_DISCARD;
          end
        end
        TAKE_PAYLOAD: begin
          if (fifo_rsp_valid && fifo_rsp_first) begin
            take_state <= TAKE_HEADER;
          end else if (fifo_rsp_pop) begin
            take_beat <= take_beat + 5'(take_beat < 5'd16);
            if (take_beat >= 5'd16) begin
              take_cut <= 1'b1;
            end
            if (fifo_rsp_last) begin
              settle_count <= 4'(SETTLE_CYCLES);
              take_state <= TAKE_SETTLE;
            end
          end
        end
        TAKE_DISCARD: begin
          if (fifo_rsp_valid && (fifo_rsp_first || fifo_rsp_last)) begin
            take_state <= TAKE_HEADER;
          end
        end
        TAKE_SETTLE: begin
          if (settle_count != '0) begin
            settle_count <= settle_count - 4'd1;
          end else begin
            rsp_valid <= 1'b1;
            ev_response_cut <= take_cut;
            take_state <= TAKE_REPORT;
          end
        end
        TAKE_REPORT: begin
          if (rsp_ready) begin
            rsp_valid <= 1'b0;
            take_state <= TAKE_HEADER;
          end
        end
        TAKE_ABORT_DONE: begin
          if (abort_done_ready) begin
            abort_done_valid <= 1'b0;
            take_state <= TAKE_HEADER;
          end
        end
        default: begin
          take_state <= TAKE_HEADER;
        end
      endcase
    end
  end

  // record fields held for the report
  always_ff @(posedge clk) begin
    if (take_state == TAKE_HEADER && fifo_rsp_pop && fifo_rsp_first) begin
      take_slot <= slot_free_index;
      take_tag <= fifo_rsp_data[57:52];
      take_bytes <= fifo_rsp_data[47:32] > 16'(RSP_SLOT_BYTES) ? 8'(RSP_SLOT_BYTES) : fifo_rsp_data[39:32];
    end
  end

  assign rsp_tag = take_tag;
  assign rsp_slot = take_slot;
  assign rsp_bytes = take_bytes;
  assign abort_done_tag = take_tag;

endmodule
