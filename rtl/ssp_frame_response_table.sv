// Response slot table

module ssp_frame_response_table
  import ssp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [1:0]                lane_down,

  // RESPONSE records stored by the target port
  input  logic                      rsp_valid,
  output logic                      rsp_ready,
  input  logic [TAG_BITS-1:0]       rsp_tag,
  input  logic [3:0]                rsp_slot,
  input  logic [7:0]                rsp_bytes,

  // context check in the tag engine
  output logic                      check_valid,
  input  logic                      check_ready,
  output logic [TAG_BITS-1:0]       check_index,
  input  logic                      result_valid,
  input  logic                      result_keep,
  input  logic                      result_lane,

  // records of the tag still with the backend
  output logic [TAG_BITS-1:0]       query_index,
  input  logic                      query_cmd_busy,
  input  logic                      query_page_busy,

  // lane A frame build
  output logic [RSP_SLOTS-1:0]      a_ready_mask,
  input  logic                      a_take,
  input  logic [3:0]                a_slot,
  output logic [7:0]                a_info_bytes,
  output logic [TAG_BITS-1:0]       a_info_index,
  output logic                      a_info_retransmit,
  input  logic                      a_acked,
  input  logic                      a_naked,
  input  logic [3:0]                a_answered_slot,

  // lane B frame build
  output logic [RSP_SLOTS-1:0]      b_ready_mask,
  input  logic                      b_take,
  input  logic [3:0]                b_slot,
  output logic [7:0]                b_info_bytes,
  output logic [TAG_BITS-1:0]       b_info_index,
  output logic                      b_info_retransmit,
  input  logic                      b_acked,
  input  logic                      b_naked,
  input  logic [3:0]                b_answered_slot,

  // slots handed back to the target port
  output logic                      rsp_slot_free_valid,
  output logic [3:0]                rsp_slot_free
);

  // entries
  logic [RSP_SLOTS-1:0] valid;
  logic [RSP_SLOTS-1:0] cleared;
  logic [RSP_SLOTS-1:0] offered;
  logic [RSP_SLOTS-1:0] retransmit;
  logic [RSP_SLOTS-1:0] lane;
  logic [TAG_BITS-1:0]  index [RSP_SLOTS];
  logic [7:0]           bytes [RSP_SLOTS];

  // intake
  logic                 hold_valid;
  logic                 hold_checked;
  logic [TAG_BITS-1:0]  hold_tag;
  logic [3:0]           hold_slot;
  logic [7:0]           hold_bytes;

  // record gate scan and frees
  logic [3:0]           scan_slot;
  logic                 scan_clear;
  logic [1:0]           down_last;
  logic [1:0]           bump;
  logic [RSP_SLOTS-1:0] free_pending;
  logic [RSP_SLOTS-1:0] free_add;
  logic                 result_live;
  logic [3:0]           free_pick;
  logic                 free_found;

  // hold one record while the tag engine checks its tag
  assign rsp_ready = !hold_valid;
  assign check_valid = hold_valid && !hold_checked;
  assign check_index = hold_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_checked <= 1'b0;
    end else if (rsp_valid && rsp_ready) begin
      hold_valid <= 1'b1;
      hold_checked <= 1'b0;
    end else if (result_valid) begin
      hold_valid <= 1'b0;
    end else if (check_valid && check_ready) begin
      hold_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid && rsp_ready) begin
      hold_tag <= rsp_tag;
      hold_slot <= rsp_slot;
      hold_bytes <= rsp_bytes;
    end
  end

  // check one waiting entry a cycle for records still with the backend
  assign query_index = index[scan_slot];
  assign scan_clear = valid[scan_slot] && !cleared[scan_slot] && !query_cmd_busy && !query_page_busy;
  assign bump = lane_down & ~down_last;

  // A check kept just before a loss is seen returns after the bump has freed
  // the lane's slots, so a result for a lane that is down is dropped too.
  assign result_live = result_valid && result_keep && !lane_down[result_lane];

  always_comb begin
    for (int s = 0; s < RSP_SLOTS; s++) begin
      free_add[s] = (bump[0] && valid[s] && !lane[s]) || (bump[1] && valid[s] && lane[s]);
      free_add[s] = free_add[s] || (result_valid && !result_live && (hold_slot == 4'(s)));
      free_add[s] = free_add[s] || (a_acked && (a_answered_slot == 4'(s))) || (b_acked && (b_answered_slot == 4'(s)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      cleared <= '0;
      offered <= '0;
      retransmit <= '0;
      lane <= '0;
      scan_slot <= '0;
      down_last <= '0;
    end else begin
      scan_slot <= scan_slot + 4'd1;
      down_last <= lane_down;
      if (scan_clear) begin
        cleared[scan_slot] <= 1'b1;
        offered[scan_slot] <= 1'b1;
      end
      if (result_live) begin
        valid[hold_slot] <= 1'b1;
        cleared[hold_slot] <= 1'b0;
        offered[hold_slot] <= 1'b0;
        retransmit[hold_slot] <= 1'b0;
        lane[hold_slot] <= result_lane;
      end
      if (a_take) begin
        offered[a_slot] <= 1'b0;
      end
      if (b_take) begin
        offered[b_slot] <= 1'b0;
      end
      if (a_naked) begin
        offered[a_answered_slot] <= 1'b1;
        retransmit[a_answered_slot] <= 1'b1;
      end
      if (b_naked) begin
        offered[b_answered_slot] <= 1'b1;
        retransmit[b_answered_slot] <= 1'b1;
      end
      for (int s = 0; s < RSP_SLOTS; s++) begin
        if (free_add[s]) begin
          valid[s] <= 1'b0;
          offered[s] <= 1'b0;
        end
      end
    end
  end

  // slot fields, each slot behind its own clock gate
  for (genvar s = 0; s < RSP_SLOTS; s++) begin : g_slot
    logic                slot_clk;
    logic [TAG_BITS-1:0] slot_index;
    logic [7:0]          slot_bytes;

    ssp_clock_gate u_gate (
      .clk(clk),
      .enable(result_live && (hold_slot == 4'(s))),
      .test_enable(test_mode),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_index <= hold_tag;
      slot_bytes <= hold_bytes;
    end

    assign index[s] = slot_index;
    assign bytes[s] = slot_bytes;
  end

  // offers and lookups for each lane
  always_comb begin
    for (int s = 0; s < RSP_SLOTS; s++) begin
      a_ready_mask[s] = valid[s] && cleared[s] && offered[s] && !lane[s];
      b_ready_mask[s] = valid[s] && cleared[s] && offered[s] && lane[s];
    end
  end

  assign a_info_bytes = bytes[a_slot];
  assign a_info_index = index[a_slot];
  assign a_info_retransmit = retransmit[a_slot];
  assign b_info_bytes = bytes[b_slot];
  assign b_info_index = index[b_slot];
  assign b_info_retransmit = retransmit[b_slot];

  // hand back one slot a cycle
  always_comb begin
    free_pick = '0;
    free_found = 1'b0;
    for (int s = RSP_SLOTS - 1; s >= 0; s--) begin
      if (free_pending[s]) begin
        free_pick = 4'(s);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_pending <= '0;
      rsp_slot_free_valid <= 1'b0;
      rsp_slot_free <= '0;
    end else begin
      free_pending <= (free_pending & ~(free_found ? (16'd1 << free_pick) : 16'd0)) | free_add;
      rsp_slot_free_valid <= free_found;
      rsp_slot_free <= free_pick;
    end
  end

  // a slot comes back from the target port only once it is free here
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  slot_unused: assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && result_keep) || !valid[hold_slot]);
  // verilator lint_on SYNCASYNCNET

endmodule
