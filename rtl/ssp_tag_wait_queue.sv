// Burst wait queue

module ssp_tag_wait_queue
  import ssp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                push,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic                pop,
  output logic                empty,
  output logic [TAG_BITS-1:0] head_tag
);

  logic [TAG_BITS-1:0] slots [TAGS];
  logic [TAG_BITS:0]   head;
  logic [TAG_BITS:0]   tail;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  assign empty = head == tail;
  assign head_tag = slots[head[TAG_BITS-1:0]];

  // each slot behind its own clock gate
  for (genvar e = 0; e < TAGS; e++) begin : g_slot
    logic                slot_clk;
    logic [TAG_BITS-1:0] slot_tag;

    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(push && (tail[TAG_BITS-1:0] == 6'(e))),
      .test_enable(test_mode),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag <= push_tag;
    end

    assign slots[e] = slot_tag;
  end

  // every tag waits at most once, so the queue never overflows
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || pop || ((tail - head) != 7'(TAGS)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop || !empty);
  // verilator lint_on SYNCASYNCNET

endmodule
