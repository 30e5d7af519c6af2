// Resequencer

module ssp_resequencer
  import ssp_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [4:0]           cfg_reseq_limit,

  // burst allocation
  output logic                 alloc_ready,
  output logic [4:0]           alloc_entry,
  input  logic                 alloc_valid,
  input  logic [4:0]           alloc_index,
  input  logic [TAG_BITS-1:0]  alloc_tag,
  input  logic                 alloc_lane,
  input  logic [21:0]          alloc_base,
  input  logic [15:0]          alloc_pages,
  input  logic [2:0]           alloc_count,
  input  logic                 alloc_half,
  input  logic [4:0]           alloc_prev_entry,
  input  logic                 alloc_prev_valid,

  // complete pages, one port per lane
  input  logic                 done_a_valid,
  input  logic [4:0]           done_a_entry,
  input  logic [TAG_BITS-1:0]  done_a_tag,
  input  logic [2:0]           done_a_pages,
  input  logic                 done_b_valid,
  input  logic [4:0]           done_b_entry,
  input  logic [TAG_BITS-1:0]  done_b_tag,
  input  logic [2:0]           done_b_pages,

  // release of a tag
  input  logic                 cancel_valid,
  input  logic [TAG_BITS-1:0]  cancel_tag,

  // page handed to the target port
  output logic                 issue_valid,
  output logic [PAGE_BITS-1:0] issue_page,

  // tags whose COMMAND record is not issued yet
  input  logic [TAGS-1:0]      cmd_wait,

  // DATA record requests
  output logic                 data_rec_valid,
  input  logic                 data_rec_ready,
  output logic [TAG_BITS-1:0]  data_rec_tag,
  output logic                 data_rec_lane,
  output logic [PAGE_BITS-1:0] data_rec_page,
  output logic [31:0]          data_rec_offset,
  output logic [10:0]          data_rec_bytes,

  // status
  output logic [4:0]           in_use
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // per entry state
  logic [DEPTH-1:0]    valid;
  logic [DEPTH-1:0]    after_valid;
  logic [2:0]          complete [DEPTH];
  logic [2:0]          issued [DEPTH];

  // per entry fields, written once at allocation
  logic [TAG_BITS-1:0] tag [DEPTH];
  logic [DEPTH-1:0]    lane;
  logic [21:0]         base [DEPTH];
  logic [15:0]         pages [DEPTH];
  logic [2:0]          count [DEPTH];
  logic [DEPTH-1:0]    half;
  logic [4:0]          after [DEPTH];

  logic [DEPTH-1:0]    free_slot;
  logic [DEPTH-1:0]    alloc_hit;
  logic [DEPTH-1:0]    cancel_hit;
  logic [DEPTH-1:0]    candidate;
  logic [DEPTH-1:0]    issue_hit;
  logic [DEPTH-1:0]    retire;
  logic [DEPTH-1:0]    leaving;
  logic [DEPTH-1:0]    leaving_last;
  logic [4:0]          pointer;
  logic [4:0]          pick;
  logic [INDEX_BITS-1:0] pick_at;
  logic [INDEX_BITS-1:0] prev_at;
  logic                pick_found;
  logic [4:0]          chosen;
  logic                chosen_valid;
  logic                chosen_ready;
  logic                pick_blocked;
  logic                load;
  logic                prev_stays;
  logic                done_a_hit;
  logic                done_b_hit;
  logic [4:0]          used_count;
  logic                alloc_last;

  // first free entry
  always_comb begin
    alloc_entry = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      free_slot[e] = !valid[e] && !alloc_hit[e];
      if (free_slot[e]) begin
        alloc_entry = 5'(e);
      end
    end
  end

  // Count the entries from the registered valid bits, a cycle late, and add
  // the allocations of this and the last cycle, to keep the count off the
  // grant path. The tag engine picks the entry a cycle before it allocates.
  assign alloc_ready = (free_slot != '0) && ((in_use + 5'(alloc_last) + 5'(alloc_valid)) < cfg_reseq_limit);

  // entries that may send a page now
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      cancel_hit[e] = cancel_valid && valid[e] && (tag[e] == cancel_tag);
      candidate[e] = valid[e] && !after_valid[e] && (issued[e] < complete[e]) && !cancel_hit[e];
    end
  end

  // pick round-robin: the lowest candidate at or above the pointer, else the lowest
  always_comb begin
    pick = '0;
    pick_found = 1'b0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (candidate[e]) begin
        pick = 5'(e);
        pick_found = 1'b1;
      end
    end
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (candidate[e] && (5'(e) >= pointer)) begin
        pick = 5'(e);
      end
    end
  end

  assign prev_at = alloc_prev_entry[INDEX_BITS-1:0];

  // The pick is registered and checked again before the send, which keeps
  // the round-robin search and the send in separate cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen <= '0;
    end else begin
      chosen_valid <= pick_found;
      chosen <= pick;
    end
  end

  assign pick_at = chosen[INDEX_BITS-1:0];
  assign chosen_ready = chosen_valid && candidate[pick_at];
  assign pick_blocked = cmd_wait[tag[pick_at]];
  assign load = chosen_ready && !pick_blocked && (!data_rec_valid || data_rec_ready);
  assign issue_valid = load;
  assign issue_page = pages[pick_at][4*issued[pick_at] +: 4];

  // entries that retire or are cancelled this cycle
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      issue_hit[e] = load && (chosen == 5'(e));
      retire[e] = issue_hit[e] && ((issued[e] + 3'd1) == count[e]);
      leaving[e] = retire[e] || cancel_hit[e];
      alloc_hit[e] = alloc_valid && (alloc_index == 5'(e));
    end
  end

  // Reports come in order for each entry, so the newest count stands. A
  // report for an entry that was released and taken again is ignored.
  assign done_a_hit = done_a_valid && valid[done_a_entry[INDEX_BITS-1:0]] && (tag[done_a_entry[INDEX_BITS-1:0]] == done_a_tag);
  assign done_b_hit = done_b_valid && valid[done_b_entry[INDEX_BITS-1:0]] && (tag[done_b_entry[INDEX_BITS-1:0]] == done_b_tag);

  // An entry that leaves in the cycle of an allocation behind it is seen
  // through leaving_last one cycle later, which keeps leaving off this path.
  assign prev_stays = alloc_prev_valid && valid[prev_at] && (tag[prev_at] == alloc_tag);

  // entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      after_valid <= '0;
      leaving_last <= '0;
      pointer <= '0;
      in_use <= '0;
      alloc_last <= 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        complete[e] <= '0;
        issued[e] <= '0;
      end
    end else begin
      in_use <= used_count;
      leaving_last <= leaving;
      alloc_last <= alloc_valid;
      if (load || (chosen_ready && pick_blocked)) begin
        pointer <= (chosen == 5'(DEPTH - 1)) ? 5'd0 : chosen + 5'd1;
      end
      for (int e = 0; e < DEPTH; e++) begin
        if (alloc_hit[e]) begin
          valid[e] <= 1'b1;
          after_valid[e] <= prev_stays;
          complete[e] <= '0;
          issued[e] <= '0;
        end else begin
          if (leaving[e]) begin
            valid[e] <= 1'b0;
          end
          if (after_valid[e] && leaving_last[after[e][INDEX_BITS-1:0]]) begin
            after_valid[e] <= 1'b0;
          end
          if (issue_hit[e]) begin
            issued[e] <= issued[e] + 3'd1;
          end
          if (done_a_hit && (done_a_entry == 5'(e))) begin
            complete[e] <= done_a_pages;
          end
          if (done_b_hit && (done_b_entry == 5'(e))) begin
            complete[e] <= done_b_pages;
          end
        end
      end
    end
  end

  always_comb begin
    used_count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      used_count = used_count + 5'(valid[e]);
    end
  end

  // entry fields behind one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_hit[e]),
      .test_enable(test_mode),
      .gclk(entry_clk)
    );

    logic [TAG_BITS-1:0] entry_tag;
    logic                entry_lane;
    logic [21:0]         entry_base;
    logic [15:0]         entry_pages;
    logic [2:0]          entry_count;
    logic                entry_half;
    logic [4:0]          entry_after;

    always_ff @(posedge entry_clk) begin
      entry_tag <= alloc_tag;
      entry_lane <= alloc_lane;
      entry_base <= alloc_base;
      entry_pages <= alloc_pages;
      entry_count <= alloc_count;
      entry_half <= alloc_half;
      entry_after <= alloc_prev_entry;
    end

    assign tag[e] = entry_tag;
    assign lane[e] = entry_lane;
    assign base[e] = entry_base;
    assign pages[e] = entry_pages;
    assign count[e] = entry_count;
    assign half[e] = entry_half;
    assign after[e] = entry_after;
  end

  // DATA record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_rec_valid <= 1'b0;
    end else if (load) begin
      data_rec_valid <= 1'b1;
    end else if (data_rec_ready) begin
      data_rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_rec_tag <= tag[pick_at];
      data_rec_lane <= lane[pick_at];
      data_rec_page <= issue_page;
      data_rec_offset <= {base[pick_at] + 22'(issued[pick_at]), 10'd0};
      data_rec_bytes <= (half[pick_at] && ((issued[pick_at] + 3'd1) == count[pick_at])) ? 11'd512 : 11'd1024;
    end
  end

  // allocate only into a free entry within the limit
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  alloc_free: assert property (@(posedge clk) disable iff (!rst_n) !alloc_valid || !valid[alloc_index[INDEX_BITS-1:0]]);
  // verilator lint_on SYNCASYNCNET

endmodule
