// Connection manager

module ssp_connection
  import ssp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_down,
  input  logic [19:0] cfg_ack_timeout,
  input  logic [11:0] cfg_done_timeout,
  input  logic        tx_req,
  input  logic        rx_credit_ok,
  input  logic        rx_end,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        prim_ack,
  input  logic        prim_nak,
  input  logic        prim_rrdy,
  input  logic        prim_open_accept,
  input  logic        prim_open_reject,
  input  logic        prim_done,
  input  logic        prim_close,
  input  logic        prim_break,
  input  logic        frame_receiving,
  input  logic        identify_received,
  input  logic        open_received,
  input  logic        open_match,
  input  logic        take_ack_nak,
  input  logic        take_open_answer,
  input  logic        take_rrdy,
  input  logic        take_close,
  input  logic        take_break,
  input  logic        take_done,
  input  logic        take_address,
  input  logic        address_sent,
  input  logic        take_frame,
  input  logic        frame_sent,
  output logic        ack_nak_request,
  output logic        ack_nak_negative,
  output logic        open_answer_request,
  output logic        open_answer_accept,
  output logic        rrdy_request,
  output logic        close_request,
  output logic        break_request,
  output logic        done_request,
  output logic        address_request,
  output logic        address_open,
  output logic        frame_permit,
  output logic        identified,
  output logic        connected,
  output logic        frame_accept,
  output logic        peer_locked,
  output logic        rx_credit_granted,
  output logic [1:0]  credits_outstanding,
  output logic        tx_acked,
  output logic        tx_naked,
  output logic        tx_timeout
);

  localparam logic [6:0] OPEN_RETRY_CYCLES = 7'd64;
  localparam logic [4:0] CONFIG_SETTLE_CYCLES = 5'd31;
  localparam logic [19:0] WAIT_RESTART = 20'd1;

  typedef enum logic [1:0] {
    CLOSED,
    OPENING,
    OPEN
  } connection_state_t;

  connection_state_t state;

  logic        identify_pending;
  logic        identify_in_flight;
  logic        identify_sent;
  logic        identify_seen;
  logic [6:0]  retry_count;
  logic [4:0]  settle_count;
  logic        done_sent;
  logic        done_received;
  logic        close_sent;
  logic        close_received;
  logic        closing_done;
  logic        close_expired;
  logic        break_window;
  logic        wait_reached;
  logic        drain_done;
  logic        done_wait_over;
  logic        close_wait_over;
  logic        open_waiting;
  logic        open_wait_over;
  logic        own_break;
  logic        open_takes_close;
  logic        connection_end;
  logic        wait_restart;
  logic        frame_cut;
  logic        sent_push;
  logic [11:0] idle_count;
  logic        idle;
  logic [2:0]  tx_credit;
  logic        frame_active;
  logic        credit_ok_last;
  logic        rx_end_last;
  logic        granted_last;
  logic        grant_allowed;
  logic [1:0]  answer_count;
  logic [1:0]  answer_negative;
  logic        answer_push;
  logic [1:0]  sent_valid;
  logic [19:0] sent_timer [2];
  logic        sent_expired;
  logic        sent_pop;

  // The first IDENTIFY after core reset waits 32 cycles. The port address is
  // copied from the register bus only after core leaves reset, which takes
  // up to about 18 cycles, and IDENTIFY must carry the copied value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= CONFIG_SETTLE_CYCLES;
    end else if (settle_count != 5'd0) begin
      settle_count <= settle_count - 5'd1;
    end
  end

  // send IDENTIFY once the lane is up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      identify_pending <= 1'b1;
      identify_in_flight <= 1'b0;
      identify_sent <= 1'b0;
      identify_seen <= 1'b0;
    end else if (lane_down) begin
      identify_pending <= 1'b1;
      identify_in_flight <= 1'b0;
      identify_sent <= 1'b0;
      identify_seen <= 1'b0;
    end else begin
      if (take_address && identify_pending) begin
        identify_pending <= 1'b0;
        identify_in_flight <= 1'b1;
      end
      if (address_sent && identify_in_flight) begin
        identify_in_flight <= 1'b0;
        identify_sent <= 1'b1;
      end
      if (take_break && identify_in_flight) begin
        identify_pending <= 1'b1;
        identify_in_flight <= 1'b0;
      end
      if (identify_received) begin
        identify_seen <= 1'b1;
      end
    end
  end

  assign identified = identify_sent && identify_seen;
  assign peer_locked = identify_seen;
  assign connected = state == OPEN;
  assign frame_accept = (state == OPEN) && !close_sent;

  // open a connection when a frame waits
  assign address_request = (identify_pending && (settle_count == 5'd0))
                           || ((state == CLOSED) && identified && tx_req && (retry_count == 7'd0) && !open_answer_request && !break_window);
  assign address_open = !identify_pending;

  // track the connection
  assign closing_done = close_sent && close_received;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLOSED;
      retry_count <= '0;
      open_answer_request <= 1'b0;
      open_answer_accept <= 1'b0;
    end else if (lane_down) begin
      state <= CLOSED;
      retry_count <= '0;
      open_answer_request <= 1'b0;
      open_answer_accept <= 1'b0;
    end else begin
      if (retry_count != 7'd0) begin
        retry_count <= retry_count - 7'd1;
      end
      if (take_open_answer) begin
        open_answer_request <= 1'b0;
      end

      // Any BREAK ends the connection at once, and so does our own BREAK
      // after an unanswered CLOSE or OPEN. An OPEN that meets our own
      // unanswered OPEN wins, so ours is withdrawn, and one that arrives
      // after our CLOSE stands for the initiator's CLOSE. An OPEN in the
      // window after our own BREAK left the initiator before it saw that
      // BREAK, since its reply would come first on the line, so it is stale
      // and gets no answer. An accepted OPEN opens the connection only when
      // its OPEN_ACCEPT is sent, which keeps every RRDY, ACK and NAK of it
      // behind the answer.
      if (prim_break || own_break) begin
        state <= CLOSED;
        open_answer_request <= 1'b0;
      end else if (open_received && !break_window && ((state != OPEN) || close_sent)) begin
        open_answer_request <= 1'b1;
        open_answer_accept <= identified && open_match;
        if ((identified && open_match) || close_sent) begin
          state <= CLOSED;
        end
      end else if (take_open_answer && open_answer_accept) begin
        state <= OPEN;
      end else if (take_address && !identify_pending) begin
        state <= OPENING;
      end else if (prim_open_accept && (state == OPENING)) begin
        state <= OPEN;
      end else if (prim_open_reject && (state == OPENING)) begin
        state <= CLOSED;
        retry_count <= OPEN_RETRY_CYCLES;
      end else if (closing_done) begin
        state <= CLOSED;
      end
    end
  end

  // flag our OPEN as waiting for an answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_waiting <= 1'b0;
    end else if (lane_down || (state != OPENING)) begin
      open_waiting <= 1'b0;
    end else if (address_sent) begin
      open_waiting <= 1'b1;
    end
  end

  // The close waits and the wait for an answer to our OPEN share the ACK
  // timer of the oldest frame. It is idle from DONE to the end of the
  // connection because DONE waits for every answer, and idle while opening
  // because every frame left is timed out once the connection is gone. Each
  // wait ends at max(cfg_ack_timeout, 64) cycles.
  assign wait_reached = (sent_timer[0] >= cfg_ack_timeout) && (sent_timer[0][19:6] != '0);
  assign drain_done = sent_timer[0][19:4] != '0;
  assign done_wait_over = (state == OPEN) && done_sent && !done_received && !close_expired && wait_reached;
  assign close_wait_over = (state == OPEN) && close_sent && !close_received && !prim_close && wait_reached;
  assign open_wait_over = (state == OPENING) && open_waiting && !prim_open_accept && !prim_open_reject && !open_received && wait_reached;
  assign own_break = close_wait_over || open_wait_over;
  assign open_takes_close = open_received && close_sent;
  assign connection_end = closing_done || open_takes_close || prim_break || close_wait_over;
  assign wait_restart = take_done || (done_sent && frame_end) || done_wait_over || take_close || take_break
                        || (address_sent && (state == OPENING));

  // send DONE when idle, and CLOSE after both DONEs or the wait, with the
  // receive path drained
  assign idle = (state == OPEN) && !tx_req && !frame_active && (sent_valid == 2'b00) && !done_sent;
  assign close_request = (state == OPEN) && done_sent && !close_sent && !frame_receiving
                         && (done_received || (close_expired && drain_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      done_request <= 1'b0;
      done_sent <= 1'b0;
      done_received <= 1'b0;
      close_expired <= 1'b0;
      close_sent <= 1'b0;
      close_received <= 1'b0;
    end else if (lane_down || connection_end || (state != OPEN)) begin
      idle_count <= '0;
      done_request <= 1'b0;
      done_sent <= 1'b0;
      done_received <= 1'b0;
      close_expired <= 1'b0;
      close_sent <= 1'b0;
      close_received <= 1'b0;
    end else begin
      if (!idle) begin
        idle_count <= '0;
      end else if (idle_count != 12'hFFF) begin
        idle_count <= idle_count + 12'd1;
      end
      if (take_frame || take_done) begin
        done_request <= 1'b0;
      end else if (idle && (idle_count >= cfg_done_timeout)) begin
        done_request <= 1'b1;
      end
      if (take_done) begin
        done_sent <= 1'b1;
      end
      if (prim_done) begin
        done_received <= 1'b1;
      end
      if (done_wait_over) begin
        close_expired <= 1'b1;
      end
      if (take_close) begin
        close_sent <= 1'b1;
      end
      if (prim_close) begin
        close_received <= 1'b1;
      end
    end
  end

  // Answer a BREAK that we did not start. After our own, open nothing until
  // the first BREAK comes back or the wait ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_request <= 1'b0;
      break_window <= 1'b0;
    end else if (lane_down) begin
      break_request <= 1'b0;
      break_window <= 1'b0;
    end else begin
      if ((prim_break && !break_window) || own_break) begin
        break_request <= 1'b1;
      end else if (take_break) begin
        break_request <= 1'b0;
      end
      if (own_break) begin
        break_window <= 1'b1;
      end else if (prim_break || (!break_request && wait_reached)) begin
        break_window <= 1'b0;
      end
    end
  end

  // Grant a credit only when rx_credit_ok has been high for two cycles with
  // no rx_end and no grant in them, so the transport has seen every change.
  assign grant_allowed = (state == OPEN) && !done_received && !close_sent && !close_expired && !closing_done
                         && rx_credit_ok && credit_ok_last && !rx_end && !rx_end_last
                         && !rx_credit_granted && !granted_last && !rrdy_request
                         && (credits_outstanding < 2'(CREDIT_MAX));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ok_last <= 1'b0;
      rx_end_last <= 1'b0;
      granted_last <= 1'b0;
      rrdy_request <= 1'b0;
      rx_credit_granted <= 1'b0;
      credits_outstanding <= '0;
    end else if (lane_down || connection_end) begin
      credit_ok_last <= 1'b0;
      rx_end_last <= 1'b0;
      granted_last <= 1'b0;
      rrdy_request <= 1'b0;
      rx_credit_granted <= 1'b0;
      credits_outstanding <= '0;
    end else begin
      credit_ok_last <= rx_credit_ok;
      rx_end_last <= rx_end;
      granted_last <= rx_credit_granted;
      rx_credit_granted <= take_rrdy;
      if (take_rrdy || done_wait_over) begin
        rrdy_request <= 1'b0;
      end else if (grant_allowed) begin
        rrdy_request <= 1'b1;
      end
      if (take_rrdy && !rx_end) begin
        credits_outstanding <= credits_outstanding + 2'd1;
      end else if (!take_rrdy && rx_end && (credits_outstanding != 2'd0)) begin
        credits_outstanding <= credits_outstanding - 2'd1;
      end
    end
  end

  // queue ACK and NAK in frame order
  assign answer_push = frame_end && (answer_count != 2'd2 || take_ack_nak);
  assign ack_nak_request = answer_count != 2'd0;
  assign ack_nak_negative = answer_negative[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_count <= '0;
      answer_negative <= '0;
    end else if (lane_down || connection_end) begin
      answer_count <= '0;
      answer_negative <= '0;
    end else begin
      case ({take_ack_nak, answer_push})
        2'b10: begin
          answer_count <= answer_count - 2'd1;
          answer_negative <= {1'b0, answer_negative[1]};
        end
        2'b01: begin
          answer_count <= answer_count + 2'd1;
          answer_negative[answer_count[0]] <= !frame_good;
        end
        2'b11: begin
          answer_negative <= {1'b0, answer_negative[1]};
          answer_negative[answer_count[0] ^ 1'b1] <= !frame_good;
        end
        default: ;
      endcase
    end
  end

  // count the initiator's credit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_credit <= '0;
      frame_active <= 1'b0;
    end else if (lane_down) begin
      tx_credit <= '0;
      frame_active <= 1'b0;
    end else begin
      if (connection_end || (state != OPEN)) begin
        tx_credit <= '0;
      end else if (prim_rrdy && !take_frame && (tx_credit != 3'd7)) begin
        tx_credit <= tx_credit + 3'd1;
      end else if (take_frame && !prim_rrdy) begin
        tx_credit <= tx_credit - 3'd1;
      end
      if (take_frame) begin
        frame_active <= 1'b1;
      end else if (frame_sent || take_break) begin
        frame_active <= 1'b0;
      end
    end
  end

  assign frame_permit = (state == OPEN) && (tx_credit != 3'd0) && !frame_active && !sent_valid[1] && !done_sent;

  // Track unanswered frames, oldest first. A frame cut by BREAK counts as
  // sent, and once the connection is gone every frame left is timed out at
  // once, so the transport sends it again in a later connection.
  assign frame_cut = take_break && frame_active;
  assign sent_push = frame_sent || frame_cut;
  assign sent_expired = sent_valid[0] && ((sent_timer[0] >= cfg_ack_timeout) || (state != OPEN));
  assign sent_pop = sent_valid[0] && (prim_ack || prim_nak || sent_expired);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_valid <= '0;
      tx_acked <= 1'b0;
      tx_naked <= 1'b0;
      tx_timeout <= 1'b0;
    end else if (lane_down) begin
      sent_valid <= '0;
      tx_acked <= 1'b0;
      tx_naked <= 1'b0;
      tx_timeout <= 1'b0;
    end else begin
      tx_acked <= sent_valid[0] && prim_ack;
      tx_naked <= sent_valid[0] && prim_nak;
      tx_timeout <= sent_valid[0] && !prim_ack && !prim_nak && sent_expired;
      case ({sent_pop, sent_push})
        2'b10: sent_valid <= {1'b0, sent_valid[1]};
        2'b01: sent_valid <= {sent_valid[0], 1'b1};
        2'b11: sent_valid <= {1'b0, 1'b1} | {sent_valid[1], 1'b0};
        default: ;
      endcase
    end
  end

  // The timers run freely and are only read while their entry is valid or
  // during a close wait.
  always_ff @(posedge clk) begin
    case ({sent_pop, sent_push})
      2'b10: begin
        sent_timer[0] <= sent_timer[1] + 20'd1;
        sent_timer[1] <= sent_timer[1] + 20'd1;
      end
      2'b01: begin
        sent_timer[0] <= sent_valid[0] ? sent_timer[0] + 20'd1 : 20'd0;
        sent_timer[1] <= 20'd0;
      end
      2'b11: begin
        sent_timer[0] <= sent_valid[1] ? sent_timer[1] + 20'd1 : 20'd0;
        sent_timer[1] <= 20'd0;
      end
      default: begin
        sent_timer[0] <= sent_timer[0] + 20'd1;
        sent_timer[1] <= sent_timer[1] + 20'd1;
      end
    endcase
    if (wait_restart) begin
      sent_timer[0] <= WAIT_RESTART;
    end
  end

  // the waits count on the oldest frame's timer, which DONE and OPEN leave free
  // Lint reads the reset in disable iff as a synchronous use of it.
  // verilator lint_off SYNCASYNCNET
  wait_timer_free: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !(done_sent || open_waiting) || (sent_valid == 2'b00));

  // nothing of the connection ahead of its OPEN_ACCEPT
  open_accept_first: assert property (@(posedge clk) disable iff (!rst_n || lane_down)
    !(open_answer_request && open_answer_accept) || ((state == CLOSED) && !ack_nak_request && !rrdy_request));
  // verilator lint_on SYNCASYNCNET

endmodule
