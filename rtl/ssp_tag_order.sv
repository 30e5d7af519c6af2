// Started writes of one lane in COMMAND order

module ssp_tag_order
  import ssp_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // one change a cycle, from the tag engine's modify stage
  input  logic                append,
  input  logic                mark,
  input  logic                take,
  input  logic                remove,
  input  logic [TAG_BITS-1:0] tag,

  // oldest write that waits for its next burst, and how many wait
  output logic                pick_valid,
  output logic [TAG_BITS-1:0] pick_tag,
  output logic [TAG_BITS:0]   wait_count
);

  // Slot 0 holds the oldest write. A write joins at its first burst, so
  // every write here is older than every write of the lane not yet
  // started, and it leaves at its last burst or its release. A write joins only while no
  // write here waits, or while the free pages cover a full burst for each
  // one that waits and for itself. Every write here that does not wait
  // holds pages of its current burst, so the list holds no more writes than
  // there are data pages, and DEPTH slots are enough. A burst whose pages
  // the backend has all taken before its XFER_RDY is acknowledged holds
  // none, and order_room flags a list that outgrows DEPTH that way.
  logic [DEPTH-1:0]    used;
  logic [DEPTH-1:0]    waiting;
  logic [TAG_BITS-1:0] slot_tag [DEPTH];
  logic [DEPTH-1:0]    match;
  logic [DEPTH-1:0]    after_match;
  logic [DEPTH-1:0]    append_at;

  // find the write and the slots behind it
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < DEPTH; s++) begin
      match[s] = used[s] && (slot_tag[s] == tag);
      after_match[s] = seen;
      seen = seen || match[s];
      append_at[s] = append && !used[s] && ((s == 0) || used[s - 1]);
    end
  end

  // oldest waiting write
  always_comb begin
    pick_valid = 1'b0;
    pick_tag = slot_tag[0];
    wait_count = '0;
    for (int s = DEPTH - 1; s >= 0; s--) begin
      if (used[s] && waiting[s]) begin
        pick_valid = 1'b1;
        pick_tag = slot_tag[s];
      end
      wait_count = wait_count + (TAG_BITS + 1)'(used[s] && waiting[s]);
    end
  end

  // remove closes the gap by moving every later slot one place forward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      waiting <= '0;
      for (int s = 0; s < DEPTH; s++) begin
        slot_tag[s] <= '0;
      end
    end else begin
      for (int s = 0; s < DEPTH; s++) begin
        if (remove && (match[s] || after_match[s])) begin
          if (s == DEPTH - 1) begin
            used[s] <= 1'b0;
            waiting[s] <= 1'b0;
          end else begin
            used[s] <= used[s + 1];
            waiting[s] <= waiting[s + 1];
            slot_tag[s] <= slot_tag[s + 1];
          end
        end else if (append_at[s]) begin
          used[s] <= 1'b1;
          waiting[s] <= 1'b0;
          slot_tag[s] <= tag;
        end else if (mark && match[s]) begin
          waiting[s] <= 1'b1;
        end else if (take && match[s]) begin
          waiting[s] <= 1'b0;
        end
      end
    end
  end

  // a started write is never added twice, and there is always room
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  order_room: assert property (@(posedge clk) disable iff (!rst_n) !append || !used[DEPTH - 1]);
  order_single: assert property (@(posedge clk) disable iff (!rst_n) !append || (match == '0));
  order_known: assert property (@(posedge clk) disable iff (!rst_n) !(mark || take) || (match != '0));
  // verilator lint_on SYNCASYNCNET

endmodule
