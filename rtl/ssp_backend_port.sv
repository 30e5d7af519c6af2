// Backend port

// The request FIFO covers the pointer round trip and the buffer read
// latency at a beat a tgt cycle. In the throughput runs of the backend unit
// test, with lane writes loading the banks, eight entries gave 94 to 97% of
// tgt cycles and sixteen give 98 to 99%. Response records are at most 17
// beats a command, so four entries are enough.
module ssp_backend_port #(
  parameter int REQ_ADDR_BITS = 4,
  parameter int RSP_ADDR_BITS = 2,
  parameter int COUNT_BITS = 4
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    tgt_clk,
  input  logic                    tgt_rst_n,
  input  logic                    tgt_ptr_rst_n,
  input  logic                    test_mode,
  input  logic                    be_idle,

  // request FIFO, core side
  input  logic                    req_valid,
  input  logic [63:0]             req_data,
  input  logic                    req_last,
  input  logic                    req_rewind,
  output logic [REQ_ADDR_BITS:0]  req_free,

  // response FIFO, core side
  output logic                    rsp_valid,
  output logic [63:0]             rsp_data,
  output logic                    rsp_last,
  output logic                    rsp_first,
  input  logic                    rsp_pop,

  // records wholly accepted, core side
  output logic [COUNT_BITS-1:0]   accepted_records,

  // backend streams
  output logic [63:0]             be_req_data,
  output logic                    be_req_last,
  output logic                    be_req_valid,
  input  logic                    be_req_ready,
  input  logic [63:0]             be_rsp_data,
  input  logic                    be_rsp_last,
  input  logic                    be_rsp_valid,
  output logic                    be_rsp_ready
);

  logic                   fifo_req_valid;
  logic [64:0]            fifo_req_data;
  logic                   fifo_req_pop;
  logic [1:0]             refill_count;
  logic                   pop_allowed;
  logic                   record_accepted;
  logic [COUNT_BITS-1:0]  count;
  logic [COUNT_BITS-1:0]  count_next;
  logic [COUNT_BITS-1:0]  count_gray;
  logic [COUNT_BITS-1:0]  count_gray_seen;
  logic                   expect_first;
  logic                   rsp_accept;
  logic [RSP_ADDR_BITS:0] rsp_free;
  logic [RSP_ADDR_BITS:0] rsp_free_after;
  logic [65:0]            fifo_rsp_data;

  // request FIFO, core to tgt
  // Its tgt synchronizers sit in the idle reset, so the core can rewind
  // the write pointer while the backend idles without being sampled.
  ssp_async_fifo #(
    .WIDTH(65),
    .ADDR_BITS(REQ_ADDR_BITS)
  ) u_request_fifo (
    .test_mode(test_mode),
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_sync_rst_n(core_rst_n),
    .wr_valid(req_valid),
    .wr_data({req_last, req_data}),
    .wr_rewind(req_rewind),
    .wr_free(req_free),
    .rd_clk(tgt_clk),
    .rd_rst_n(tgt_ptr_rst_n),
    .rd_sync_rst_n(tgt_rst_n),
    .rd_valid(fifo_req_valid),
    .rd_data(fifo_req_data),
    .rd_pop(fifo_req_pop)
  );

  // Hold pops after the idle reset until the write pointer synchronizer
  // has refilled, because it reads zero while held.
  always_ff @(posedge tgt_clk or negedge tgt_rst_n) begin
    if (!tgt_rst_n) begin
      refill_count <= '0;
    end else if (!pop_allowed) begin
      refill_count <= refill_count + 2'd1;
    end
  end

  assign pop_allowed = refill_count == 2'd3;

  // request stream register
  // be_idle clears tgt_rst_n, and with it be_req_valid, refill_count and the
  // write pointer synchronizer, in the tgt cycle in which it rises. The
  // registers that stay through backend idle (read pointer, count, response
  // FIFO write pointer and entries) must not see that clear, whose path the timer does not
  // report. Each of their enables therefore takes be_idle straight from the
  // port as well, which holds it low at every edge with be_idle high.
  assign fifo_req_pop = !be_idle && fifo_req_valid && pop_allowed && (!be_req_valid || be_req_ready);

  always_ff @(posedge tgt_clk or negedge tgt_rst_n) begin
    if (!tgt_rst_n) begin
      be_req_valid <= 1'b0;
    end else if (fifo_req_pop) begin
      be_req_valid <= 1'b1;
    end else if (be_req_ready) begin
      be_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge tgt_clk) begin
    if (fifo_req_pop) begin
      be_req_data <= fifo_req_data[63:0];
      be_req_last <= fifo_req_data[64];
    end
  end

  // accepted-record count, kept through backend idle
  assign count_next = count + COUNT_BITS'(1);
  assign record_accepted = !be_idle && be_req_valid && be_req_ready && be_req_last;

  always_ff @(posedge tgt_clk or negedge tgt_ptr_rst_n) begin
    if (!tgt_ptr_rst_n) begin
      count <= '0;
      count_gray <= '0;
    end else if (record_accepted) begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  ssp_sync #(
    .WIDTH(COUNT_BITS)
  ) u_count_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(count_gray),
    .q(count_gray_seen)
  );

  always_comb begin
    accepted_records[COUNT_BITS-1] = count_gray_seen[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      accepted_records[i] = accepted_records[i+1] ^ count_gray_seen[i];
    end
  end

  // response stream
  // Each beat that the backend moves is written into the response FIFO at
  // the edge that takes it, because the backend counts a record as sent once
  // its last beat is taken and tgt_clk may make no further edge while the
  // backend idles. The FIFO's entries and write pointer stay through backend
  // idle. be_rsp_ready is high only while the FIFO has room for the beat
  // after those already written.
  assign rsp_accept = !be_idle && be_rsp_valid && be_rsp_ready;
  assign rsp_free_after = rsp_free - (RSP_ADDR_BITS + 1)'(rsp_accept);

  // The first beat after idle starts a record again. The mark goes into
  // the FIFO entries, which stay through idle, so it is set from be_idle at
  // an edge rather than by the idle reset, whose path the timer does not
  // report. tgt_clk runs for 8 edges before be_idle falls.
  always_ff @(posedge tgt_clk or negedge tgt_ptr_rst_n) begin
    if (!tgt_ptr_rst_n) begin
      expect_first <= 1'b1;
    end else if (be_idle) begin
      expect_first <= 1'b1;
    end else if (rsp_accept) begin
      expect_first <= be_rsp_last;
    end
  end

  always_ff @(posedge tgt_clk or negedge tgt_rst_n) begin
    if (!tgt_rst_n) begin
      be_rsp_ready <= 1'b0;
    end else begin
      be_rsp_ready <= rsp_free_after != '0;
    end
  end

  // response FIFO, tgt to core
  ssp_async_fifo #(
    .WIDTH(66),
    .ADDR_BITS(RSP_ADDR_BITS)
  ) u_response_fifo (
    .test_mode(test_mode),
    .wr_clk(tgt_clk),
    .wr_rst_n(tgt_ptr_rst_n),
    .wr_sync_rst_n(tgt_ptr_rst_n),
    .wr_valid(rsp_accept),
    .wr_data({expect_first, be_rsp_last, be_rsp_data}),
    .wr_rewind(1'b0),
    .wr_free(rsp_free),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_sync_rst_n(core_rst_n),
    .rd_valid(rsp_valid),
    .rd_data(fifo_rsp_data),
    .rd_pop(rsp_pop)
  );

  // nothing of the kept state moves at an edge with be_idle high
  assert property (@(posedge tgt_clk) be_idle |-> !fifo_req_pop && !rsp_accept);
  assert property (@(posedge tgt_clk) disable iff (!tgt_ptr_rst_n) be_idle |=> $stable(count_gray));

  assign rsp_data = fifo_rsp_data[63:0];
  assign rsp_last = fifo_rsp_data[64];
  assign rsp_first = fifo_rsp_data[65];

endmodule
