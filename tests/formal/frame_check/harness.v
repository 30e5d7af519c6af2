// Frame assembly proof harness

`ifndef RESULT_WAIT
`define RESULT_WAIT 4
`endif
`ifndef WRITE_WAIT
`define WRITE_WAIT 4
`endif

module frame_check (
  input wire        any_clock,
  input wire        any_lane_down,
  input wire        any_rx_valid,
  input wire [31:0] any_rx_data,
  input wire        any_rx_first,
  input wire        any_rx_end,
  input wire        any_rx_good,
  input wire [1:0]  any_credits,
  input wire        any_pick_free,
  input wire [5:0]  any_pick_index,
  input wire        any_other_valid,
  input wire        any_other_writes,
  input wire        any_own_valid,
  input wire        any_own_writes,
  input wire        any_result_give,
  input wire        any_check_accept,
  input wire [15:0] any_check_pages,
  input wire [12:0] any_check_next_rel,
  input wire [12:0] any_check_bytes,
  input wire        any_commit_ok,
  input wire [4:0]  any_complete_entry,
  input wire [5:0]  any_complete_tag,
  input wire [2:0]  any_complete_pages,
  input wire [1:0]  any_tsf_used,
  input wire        any_wr_ready
);

  localparam [1:0] REQ_CHECK = 2'd1;
  localparam [1:0] REQ_COMMIT = 2'd2;

  integer i;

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
  reg [1:0]  credits_outstanding;
  reg        pick_free;
  reg [5:0]  pick_index;
  reg        other_valid;
  reg        other_writes;
  reg        own_valid;
  reg        own_writes;
  reg        result_give;
  reg        check_accept;
  reg [15:0] check_pages;
  reg [12:0] check_next_rel;
  reg [12:0] check_bytes;
  reg        result_ok;
  reg [4:0]  complete_entry;
  reg [5:0]  complete_tag;
  reg [2:0]  complete_pages;
  reg [1:0]  tsf_used;
  reg        write_offer;

  always @(posedge clk) begin
    lane_down <= any_lane_down;
    rx_valid <= any_rx_valid;
    rx_data <= any_rx_data;
    rx_first <= any_rx_first;
    rx_end <= any_rx_end;
    rx_good <= any_rx_good;
    credits_outstanding <= any_credits;
    pick_free <= any_pick_free;
    pick_index <= any_pick_index;
    other_valid <= any_other_valid;
    other_writes <= any_other_writes;
    own_valid <= any_own_valid;
    own_writes <= any_own_writes;
    result_give <= any_result_give;
    check_accept <= any_check_accept;
    check_pages <= any_check_pages;
    check_next_rel <= any_check_next_rel;
    check_bytes <= any_check_bytes;
    result_ok <= any_commit_ok;
    complete_entry <= any_complete_entry;
    complete_tag <= any_complete_tag;
    complete_pages <= any_complete_pages;
    tsf_used <= any_tsf_used;
    write_offer <= any_wr_ready;
  end

  wire                req_valid;
  wire                pick_req;
  wire [1:0]          req_op;
  wire [31:0]         req_value;

  // Link framing: dwords only inside a frame, header first, and the end a
  // cycle or more after the last dword. The framer passes a dword on only
  // once it has seen the next one, so a first dword also comes two cycles or
  // more after the end before it.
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

  // tag engine port: a tag only for a COMMAND's first dword, as it asks
  wire pick_ok = pick_req && pick_free;

  // The port issues one operation a cycle into the engine's pipeline, lane A
  // first, then this lane, then the engine's own work. Nothing is issued
  // while an operation that writes the tag RAM is in the modify stage, three
  // cycles after its issue. Lane A is taken at most twice in six cycles,
  // because a lane sends a commit only on its check's result, four cycles
  // after that check was taken, and it holds one action and one check.
  reg [2:0] write_stage;
  reg [4:0] other_taken;
  wire      ram_free = !write_stage[2];
  wire      other_grant = other_valid && ram_free;
  wire      req_ready = req_valid && !lane_down && ram_free && !other_valid;
  wire      request_taken = req_valid && req_ready;
  wire      own_grant = !other_valid && !request_taken && ram_free && own_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= 3'd0;
      other_taken <= 5'd0;
    end else begin
      write_stage <= {write_stage[1:0], (other_grant && other_writes) || (request_taken && (req_op != REQ_CHECK)) || (own_grant && own_writes)};
      other_taken <= {other_taken[3:0], other_grant};
    end
  end

  // count this lane's refusals in a row, five at most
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
      assume (!(other_grant && ((other_taken[0] + other_taken[1] + other_taken[2] + other_taken[3] + other_taken[4]) > 1)));
      port_wait: assert (port_refused <= 4'd5);
      cover (port_refused == 4'd5);
    end
  end

  // Results leave in request order, each 1 to RESULT_WAIT cycles after its
  // request was taken. The pipeline holds four requests, and the results of
  // a lane that went down still come back, as they do from the tag engine.
  reg [1:0] asked_op [0:3];
  reg [2:0] asked_age [0:3];
  reg [2:0] asked_count;

  wire      answer = (asked_count != 3'd0) && (result_give || (asked_age[0] == `RESULT_WAIT));
  wire      check_valid = answer && (asked_op[0] == REQ_CHECK);
  wire      commit_valid = answer && (asked_op[0] == REQ_COMMIT);
  wire      commit_ok = result_ok;
  wire      complete_valid = commit_valid && result_ok;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asked_count <= 3'd0;
    end else begin
      for (i = 0; i < 4; i = i + 1) begin
        asked_age[i] <= asked_age[i] + 3'd1;
      end
      if (answer) begin
        for (i = 0; i < 3; i = i + 1) begin
          asked_op[i] <= asked_op[i + 1];
          asked_age[i] <= asked_age[i + 1] + 3'd1;
        end
      end
      if (request_taken) begin
        asked_op[asked_count - (answer ? 3'd1 : 3'd0)] <= req_op;
        asked_age[asked_count - (answer ? 3'd1 : 3'd0)] <= 3'd1;
      end
      asked_count <= asked_count + (request_taken ? 3'd1 : 3'd0) - (answer ? 3'd1 : 3'd0);
    end
  end

  // The deadline keeps the pipeline within its four places.
  always @* begin
    if (rst_n) begin
      pipeline_room: assert (!(request_taken && (asked_count == 3'd4) && !answer));
    end
  end

  // Data buffer write port: a write is refused for at most WRITE_WAIT cycles
  // in a row, and a run of refusals is followed by as many cycles of room.
  reg [2:0] write_wait;
  reg [2:0] write_room;
  wire      wr_ready = write_offer || (write_wait == `WRITE_WAIT) || (write_room != 3'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= 3'd0;
      write_room <= 3'd0;
    end else if (!wr_ready) begin
      write_wait <= write_wait + 3'd1;
    end else begin
      write_wait <= 3'd0;
      if (write_wait != 3'd0) begin
        write_room <= write_wait - 3'd1;
      end else if (write_room != 3'd0) begin
        write_room <= write_room - 3'd1;
      end
    end
  end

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
    .req_value(req_value),
    .check_valid(check_valid),
    .check_accept(check_accept),
    .check_pages(check_pages),
    .check_next_rel(check_next_rel),
    .check_bytes(check_bytes),
    .commit_valid(commit_valid),
    .commit_ok(commit_ok),
    .complete_valid(complete_valid),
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
    .wr_ready(wr_ready),
    .wr_addr(),
    .wr_data(),
    .wr_mask(),
    .ev_command(),
    .ev_data_frame(),
    .ev_data_dropped()
  );

endmodule
