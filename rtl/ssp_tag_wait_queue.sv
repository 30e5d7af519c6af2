// Burst wait queues, one a lane

module ssp_tag_wait_queue
  import ssp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                push,
  input  logic                push_lane,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic                pop,
  input  logic                pop_lane,
  output logic [1:0]          empty,
  output logic [TAG_BITS-1:0] head_tag [2],
  output logic [TAG_BITS:0]   count [2]
);

  // Each queue is a list linked through one slot a tag, since a tag waits
  // in one queue at most. The slot of a tag names the tag behind it.
  logic [TAG_BITS-1:0] links [TAGS];
  logic [TAG_BITS-1:0] head [2];
  logic [TAG_BITS-1:0] tail [2];

  // heads, tails and lengths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < 2; l++) begin
        head[l] <= '0;
        tail[l] <= '0;
        count[l] <= '0;
      end
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (push && (push_lane == 1'(l))) begin
          tail[l] <= push_tag;
          count[l] <= count[l] + 1'b1;
          if (empty[l]) begin
            head[l] <= push_tag;
          end
        end else if (pop && (pop_lane == 1'(l))) begin
          head[l] <= links[head[l]];
          count[l] <= count[l] - 1'b1;
        end
      end
    end
  end

  assign empty[0] = count[0] == '0;
  assign empty[1] = count[1] == '0;
  assign head_tag[0] = head[0];
  assign head_tag[1] = head[1];

  // each slot behind its own clock gate, written when its tag is a tail
  for (genvar e = 0; e < TAGS; e++) begin : g_slot
    logic                slot_clk;
    logic [TAG_BITS-1:0] slot_tag;
    logic [1:0]          slot_tail;

    assign slot_tail[0] = !empty[0] && (tail[0] == 6'(e));
    assign slot_tail[1] = !empty[1] && (tail[1] == 6'(e));

    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(push && slot_tail[push_lane]),
      .test_enable(test_mode),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_tag <= push_tag;
    end

    assign links[e] = slot_tag;
  end

  // every tag waits at most once, so no queue overflows
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !push || ((count[0] + count[1]) != 7'(TAGS)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !pop || !empty[pop_lane]);
  one_change: assert property (@(posedge clk) disable iff (!rst_n) !(push && pop));
  // verilator lint_on SYNCASYNCNET

endmodule
