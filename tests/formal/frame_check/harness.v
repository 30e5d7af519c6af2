// Frame assembly proof harness

// Lane A is the real unit where its rules are checked or where it is asked for.
`ifdef LANE_A
`define LANE_A_UNIT
`endif
`ifdef REAL_LANE_A
`define LANE_A_UNIT
`endif

`ifndef PORT_WAIT
`define PORT_WAIT 5
`endif

// Link framing of one lane
module frame_link (
  input wire clk,
  input wire rst_n,
  input wire lane_down,
  input wire rx_valid,
  input wire rx_first,
  input wire rx_end
);

  // Take dwords only inside a frame, header first, and the end a cycle or
  // more after the last dword. The framer passes a dword on only once it
  // has seen the next one, so a first dword also comes two cycles or more
  // after the end before it.
  reg link_open;
  reg end_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_open <= 1'b0;
      end_before <= 1'b0;
    end else begin
      end_before <= rx_end;
      if (lane_down || rx_end) begin
        link_open <= 1'b0;
      end else if (rx_valid && rx_first) begin
        link_open <= 1'b1;
      end
    end
  end

  always @* begin
    if (rst_n) begin
      assume (!rx_first || rx_valid);
      assume (!(rx_end && rx_valid));
      assume (!(rx_first && end_before));
      assume (!(rx_valid && rx_first && link_open && !lane_down));
      assume (!(rx_valid && !rx_first && !link_open && !lane_down));
    end
  end

endmodule

// Lane A's use of the tag engine port
`ifdef LANE_A_UNIT
`define LANE_A_RULE assert
`else
`define LANE_A_RULE assume
`endif

module lane_a_rules (
  input wire       clk,
  input wire       rst_n,
  input wire       lane_down,
  input wire       rx_valid,
  input wire       rx_first,
  input wire [7:0] rx_type,
  input wire       rx_end,
  input wire       valid,
  input wire       taken,
  input wire [1:0] op
);

  localparam [7:0] FT_DATA = 8'h01;
  localparam [1:0] REQ_ALLOC = 2'd0;
  localparam [1:0] REQ_CHECK = 2'd1;
  localparam [1:0] REQ_COMMIT = 2'd2;

  // Follow lane A's DATA headers and ends on its link, its open check and
  // its refused request. A check's result comes exactly four cycles after
  // the check is taken, and its frame is decided once that result and the
  // frame's own end, the first end after its header, are both in.
  reg       frame_data;
  reg [2:0] dword_index;
  reg       header_waiting;
  reg       header_ended;
  reg       open_ended;
  reg       decided_before;
  reg       command_end_before;
  reg       check_open;
  reg [2:0] check_age;
  reg       refused;
  reg [1:0] refused_op;
  reg [3:0] taken_before;
  reg [3:0] alloc_before;
  reg       alloc_last;

  wire up = rst_n && !lane_down;
  wire header_now = up && rx_valid && !rx_first && frame_data && (dword_index == 3'd4);
  wire check_request = up && valid && (op == REQ_CHECK);
  wire commit_request = up && valid && (op == REQ_COMMIT);
  wire alloc_request = up && valid && (op == REQ_ALLOC);
  wire check_now = taken && (op == REQ_CHECK);
  wire commit_now = taken && (op == REQ_COMMIT);
  wire alloc_now = taken && (op == REQ_ALLOC);
  wire commit_first = commit_request && !(refused && (refused_op == REQ_COMMIT));
  wire alloc_first = alloc_request && !(refused && (refused_op == REQ_ALLOC));
  wire decided_now = check_open && open_ended && (check_age >= 3'd4) && !decided_before;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data <= 1'b0;
      dword_index <= 3'd0;
      header_waiting <= 1'b0;
      header_ended <= 1'b0;
      open_ended <= 1'b0;
      decided_before <= 1'b0;
      command_end_before <= 1'b0;
      check_open <= 1'b0;
      check_age <= 3'd0;
      refused <= 1'b0;
      refused_op <= REQ_ALLOC;
      taken_before <= 4'd0;
      alloc_before <= 4'd0;
      alloc_last <= 1'b0;
    end else begin
      command_end_before <= up && rx_end && !frame_data;
      refused <= up && valid && !taken;
      refused_op <= op;
      taken_before <= {taken_before[2:0], taken};
      alloc_before <= {alloc_before[2:0], alloc_now};
      if (taken) begin
        alloc_last <= alloc_now;
      end

      // count the dwords up to the header
      if (!up) begin
        frame_data <= 1'b0;
      end else if (rx_valid && rx_first) begin
        frame_data <= rx_type == FT_DATA;
        dword_index <= 3'd0;
      end else if (rx_valid && (dword_index != 3'd7)) begin
        dword_index <= dword_index + 3'd1;
      end

      // Keep one header waiting for its check, since a header that finds
      // another one waiting is not written.
      if (!up) begin
        header_waiting <= 1'b0;
      end else if (header_now && (!header_waiting || check_now)) begin
        header_waiting <= 1'b1;
      end else if (check_now) begin
        header_waiting <= 1'b0;
      end
      if (header_now && (!header_waiting || check_now)) begin
        header_ended <= 1'b0;
      end else if (rx_end) begin
        header_ended <= 1'b1;
      end

      // Age the open check, and close it at its commit or, for a frame
      // that drops, in the cycle after its decision.
      if (!up) begin
        check_open <= 1'b0;
      end else if (check_now) begin
        check_open <= 1'b1;
        check_age <= 3'd1;
        decided_before <= 1'b0;
      end else begin
        if (commit_now || (decided_now && !commit_request)) begin
          check_open <= 1'b0;
        end
        if (decided_now) begin
          decided_before <= 1'b1;
        end
        if (check_age != 3'd7) begin
          check_age <= check_age + 3'd1;
        end
      end

      // mark the end of the open check's own frame
      if (check_now) begin
        open_ended <= header_ended || rx_end;
      end else if (rx_end) begin
        open_ended <= 1'b1;
      end
    end
  end

  // A request stays until it is taken, and only an allocation can take
  // its place, since each of the three has a register of its own.
  always @* begin
    if (up) begin
      lane_a_op: `LANE_A_RULE (!valid || (op != 2'd3));
      lane_a_kept: `LANE_A_RULE (!(refused && !(valid && ((op == refused_op) || (op == REQ_ALLOC)))));
      lane_a_header: `LANE_A_RULE (!(check_request && !header_waiting));
      lane_a_check: `LANE_A_RULE (!(check_request && check_open));
      lane_a_check_prompt: `LANE_A_RULE (!(header_waiting && !check_open && !valid));
      lane_a_commit: `LANE_A_RULE (!(commit_request && !check_open));
      lane_a_commit_decided: `LANE_A_RULE (!(commit_first && !decided_now));
      lane_a_alloc_end: `LANE_A_RULE (!(alloc_first && !command_end_before));
      lane_a_alloc: `LANE_A_RULE (!(alloc_now && (taken_before != 4'd0)));
      lane_a_after_alloc: `LANE_A_RULE (!(taken && ((alloc_before[2:0] != 3'd0) || (alloc_last && (op == REQ_COMMIT)))));
    end
  end

endmodule

module frame_check (
  input wire        any_clock,
  input wire        any_lane_down,
  input wire        any_rx_valid,
  input wire [31:0] any_rx_data,
  input wire        any_rx_first,
  input wire        any_rx_end,
  input wire        any_rx_good,
  input wire        any_a_lane_down,
  input wire        any_a_rx_valid,
  input wire [31:0] any_a_rx_data,
  input wire        any_a_rx_first,
  input wire        any_a_rx_end,
  input wire        any_a_rx_good,
  input wire        any_a_pick_free,
  input wire        any_a_valid,
  input wire [1:0]  any_a_op,
  input wire [1:0]  any_credits,
  input wire        any_pick_free,
  input wire [5:0]  any_pick_index,
  input wire        any_other_valid,
  input wire        any_other_writes,
  input wire        any_check_accept,
  input wire [15:0] any_check_pages,
  input wire [12:0] any_check_next_rel,
  input wire [12:0] any_check_bytes,
  input wire        any_commit_ok,
  input wire [4:0]  any_complete_entry,
  input wire [5:0]  any_complete_tag,
  input wire [2:0]  any_complete_pages,
  input wire [1:0]  any_tsf_used,
  input wire        any_bank_grant
);

  localparam [1:0] REQ_CHECK = 2'd1;
  localparam [1:0] REQ_COMMIT = 2'd2;

  // Drive the core clock with one edge every other step where the gated
  // registers count. Elsewhere every step is a clock cycle of its own.
`ifdef GATED_CLOCKS
  reg clk = 1'b0;
  always @($global_clock) begin
    clk <= !clk;
  end
`else
  wire clk = any_clock;
`endif

  // core reset for the first cycle
  reg rst_n = 1'b0;
  always @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // Take every free input through a register, so that it changes only at
  // the clock edge, as the link's and the tag engine's outputs do.
  reg        lane_down;
  reg        rx_valid;
  reg [31:0] rx_data;
  reg        rx_first;
  reg        rx_end;
  reg        rx_good;
  reg        a_lane_down;
  reg        a_rx_valid;
  reg [31:0] a_rx_data;
  reg        a_rx_first;
  reg        a_rx_end;
  reg        a_rx_good;
  reg        a_pick_free;
  reg        a_valid_free;
  reg [1:0]  a_op_free;
  reg [1:0]  credits_outstanding;
  reg        pick_free;
  reg [5:0]  pick_index;
  reg        other_valid;
  reg        other_writes;
  reg        check_accept;
  reg [15:0] check_pages;
  reg [12:0] check_next_rel;
  reg [12:0] check_bytes;
  reg        commit_ok;
  reg [4:0]  complete_entry;
  reg [5:0]  complete_tag;
  reg [2:0]  complete_pages;
  reg [1:0]  tsf_used;
  reg        bank_grant;

  always @(posedge clk) begin
    lane_down <= any_lane_down;
    rx_valid <= any_rx_valid;
    rx_data <= any_rx_data;
    rx_first <= any_rx_first;
    rx_end <= any_rx_end;
    rx_good <= any_rx_good;
    a_lane_down <= any_a_lane_down;
    a_rx_valid <= any_a_rx_valid;
    a_rx_data <= any_a_rx_data;
    a_rx_first <= any_a_rx_first;
    a_rx_end <= any_a_rx_end;
    a_rx_good <= any_a_rx_good;
    a_pick_free <= any_a_pick_free;
    a_valid_free <= any_a_valid;
    a_op_free <= any_a_op;
    credits_outstanding <= any_credits;
    pick_free <= any_pick_free;
    pick_index <= any_pick_index;
    other_valid <= any_other_valid;
    other_writes <= any_other_writes;
    check_accept <= any_check_accept;
    check_pages <= any_check_pages;
    check_next_rel <= any_check_next_rel;
    check_bytes <= any_check_bytes;
    commit_ok <= any_commit_ok;
    complete_entry <= any_complete_entry;
    complete_tag <= any_complete_tag;
    complete_pages <= any_complete_pages;
    tsf_used <= any_tsf_used;
    bank_grant <= any_bank_grant;
  end

  frame_link u_link_a (
    .clk(clk),
    .rst_n(rst_n),
    .lane_down(a_lane_down),
    .rx_valid(a_rx_valid),
    .rx_first(a_rx_first),
    .rx_end(a_rx_end)
  );

  frame_link u_link_b (
    .clk(clk),
    .rst_n(rst_n),
    .lane_down(lane_down),
    .rx_valid(rx_valid),
    .rx_first(rx_first),
    .rx_end(rx_end)
  );

  wire        a_req_valid;
  wire [1:0]  a_req_op;
  wire        a_pick_req;
  wire        req_valid;
  wire [1:0]  req_op;
  wire        pick_req;
  wire        wr_valid;

  // tags only for a COMMAND's first dword, as each lane asks
  wire a_pick_ok = a_pick_req && a_pick_free;
  wire pick_ok = pick_req && pick_free;

  // Issue one operation a cycle while the tag RAM port is free: lane A's
  // frame assembly, then lane B's, then frame build, grants and the engine's
  // own work. An operation that writes the RAM takes the port in stage 3.
  // Lane A is the real unit where its own rules are checked, and elsewhere
  // a free requester held to those rules.
  reg  [2:0] stage_writes;
  reg  [2:0] stage_check_a;
  reg  [2:0] stage_check_b;
  reg  [2:0] stage_commit_a;
  reg  [2:0] stage_commit_b;
  wire       ram_free = !stage_writes[2];
`ifdef LANE_A_UNIT
  wire       a_req_ready = a_req_valid && !a_lane_down && ram_free;
`ifdef LANE_A
  wire       req_ready = 1'b0;
  assign     req_valid = 1'b0;
  assign     req_op = REQ_CHECK;
  assign     pick_req = 1'b0;
  assign     wr_valid = 1'b0;
`else
  wire       req_ready = req_valid && !lane_down && ram_free && !a_req_ready;
`endif
`else
  wire       a_req_ready = a_req_valid && !a_lane_down && ram_free;
  wire       req_ready = req_valid && !lane_down && ram_free && !a_req_ready;
  assign     a_req_valid = a_valid_free;
  assign     a_req_op = a_op_free;
`endif
  wire       other_taken = other_valid && ram_free && !a_req_ready && !req_ready;
  wire       issue_writes = (a_req_ready && (a_req_op != REQ_CHECK)) || (req_ready && (req_op != REQ_CHECK)) || (other_taken && other_writes);

  lane_a_rules u_lane_a_rules (
    .clk(clk),
    .rst_n(rst_n),
    .lane_down(a_lane_down),
    .rx_valid(a_rx_valid),
    .rx_first(a_rx_first),
    .rx_type(a_rx_data[31:24]),
    .rx_end(a_rx_end),
    .valid(a_req_valid),
    .taken(a_req_ready),
    .op(a_req_op)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_writes <= 3'd0;
      stage_check_a <= 3'd0;
      stage_check_b <= 3'd0;
      stage_commit_a <= 3'd0;
      stage_commit_b <= 3'd0;
    end else begin
      stage_writes <= {stage_writes[1:0], issue_writes};
      stage_check_a <= {stage_check_a[1:0], a_req_ready && (a_req_op == REQ_CHECK)};
      stage_check_b <= {stage_check_b[1:0], req_ready && (req_op == REQ_CHECK)};
      stage_commit_a <= {stage_commit_a[1:0], a_req_ready && (a_req_op == REQ_COMMIT)};
      stage_commit_b <= {stage_commit_b[1:0], req_ready && (req_op == REQ_COMMIT)};
    end
  end

  // Register each result out of stage 3, four cycles after its issue, also
  // for a lane that went down since.
  reg a_check_valid;
  reg a_commit_valid;
  reg check_valid;
  reg commit_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_check_valid <= 1'b0;
      a_commit_valid <= 1'b0;
      check_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      a_check_valid <= stage_check_a[2];
      a_commit_valid <= stage_commit_a[2];
      check_valid <= stage_check_b[2];
      commit_valid <= stage_commit_b[2];
    end
  end

  // count lane B's refusals in a row
  reg [3:0] port_refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_refused <= 4'd0;
    end else if (req_valid && !req_ready && !lane_down) begin
      port_refused <= port_refused + 4'd1;
    end else begin
      port_refused <= 4'd0;
    end
  end

  always @* begin
    if (rst_n) begin
      port_wait: assert (port_refused <= `PORT_WAIT);
      cover (port_refused == `PORT_WAIT);
    end
  end

  // Model lane B's two-entry queue at the data buffer: the port is ready
  // while the spare entry is free, and the bank pops the head one to five
  // cycles after it loads, refusing it four times at most.
  reg       write_head;
  reg       write_spare;
  reg [2:0] head_refused;
  wire      wr_ready = !write_spare;
  wire      write_push = wr_valid && wr_ready;
  wire      head_pop = write_head && (bank_grant || (head_refused == 3'd4));
  wire      load_head = (write_push || write_spare) && (!write_head || head_pop);
  wire      load_spare = write_push && write_head && !head_pop;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_head <= 1'b0;
      write_spare <= 1'b0;
      head_refused <= 3'd0;
    end else begin
      write_head <= load_head || (write_head && !head_pop);
      write_spare <= load_spare || (write_spare && !load_head);
      head_refused <= (write_head && !head_pop) ? head_refused + 3'd1 : 3'd0;
    end
  end

`ifdef LANE_A_UNIT
  ssp_frame_assembly u_lane_a (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .lane_down(a_lane_down),
    .rx_valid(a_rx_valid),
    .rx_data(a_rx_data),
    .rx_first(a_rx_first),
    .rx_end(a_rx_end),
    .rx_good(a_rx_good),
    .rx_credit_ok(),
    .credits_outstanding(credits_outstanding),
    .pick_req(a_pick_req),
    .pick_ok(a_pick_ok),
    .pick_index(pick_index),
    .unpick_valid(),
    .unpick_index(),
    .unpick_late_valid(),
    .unpick_late_index(),
    .req_valid(a_req_valid),
    .req_ready(a_req_ready),
    .req_op(a_req_op),
    .req_index(),
    .req_tag(),
    .req_gen(),
    .req_value(),
    .check_valid(a_check_valid),
    .check_accept(check_accept),
    .check_pages(check_pages),
    .check_next_rel(check_next_rel),
    .check_bytes(check_bytes),
    .commit_valid(a_commit_valid),
    .commit_ok(commit_ok),
    .complete_valid(a_commit_valid && commit_ok),
    .complete_entry(complete_entry),
    .complete_tag(complete_tag),
    .complete_pages(complete_pages),
    .done_valid(),
    .done_entry(),
    .done_tag(),
    .done_pages(),
    .tsf_push(),
    .tsf_tag(),
    .tsf_used(tsf_used),
    .wr_valid(),
    .wr_ready(1'b1),
    .wr_addr(),
    .wr_data(),
    .wr_mask(),
    .ev_command(),
    .ev_data_frame(),
    .ev_data_dropped()
  );
`endif

`ifndef LANE_A
  ssp_frame_assembly u_assembly (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .lane_down(lane_down),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_first(rx_first),
    .rx_end(rx_end),
    .rx_good(rx_good),
    .rx_credit_ok(),
    .credits_outstanding(credits_outstanding),
    .pick_req(pick_req),
    .pick_ok(pick_ok),
    .pick_index(pick_index),
    .unpick_valid(),
    .unpick_index(),
    .unpick_late_valid(),
    .unpick_late_index(),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_op(req_op),
    .req_index(),
    .req_tag(),
    .req_gen(),
    .req_value(),
    .check_valid(check_valid),
    .check_accept(check_accept),
    .check_pages(check_pages),
    .check_next_rel(check_next_rel),
    .check_bytes(check_bytes),
    .commit_valid(commit_valid),
    .commit_ok(commit_ok),
    .complete_valid(commit_valid && commit_ok),
    .complete_entry(complete_entry),
    .complete_tag(complete_tag),
    .complete_pages(complete_pages),
    .done_valid(),
    .done_entry(),
    .done_tag(),
    .done_pages(),
    .tsf_push(),
    .tsf_tag(),
    .tsf_used(tsf_used),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_addr(),
    .wr_data(),
    .wr_mask(),
    .ev_command(),
    .ev_data_frame(),
    .ev_data_dropped()
  );

`endif

endmodule
