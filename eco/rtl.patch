diff --git a/rtl/ssp_bank_arbiter.sv b/rtl/ssp_bank_arbiter.sv
index ea159bd..f20c3ef 100644
--- a/rtl/ssp_bank_arbiter.sv
+++ b/rtl/ssp_bank_arbiter.sv
@@ -1,30 +1,53 @@
 // Bank round-robin arbiter
 
 module ssp_bank_arbiter #(
-  parameter int REQUESTERS = 5
+  parameter int REQUESTERS = 5,
+  parameter int READER = 3
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic [REQUESTERS-1:0] request,
+  input  logic [REQUESTERS-1:0] urgent,
   output logic [REQUESTERS-1:0] grant
 );
 
   logic [REQUESTERS-1:0] last_grant;
   logic [REQUESTERS-1:0] after_last;
   logic [REQUESTERS-1:0] masked;
+  logic                  meet;
+  logic                  reader_refused;
+  logic                  reader_next;
 
   // requesters after the last grant go first
   assign after_last = ~((last_grant << 1) - REQUESTERS'(1));
   assign masked = request & after_last;
   assign grant = (masked != '0) ? (masked & (~masked + REQUESTERS'(1))) : (request & (~request + REQUESTERS'(1)));
+  assign meet = (request & (request - REQUESTERS'(1))) != '0;
+  assign reader_refused = request[READER] && !grant[READER];
 
-  // Move the pointer only when two or more requesters meet. Moving it on a
-  // lone request let a lane writer that was refused once win every later
-  // meeting with the page reader on each bank, which then read at half rate.
+  // The pointer may go to the place just before the reader, so that the
+  // reader wins its next meeting, only if every requester refused in this
+  // cycle is still served within REQUESTERS cycles from that place. A
+  // requester is urgent when its refusals so far, the one taken here and the
+  // requesters ahead of it in that order would add up to more than
+  // REQUESTERS - 1; the requester's side counts that from its refusals.
+  // Only the pointer changes; the grant is the plain rotation.
+  assign reader_next = ((request & ~grant & urgent) & ~(REQUESTERS'(1) << READER)) == '0;
+
+  // A meeting that the reader loses moves the pointer to the winner, so the
+  // reader comes next in the rotation. Otherwise the pointer goes just before
+  // the reader where that is safe, and the reader, once through, stays first
+  // at this bank: the rotation alone gave every meeting of the reader and
+  // lane B to lane B, with the reader in step with both lanes at half rate.
+  // Where it is not safe, a meeting moves the pointer to the winner.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_grant <= REQUESTERS'(1) << (REQUESTERS - 1);
-    end else if ((request & (request - REQUESTERS'(1))) != '0) begin
+    end else if (meet && reader_refused) begin
+      last_grant <= grant;
+    end else if (reader_next) begin
+      last_grant <= REQUESTERS'(1) << ((READER + REQUESTERS - 1) % REQUESTERS);
+    end else if (meet) begin
       last_grant <= grant;
     end
   end
diff --git a/rtl/ssp_connection.sv b/rtl/ssp_connection.sv
index b0ddb61..ba60105 100644
--- a/rtl/ssp_connection.sv
+++ b/rtl/ssp_connection.sv
@@ -20,6 +20,8 @@ module ssp_connection
   input  logic        prim_open_reject,
   input  logic        prim_done,
   input  logic        prim_close,
+  input  logic        prim_break,
+  input  logic        frame_receiving,
   input  logic        identify_received,
   input  logic        open_received,
   input  logic        open_match,
@@ -27,6 +29,7 @@ module ssp_connection
   input  logic        take_open_answer,
   input  logic        take_rrdy,
   input  logic        take_close,
+  input  logic        take_break,
   input  logic        take_done,
   input  logic        take_address,
   input  logic        address_sent,
@@ -38,12 +41,14 @@ module ssp_connection
   output logic        open_answer_accept,
   output logic        rrdy_request,
   output logic        close_request,
+  output logic        break_request,
   output logic        done_request,
   output logic        address_request,
   output logic        address_open,
   output logic        frame_permit,
   output logic        identified,
   output logic        connected,
+  output logic        frame_accept,
   output logic        peer_locked,
   output logic        rx_credit_granted,
   output logic [1:0]  credits_outstanding,
@@ -54,6 +59,7 @@ module ssp_connection
 
   localparam logic [6:0] OPEN_RETRY_CYCLES = 7'd64;
   localparam logic [4:0] CONFIG_SETTLE_CYCLES = 5'd31;
+  localparam logic [19:0] WAIT_RESTART = 20'd1;
 
   typedef enum logic [1:0] {
     CLOSED,
@@ -74,6 +80,17 @@ module ssp_connection
   logic        close_sent;
   logic        close_received;
   logic        closing_done;
+  logic        close_expired;
+  logic        break_window;
+  logic        wait_reached;
+  logic        drain_done;
+  logic        done_wait_over;
+  logic        close_wait_over;
+  logic        open_takes_close;
+  logic        connection_end;
+  logic        wait_restart;
+  logic        frame_cut;
+  logic        sent_push;
   logic [11:0] idle_count;
   logic        idle;
   logic [2:0]  tx_credit;
@@ -122,6 +139,10 @@ module ssp_connection
         identify_in_flight <= 1'b0;
         identify_sent <= 1'b1;
       end
+      if (take_break && identify_in_flight) begin
+        identify_pending <= 1'b1;
+        identify_in_flight <= 1'b0;
+      end
       if (identify_received) begin
         identify_seen <= 1'b1;
       end
@@ -131,9 +152,11 @@ module ssp_connection
   assign identified = identify_sent && identify_seen;
   assign peer_locked = identify_seen;
   assign connected = state == OPEN;
+  assign frame_accept = (state == OPEN) && !close_sent;
 
   // open a connection when a frame waits
-  assign address_request = (identify_pending && (settle_count == 5'd0)) || ((state == CLOSED) && identified && tx_req && (retry_count == 7'd0) && !open_answer_request);
+  assign address_request = (identify_pending && (settle_count == 5'd0))
+                           || ((state == CLOSED) && identified && tx_req && (retry_count == 7'd0) && !open_answer_request && !break_window);
   assign address_open = !identify_pending;
 
   // track the connection
@@ -158,12 +181,22 @@ module ssp_connection
         open_answer_request <= 1'b0;
       end
 
-      // An OPEN that meets our own unanswered OPEN wins, so ours is withdrawn.
-      if (open_received && (state != OPEN)) begin
+      // Any BREAK and an unanswered CLOSE end the connection at once. An
+      // OPEN that meets our own unanswered OPEN wins, so ours is withdrawn,
+      // and one that arrives after our CLOSE stands for the initiator's CLOSE.
+      // An OPEN in the window after our own BREAK left the initiator before
+      // it saw that BREAK, since its reply would come first on the line, so
+      // it is stale and gets no answer.
+      if (prim_break || close_wait_over) begin
+        state <= CLOSED;
+        open_answer_request <= 1'b0;
+      end else if (open_received && !break_window && ((state != OPEN) || close_sent)) begin
         open_answer_request <= 1'b1;
         open_answer_accept <= identified && open_match;
         if (identified && open_match) begin
           state <= OPEN;
+        end else if (close_sent) begin
+          state <= CLOSED;
         end
       end else if (take_address && !identify_pending) begin
         state <= OPENING;
@@ -178,8 +211,22 @@ module ssp_connection
     end
   end
 
-  // send DONE when idle and CLOSE after both DONEs
+  // The close waits share the ACK timer of the oldest frame, which is idle
+  // from DONE to the end of the connection because DONE waits for every
+  // answer. Each wait ends at max(cfg_ack_timeout, 64) cycles.
+  assign wait_reached = (sent_timer[0] >= cfg_ack_timeout) && (sent_timer[0][19:6] != '0);
+  assign drain_done = sent_timer[0][19:4] != '0;
+  assign done_wait_over = (state == OPEN) && done_sent && !done_received && !close_expired && wait_reached;
+  assign close_wait_over = (state == OPEN) && close_sent && !close_received && !prim_close && wait_reached;
+  assign open_takes_close = open_received && close_sent;
+  assign connection_end = closing_done || open_takes_close || prim_break || close_wait_over;
+  assign wait_restart = take_done || (done_sent && frame_end) || done_wait_over || take_close || take_break;
+
+  // send DONE when idle, and CLOSE after both DONEs or the wait, with the
+  // receive path drained
   assign idle = (state == OPEN) && !tx_req && !frame_active && (sent_valid == 2'b00) && !done_sent;
+  assign close_request = (state == OPEN) && done_sent && !close_sent && !frame_receiving
+                         && (done_received || (close_expired && drain_done));
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -187,15 +234,15 @@ module ssp_connection
       done_request <= 1'b0;
       done_sent <= 1'b0;
       done_received <= 1'b0;
-      close_request <= 1'b0;
+      close_expired <= 1'b0;
       close_sent <= 1'b0;
       close_received <= 1'b0;
-    end else if (lane_down || closing_done || (state != OPEN)) begin
+    end else if (lane_down || connection_end || (state != OPEN)) begin
       idle_count <= '0;
       done_request <= 1'b0;
       done_sent <= 1'b0;
       done_received <= 1'b0;
-      close_request <= 1'b0;
+      close_expired <= 1'b0;
       close_sent <= 1'b0;
       close_received <= 1'b0;
     end else begin
@@ -215,11 +262,11 @@ module ssp_connection
       if (prim_done) begin
         done_received <= 1'b1;
       end
+      if (done_wait_over) begin
+        close_expired <= 1'b1;
+      end
       if (take_close) begin
-        close_request <= 1'b0;
         close_sent <= 1'b1;
-      end else if (done_sent && done_received && !close_sent) begin
-        close_request <= 1'b1;
       end
       if (prim_close) begin
         close_received <= 1'b1;
@@ -227,9 +274,32 @@ module ssp_connection
     end
   end
 
+  // Answer a BREAK that we did not start. After our own, open nothing until
+  // the first BREAK comes back or the wait ends.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      break_request <= 1'b0;
+      break_window <= 1'b0;
+    end else if (lane_down) begin
+      break_request <= 1'b0;
+      break_window <= 1'b0;
+    end else begin
+      if ((prim_break && !break_window) || close_wait_over) begin
+        break_request <= 1'b1;
+      end else if (take_break) begin
+        break_request <= 1'b0;
+      end
+      if (close_wait_over) begin
+        break_window <= 1'b1;
+      end else if (prim_break || (!break_request && wait_reached)) begin
+        break_window <= 1'b0;
+      end
+    end
+  end
+
   // Grant a credit only when rx_credit_ok has been high for two cycles with
   // no rx_end and no grant in them, so the transport has seen every change.
-  assign grant_allowed = (state == OPEN) && !done_received && !close_sent && !closing_done
+  assign grant_allowed = (state == OPEN) && !done_received && !close_sent && !close_expired && !closing_done
                          && rx_credit_ok && credit_ok_last && !rx_end && !rx_end_last
                          && !rx_credit_granted && !granted_last && !rrdy_request
                          && (credits_outstanding < 2'(CREDIT_MAX));
@@ -242,7 +312,7 @@ module ssp_connection
       rrdy_request <= 1'b0;
       rx_credit_granted <= 1'b0;
       credits_outstanding <= '0;
-    end else if (lane_down || closing_done) begin
+    end else if (lane_down || connection_end) begin
       credit_ok_last <= 1'b0;
       rx_end_last <= 1'b0;
       granted_last <= 1'b0;
@@ -254,7 +324,7 @@ module ssp_connection
       rx_end_last <= rx_end;
       granted_last <= rx_credit_granted;
       rx_credit_granted <= take_rrdy;
-      if (take_rrdy) begin
+      if (take_rrdy || done_wait_over) begin
         rrdy_request <= 1'b0;
       end else if (grant_allowed) begin
         rrdy_request <= 1'b1;
@@ -276,7 +346,7 @@ module ssp_connection
     if (!rst_n) begin
       answer_count <= '0;
       answer_negative <= '0;
-    end else if (lane_down) begin
+    end else if (lane_down || connection_end) begin
       answer_count <= '0;
       answer_negative <= '0;
     end else begin
@@ -307,7 +377,7 @@ module ssp_connection
       tx_credit <= '0;
       frame_active <= 1'b0;
     end else begin
-      if (closing_done || (state != OPEN)) begin
+      if (connection_end || (state != OPEN)) begin
         tx_credit <= '0;
       end else if (prim_rrdy && !take_frame && (tx_credit != 3'd7)) begin
         tx_credit <= tx_credit + 3'd1;
@@ -316,7 +386,7 @@ module ssp_connection
       end
       if (take_frame) begin
         frame_active <= 1'b1;
-      end else if (frame_sent) begin
+      end else if (frame_sent || take_break) begin
         frame_active <= 1'b0;
       end
     end
@@ -324,8 +394,12 @@ module ssp_connection
 
   assign frame_permit = (state == OPEN) && (tx_credit != 3'd0) && !frame_active && !sent_valid[1] && !done_sent;
 
-  // track unanswered frames, oldest first
-  assign sent_expired = sent_valid[0] && (sent_timer[0] >= cfg_ack_timeout);
+  // Track unanswered frames, oldest first. A frame cut by BREAK counts as
+  // sent, and once the connection is gone every frame left is timed out at
+  // once, so the transport sends it again in a later connection.
+  assign frame_cut = take_break && frame_active;
+  assign sent_push = frame_sent || frame_cut;
+  assign sent_expired = sent_valid[0] && ((sent_timer[0] >= cfg_ack_timeout) || (state != OPEN));
   assign sent_pop = sent_valid[0] && (prim_ack || prim_nak || sent_expired);
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -343,7 +417,7 @@ module ssp_connection
       tx_acked <= sent_valid[0] && prim_ack;
       tx_naked <= sent_valid[0] && prim_nak;
       tx_timeout <= sent_valid[0] && !prim_ack && !prim_nak && sent_expired;
-      case ({sent_pop, frame_sent})
+      case ({sent_pop, sent_push})
         2'b10: sent_valid <= {1'b0, sent_valid[1]};
         2'b01: sent_valid <= {sent_valid[0], 1'b1};
         2'b11: sent_valid <= {1'b0, 1'b1} | {sent_valid[1], 1'b0};
@@ -352,9 +426,10 @@ module ssp_connection
     end
   end
 
-  // The timers run freely and are only read while their entry is valid.
+  // The timers run freely and are only read while their entry is valid or
+  // during a close wait.
   always_ff @(posedge clk) begin
-    case ({sent_pop, frame_sent})
+    case ({sent_pop, sent_push})
       2'b10: begin
         sent_timer[0] <= sent_timer[1] + 20'd1;
         sent_timer[1] <= sent_timer[1] + 20'd1;
@@ -372,6 +447,15 @@ module ssp_connection
         sent_timer[1] <= sent_timer[1] + 20'd1;
       end
     endcase
+    if (wait_restart) begin
+      sent_timer[0] <= WAIT_RESTART;
+    end
   end
 
+  // the close waits count on the oldest frame's timer, which DONE leaves free
+  // Lint reads the reset in disable iff as a synchronous use of it.
+  // verilator lint_off SYNCASYNCNET
+  wait_timer_free: assert property (@(posedge clk) disable iff (!rst_n || lane_down) !done_sent || (sent_valid == 2'b00));
+  // verilator lint_on SYNCASYNCNET
+
 endmodule
diff --git a/rtl/ssp_data_buffer.sv b/rtl/ssp_data_buffer.sv
index aeff27a..009a984 100644
--- a/rtl/ssp_data_buffer.sv
+++ b/rtl/ssp_data_buffer.sv
@@ -45,7 +45,9 @@ module ssp_data_buffer
 
   localparam int PORTS = 5;
   localparam int WRITERS = 3;
+  localparam int DATA_READER = 3;
   localparam int RESPONSE_READER = 4;
+  localparam int WAIT_BITS = 3;
   localparam int WRITE_WIDTH = WORD_ADDR_BITS + 64 + 2;
   localparam int PAIRS = BANKS / 2;
 
@@ -61,6 +63,8 @@ module ssp_data_buffer
   logic [PORTS-1:0]          head_valid;
   logic [BANKS-1:0]          head_request [PORTS];
   logic [PORTS-1:0]          head_pop;
+  logic [PORTS*WAIT_BITS-1:0] head_waited;
+  logic [PORTS-1:0]          head_urgent;
   logic [PORTS-1:0]          bank_request [BANKS];
   logic [PORTS-1:0]          bank_grant [BANKS];
 
@@ -150,11 +154,13 @@ module ssp_data_buffer
     end
 
     ssp_bank_arbiter #(
-      .REQUESTERS(PORTS)
+      .REQUESTERS(PORTS),
+      .READER(DATA_READER)
     ) u_arbiter (
       .clk(clk),
       .rst_n(rst_n),
       .request(bank_request[bank]),
+      .urgent(head_urgent),
       .grant(bank_grant[bank])
     );
 
@@ -209,6 +215,35 @@ module ssp_data_buffer
     end
   end
 
+  // Count the refusals of each head. A head stays on its bank until it is
+  // popped, so the count is that bank's refusals of the head. The counts lie
+  // in one vector, port p's in bits WAIT_BITS * p and up, so that each flop
+  // keeps one name from the RTL to the netlist.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head_waited <= '0;
+    end else begin
+      for (int port = 0; port < PORTS; port++) begin
+        if (!head_valid[port] || head_pop[port]) begin
+          head_waited[port*WAIT_BITS +: WAIT_BITS] <= '0;
+        end else if (head_waited[port*WAIT_BITS +: WAIT_BITS] != '1) begin
+          head_waited[port*WAIT_BITS +: WAIT_BITS] <= head_waited[port*WAIT_BITS +: WAIT_BITS] + 1'b1;
+        end
+      end
+    end
+  end
+
+  // A head is urgent when one more refusal, with the requesters that stand
+  // between it and the data reader in the rotation, would take it past
+  // PORTS - 1 refusals: the bank arbiters then keep their pointer off the
+  // place before the reader. The flag comes from the count register alone,
+  // so it is ready early in the cycle, ahead of the grant.
+  always_comb begin
+    for (int port = 0; port < PORTS; port++) begin
+      head_urgent[port] = int'(head_waited[port*WAIT_BITS +: WAIT_BITS]) + 1 + (port - DATA_READER + PORTS) % PORTS > PORTS - 1;
+    end
+  end
+
   // Each queue head is copied as it is popped. A port is granted at most one
   // bank a cycle, so the copy is the word that its held grant selects.
   for (genvar port = 0; port < WRITERS; port++) begin : g_write_held
diff --git a/rtl/ssp_frame_assembly.sv b/rtl/ssp_frame_assembly.sv
index b44e9d0..df2bd09 100644
--- a/rtl/ssp_frame_assembly.sv
+++ b/rtl/ssp_frame_assembly.sv
@@ -161,6 +161,7 @@ module ssp_frame_assembly
   logic [12:0]         result_next_rel;
   logic [12:0]         result_bytes;
   logic                end_pending;
+  logic                check_held;
   logic                end_good;
   logic [8:0]          end_dwords;
   logic [TAG_BITS-1:0] end_index;
@@ -467,7 +468,11 @@ module ssp_frame_assembly
 
   // requests to the tag engine, one frame's action ahead of the next check
 
-  assign req_valid = action_want || (check_want && !end_pending);
+  // Hold a check back only while an earlier frame's end waits on its result.
+  // A DATA frame can end the cycle after its header, before its own check
+  // is taken, and that check must still go out or the end never resolves.
+  assign check_held = end_pending && (check_issued_pending || result_known);
+  assign req_valid = action_want || (check_want && !check_held);
   assign req_op = action_want ? action_op : REQ_CHECK;
   assign req_index = action_want ? action_index : check_index;
   assign req_tag = action_want ? action_tag : check_tag;
diff --git a/rtl/ssp_link.sv b/rtl/ssp_link.sv
index 576e04e..d40885a 100644
--- a/rtl/ssp_link.sv
+++ b/rtl/ssp_link.sv
@@ -54,6 +54,9 @@ module ssp_link
   logic        prim_open_reject;
   logic        prim_done;
   logic        prim_close;
+  logic        prim_break;
+  logic        frame_receiving;
+  logic        frame_accept;
   logic        identify_received;
   logic        open_received;
   logic        open_match;
@@ -65,6 +68,7 @@ module ssp_link
   logic        open_answer_accept;
   logic        rrdy_request;
   logic        close_request;
+  logic        break_request;
   logic        done_request;
   logic        address_request;
   logic        address_open;
@@ -73,6 +77,7 @@ module ssp_link
   logic        take_open_answer;
   logic        take_rrdy;
   logic        take_close;
+  logic        take_break;
   logic        take_done;
   logic        take_address;
   logic        address_sent;
@@ -110,7 +115,7 @@ module ssp_link
     .lane_down(lane_down),
     .read_valid(read_valid),
     .read_dword(read_dword),
-    .connected(connected),
+    .frame_accept(frame_accept),
     .peer_locked(peer_locked),
     .cfg_sas_addr(cfg_sas_addr),
     .rx_valid(rx_valid),
@@ -127,6 +132,8 @@ module ssp_link
     .prim_open_reject(prim_open_reject),
     .prim_done(prim_done),
     .prim_close(prim_close),
+    .prim_break(prim_break),
+    .frame_receiving(frame_receiving),
     .identify_received(identify_received),
     .open_received(open_received),
     .open_match(open_match),
@@ -155,6 +162,8 @@ module ssp_link
     .prim_open_reject(prim_open_reject),
     .prim_done(prim_done),
     .prim_close(prim_close),
+    .prim_break(prim_break),
+    .frame_receiving(frame_receiving),
     .identify_received(identify_received),
     .open_received(open_received),
     .open_match(open_match),
@@ -162,6 +171,7 @@ module ssp_link
     .take_open_answer(take_open_answer),
     .take_rrdy(take_rrdy),
     .take_close(take_close),
+    .take_break(take_break),
     .take_done(take_done),
     .take_address(take_address),
     .address_sent(address_sent),
@@ -173,12 +183,14 @@ module ssp_link
     .open_answer_accept(open_answer_accept),
     .rrdy_request(rrdy_request),
     .close_request(close_request),
+    .break_request(break_request),
     .done_request(done_request),
     .address_request(address_request),
     .address_open(address_open),
     .frame_permit(frame_permit),
     .identified(identified),
     .connected(connected),
+    .frame_accept(frame_accept),
     .peer_locked(peer_locked),
     .rx_credit_granted(rx_credit_granted),
     .credits_outstanding(credits_outstanding),
@@ -204,6 +216,7 @@ module ssp_link
     .open_answer_accept(open_answer_accept),
     .rrdy_request(rrdy_request),
     .close_request(close_request),
+    .break_request(break_request),
     .done_request(done_request),
     .address_request(address_request),
     .address_open(address_open),
@@ -218,6 +231,7 @@ module ssp_link
     .take_open_answer(take_open_answer),
     .take_rrdy(take_rrdy),
     .take_close(take_close),
+    .take_break(take_break),
     .take_done(take_done),
     .take_address(take_address),
     .address_sent(address_sent),
diff --git a/rtl/ssp_pkg.sv b/rtl/ssp_pkg.sv
index 20c7a51..d5936de 100644
--- a/rtl/ssp_pkg.sv
+++ b/rtl/ssp_pkg.sv
@@ -43,6 +43,7 @@ package ssp_pkg;
   localparam logic [7:0] P_OPEN_REJECT = 8'h31;
   localparam logic [7:0] P_DONE = 8'h32;
   localparam logic [7:0] P_CLOSE = 8'h33;
+  localparam logic [7:0] P_BREAK = 8'h34;
 
   // address frame types
   localparam logic [7:0] AF_IDENTIFY = 8'h00;
diff --git a/rtl/ssp_rx_framer.sv b/rtl/ssp_rx_framer.sv
index 934e7b0..9f439b6 100644
--- a/rtl/ssp_rx_framer.sv
+++ b/rtl/ssp_rx_framer.sv
@@ -9,7 +9,7 @@ module ssp_rx_framer
   input  logic        lane_down,
   input  logic        read_valid,
   input  logic [35:0] read_dword,
-  input  logic        connected,
+  input  logic        frame_accept,
   input  logic        peer_locked,
   input  logic [63:0] cfg_sas_addr,
   output logic        rx_valid,
@@ -26,6 +26,8 @@ module ssp_rx_framer
   output logic        prim_open_reject,
   output logic        prim_done,
   output logic        prim_close,
+  output logic        prim_break,
+  output logic        frame_receiving,
   output logic        identify_received,
   output logic        open_received,
   output logic        open_match,
@@ -63,6 +65,7 @@ module ssp_rx_framer
   logic        d_open_reject;
   logic        d_done;
   logic        d_close;
+  logic        d_break;
   logic        d_invalid;
 
   logic        in_ssp;
@@ -85,6 +88,7 @@ module ssp_rx_framer
   logic        data_here;
   logic        end_here;
   logic        cut_here;
+  logic        break_here;
   logic        crc_match;
   logic        ssp_good;
   logic        address_good;
@@ -116,7 +120,7 @@ module ssp_rx_framer
     case (raw_code)
       P_ALIGN0, P_ALIGN1, P_ALIGN2, P_ALIGN3, P_NOTIFY,
       P_SOF, P_EOF, P_SOAF, P_EOAF, P_ACK, P_NAK, P_RRDY,
-      P_OPEN_ACCEPT, P_OPEN_REJECT, P_DONE, P_CLOSE: raw_known = raw_primitive;
+      P_OPEN_ACCEPT, P_OPEN_REJECT, P_DONE, P_CLOSE, P_BREAK: raw_known = raw_primitive;
       default: raw_known = 1'b0;
     endcase
   end
@@ -153,6 +157,7 @@ module ssp_rx_framer
       d_open_reject <= 1'b0;
       d_done <= 1'b0;
       d_close <= 1'b0;
+      d_break <= 1'b0;
       d_invalid <= 1'b0;
     end else begin
       d_valid <= read_valid && !lane_down;
@@ -168,6 +173,7 @@ module ssp_rx_framer
       d_open_reject <= raw_primitive && (raw_code == P_OPEN_REJECT);
       d_done <= raw_primitive && (raw_code == P_DONE);
       d_close <= raw_primitive && (raw_code == P_CLOSE);
+      d_break <= raw_primitive && (raw_code == P_BREAK);
       d_invalid <= !raw_data_dword && !raw_known;
     end
   end
@@ -184,6 +190,7 @@ module ssp_rx_framer
   assign prim_open_reject = d_valid && d_open_reject;
   assign prim_done = d_valid && d_done;
   assign prim_close = d_valid && d_close;
+  assign prim_break = d_valid && d_break;
 
   // check the CRC over every data dword
   ssp_crc32 u_crc (
@@ -196,6 +203,8 @@ module ssp_rx_framer
   assign data_here = d_valid && d_data_dword && in_frame;
   assign end_here = d_valid && (d_eof || d_eoaf) && in_frame;
   assign cut_here = d_valid && (d_sof || d_soaf) && in_ssp;
+  assign break_here = prim_break && in_frame;
+  assign frame_receiving = in_ssp || (d_valid && d_sof);
   assign crc_match = crc == CRC_RESIDUE;
   assign ssp_good = crc_match && d_eof && !frame_bad && !too_long && (dword_count != 9'd0);
   assign address_good = crc_match && d_eoaf && !frame_bad && (dword_count == ADDRESS_DWORDS);
@@ -204,7 +213,7 @@ module ssp_rx_framer
   // is passed on once the dword after it is seen, and the last one only when
   // EOF is next in the buffer, so rx_end always follows it by one cycle.
   assign next_known = read_valid && (raw_data_dword || raw_end);
-  assign emit = in_frame && (data_here ? (hold_valid && next_known) : (pending_valid && next_known));
+  assign emit = in_frame && !break_here && (data_here ? (hold_valid && next_known) : (pending_valid && next_known));
   assign emit_data = data_here ? hold_data : pending_data;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -227,7 +236,7 @@ module ssp_rx_framer
     end else if (d_valid && (d_sof || d_soaf)) begin
       in_ssp <= d_sof;
       in_address <= d_soaf;
-      deliver <= d_sof && connected;
+      deliver <= d_sof && frame_accept;
       frame_bad <= 1'b0;
       too_long <= 1'b0;
       dword_count <= '0;
@@ -235,7 +244,7 @@ module ssp_rx_framer
       hold_valid <= 1'b0;
       pending_valid <= 1'b0;
       first_pending <= 1'b1;
-    end else if (end_here) begin
+    end else if (end_here || break_here) begin
       in_ssp <= 1'b0;
       in_address <= 1'b0;
       hold_valid <= 1'b0;
@@ -289,7 +298,9 @@ module ssp_rx_framer
   end
 
   // A frame cut by a new SOF or SOAF, after a lost EOF, is ended as bad, so
-  // its credit is returned and the initiator gets a NAK for it.
+  // its credit is returned and the initiator gets a NAK for it. A frame cut
+  // by BREAK also ends as bad towards the transport, which frees its tag,
+  // but stays out of frame_end, so it gets no answer.
   assign frame_end = (end_here || cut_here) && in_ssp && deliver && !lane_down;
   assign frame_good = ssp_good;
 
@@ -303,7 +314,7 @@ module ssp_rx_framer
     end else begin
       rx_valid <= emit && in_ssp && deliver && !lane_down;
       rx_first <= emit && first_pending && in_ssp && deliver && !lane_down;
-      rx_end <= frame_end;
+      rx_end <= frame_end || (break_here && in_ssp && deliver && !lane_down);
       rx_good <= ssp_good;
       crc_error <= (end_here || cut_here) && !lane_down && (in_ssp ? (deliver && !ssp_good) : !address_good);
     end
diff --git a/rtl/ssp_rx_front.sv b/rtl/ssp_rx_front.sv
index 2a3bff6..a1e3d99 100644
--- a/rtl/ssp_rx_front.sv
+++ b/rtl/ssp_rx_front.sv
@@ -29,10 +29,11 @@ module ssp_rx_front
   assign is_primitive = (in_ctrl == CTRL_PRIM) && (in_data[31:24] == K28_5) && (in_data[15:0] == PRIM_FILL);
   assign clock_fill = is_primitive && (in_data[23:16] >= P_ALIGN0) && (in_data[23:16] <= P_NOTIFY);
   assign frame_open = is_primitive && ((in_data[23:16] == P_SOF) || (in_data[23:16] == P_SOAF));
-  assign frame_close = is_primitive && ((in_data[23:16] == P_EOF) || (in_data[23:16] == P_EOAF));
+  assign frame_close = is_primitive && ((in_data[23:16] == P_EOF) || (in_data[23:16] == P_EOAF) || (in_data[23:16] == P_BREAK));
 
   // Keep every primitive but ALIGN and NOTIFY, and any other dword only
-  // inside a frame, so idle data never reaches the buffer.
+  // inside a frame, so idle data never reaches the buffer. BREAK ends a
+  // frame here as EOF does, because no EOF follows a frame that it cuts.
   always_ff @(posedge rx_clk or negedge rx_rst_n) begin
     if (!rx_rst_n) begin
       in_frame <= 1'b0;
diff --git a/rtl/ssp_tx_framer.sv b/rtl/ssp_tx_framer.sv
index 2512c9c..15ad2a1 100644
--- a/rtl/ssp_tx_framer.sv
+++ b/rtl/ssp_tx_framer.sv
@@ -15,6 +15,7 @@ module ssp_tx_framer
   input  logic        open_answer_accept,
   input  logic        rrdy_request,
   input  logic        close_request,
+  input  logic        break_request,
   input  logic        done_request,
   input  logic        address_request,
   input  logic        address_open,
@@ -29,6 +30,7 @@ module ssp_tx_framer
   output logic        take_open_answer,
   output logic        take_rrdy,
   output logic        take_close,
+  output logic        take_break,
   output logic        take_done,
   output logic        take_address,
   output logic        address_sent,
@@ -53,6 +55,7 @@ module ssp_tx_framer
   logic        address_kind_open;
   logic [2:0]  address_index;
   logic        body_started;
+  logic        discard;
   logic [10:0] align_count;
   logic [1:0]  align_left;
   logic [1:0]  align_code;
@@ -70,6 +73,7 @@ module ssp_tx_framer
   logic        frame_dword;
   logic        start_wanted;
   logic        send_content;
+  logic        frame_ready;
   logic        take_data;
   logic        fill;
   logic        send_check;
@@ -85,8 +89,9 @@ module ssp_tx_framer
   logic        send_primitive;
   logic [7:0]  primitive_code;
 
-  // choose this cycle's dword
-  assign slot_free = !lane_down && (align_left == 2'd0);
+  // choose this cycle's dword; BREAK goes first and cuts any frame
+  assign take_break = break_request && !lane_down && (align_left == 2'd0);
+  assign slot_free = !lane_down && (align_left == 2'd0) && !break_request;
   assign idle_slot = slot_free && (state == IDLE);
   assign frame_slot = slot_free && (state != IDLE);
   assign insert_ok = body_started && ((state == BODY) || (state == CRC_DWORD));
@@ -102,9 +107,10 @@ module ssp_tx_framer
   assign take_address = idle_slot && !ack_nak_request && !open_answer_request && !rrdy_request && !start_wanted && !close_request && !done_request && address_request;
 
   assign frame_dword = frame_slot && !inserting;
-  assign tx_ready = frame_dword && (state == BODY) && !address_mode;
-  assign take_data = tx_ready && tx_valid;
-  assign fill = tx_ready && !tx_valid;
+  assign frame_ready = frame_dword && (state == BODY) && !address_mode;
+  assign tx_ready = frame_ready || discard;
+  assign take_data = frame_ready && tx_valid;
+  assign fill = frame_ready && !tx_valid;
   assign send_content = take_data || (frame_dword && (state == BODY) && address_mode);
   assign send_check = frame_dword && (state == CRC_DWORD);
   assign send_end = frame_dword && (state == END_DWORD);
@@ -174,6 +180,9 @@ module ssp_tx_framer
       state <= IDLE;
       address_mode <= 1'b0;
       body_started <= 1'b0;
+    end else if (take_break) begin
+      state <= IDLE;
+      address_mode <= 1'b0;
     end else if (take_frame || take_address) begin
       state <= BODY;
       address_mode <= take_address;
@@ -198,6 +207,20 @@ module ssp_tx_framer
     end
   end
 
+  // A frame cut by BREAK in its body is drained from the transport and
+  // not sent, so the transport's frame ends as usual.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      discard <= 1'b0;
+    end else if (lane_down) begin
+      discard <= 1'b0;
+    end else if (take_break) begin
+      discard <= discard || ((state == BODY) && !address_mode);
+    end else if (tx_valid && tx_last) begin
+      discard <= 1'b0;
+    end
+  end
+
   // insert two ALIGNs after every 2,046 other dwords
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -230,6 +253,8 @@ module ssp_tx_framer
     primitive_code = P_ALIGN0 + {6'd0, align_code};
     if (send_align) begin
       primitive_code = P_ALIGN0 + {6'd0, align_code};
+    end else if (take_break) begin
+      primitive_code = P_BREAK;
     end else if (take_ack_nak) begin
       primitive_code = ack_nak_negative ? P_NAK : P_ACK;
     end else if (take_rrdy) begin
