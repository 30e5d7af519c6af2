// Data page allocator

module ssp_page_allocator
  import ssp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // burst grant
  input  logic                 grant_valid,
  input  logic [2:0]           grant_count,
  input  logic [TAG_BITS-1:0]  grant_tag,
  output logic [2:0]           free_count,
  output logic [15:0]          free_pages,

  // pages handed to the target port
  input  logic                 issue_valid,
  input  logic [PAGE_BITS-1:0] issue_page,

  // releases
  input  logic                 done_valid,
  input  logic [PAGE_BITS-1:0] done_page,
  input  logic                 cancel_valid,
  input  logic [TAG_BITS-1:0]  cancel_tag,

  // owner query
  input  logic [TAG_BITS-1:0]  query_tag,
  output logic                 query_busy,

  // status
  output logic [3:0]           pages_free
);

  logic [DATA_PAGES-1:0] free_map;
  logic [DATA_PAGES-1:0] free_next;
  logic [DATA_PAGES-1:0] grant_mask;
  logic [DATA_PAGES-1:0] release_mask;
  logic [DATA_PAGES-1:0] owned;
  logic [DATA_PAGES-1:0] issued;
  logic [TAG_BITS-1:0]   owner [DATA_PAGES];
  logic [2:0]            rank [DATA_PAGES];
  logic [3:0]            free_total;
  logic [2:0]            list_count;
  logic [15:0]           list_pages;
  logic [2:0]            offered_count;
  logic [15:0]           offered_pages;
  logic                  granted_last;

  // The four lowest free pages are listed in registers from the map of the
  // last cycle. A release only adds pages, so the list stays free, except
  // after a grant: then the list is stale and nothing is offered for a cycle.
  always_comb begin
    logic [2:0] below;
    below = 3'd0;
    for (int p = 0; p < DATA_PAGES; p++) begin
      rank[p] = below;
      if (free_map[p] && (below != 3'd4)) begin
        below = below + 3'd1;
      end
    end
    list_count = below;
    list_pages = '0;
    for (int p = 0; p < DATA_PAGES; p++) begin
      for (int k = 0; k < MAX_BURST_PAGES; k++) begin
        if (free_map[p] && (rank[p] == 3'(k))) begin
          list_pages[4*k +: 4] = 4'(p);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offered_count <= '0;
      offered_pages <= '0;
      granted_last <= 1'b0;
    end else begin
      offered_count <= list_count;
      offered_pages <= list_pages;
      granted_last <= grant_valid;
    end
  end

  assign free_count = granted_last ? 3'd0 : offered_count;
  assign free_pages = offered_pages;

  // settle the grant and the releases of this cycle on one map
  always_comb begin
    grant_mask = '0;
    for (int k = 0; k < MAX_BURST_PAGES; k++) begin
      if (grant_valid && (3'(k) < grant_count)) begin
        grant_mask[offered_pages[4*k +: 4]] = 1'b1;
      end
    end
    for (int p = 0; p < DATA_PAGES; p++) begin
      release_mask[p] = (done_valid && (done_page == 4'(p))) || (cancel_valid && !free_map[p] && !issued[p] && (owner[p] == cancel_tag));
    end
    free_next = (free_map & ~grant_mask) | release_mask;
  end

  // A page that went to the target port is freed only by its rec_done, so a
  // release of its tag leaves it alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      issued <= '0;
      pages_free <= 4'(DATA_PAGES);
    end else begin
      free_map <= free_next;
      pages_free <= free_total;
      for (int p = 0; p < DATA_PAGES; p++) begin
        if (grant_mask[p]) begin
          issued[p] <= 1'b0;
        end else if (issue_valid && (issue_page == 4'(p))) begin
          issued[p] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    free_total = '0;
    for (int p = 0; p < DATA_PAGES; p++) begin
      free_total = free_total + 4'(free_map[p]);
    end
  end

  // record the owner of every granted page
  always_ff @(posedge clk) begin
    for (int p = 0; p < DATA_PAGES; p++) begin
      if (grant_mask[p]) begin
        owner[p] <= grant_tag;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < DATA_PAGES; p++) begin
      owned[p] = !free_map[p] && (owner[p] == query_tag);
    end
  end

  assign query_busy = owned != '0;

  // a page is released only while it is held, and granted only while free
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  release_held: assert property (@(posedge clk) disable iff (!rst_n) (release_mask & free_map) == '0);
  issue_held: assert property (@(posedge clk) disable iff (!rst_n) !issue_valid || !free_map[issue_page]);
  grant_free: assert property (@(posedge clk) disable iff (!rst_n) !grant_valid || (grant_count <= free_count));
  grant_unused: assert property (@(posedge clk) disable iff (!rst_n) (grant_mask & ~free_map) == '0);
  // verilator lint_on SYNCASYNCNET

endmodule
