Stand-in RTL change for the development of the ECO layout stage: a bounded
close count with two state flops in the connection manager, and a reader
preference with one flop in the bank arbiter. It is not the release 1.1 RTL.

--- a/rtl/ssp_connection.sv
+++ b/rtl/ssp_connection.sv
@@ -74,6 +74,9 @@
   logic        close_sent;
   logic        close_received;
   logic        closing_done;
+  logic [11:0] close_count;
+  logic        close_wait;
+  logic        close_expired;
   logic [11:0] idle_count;
   logic        idle;
   logic [2:0]  tx_credit;
@@ -218,7 +221,7 @@
       if (take_close) begin
         close_request <= 1'b0;
         close_sent <= 1'b1;
-      end else if (done_sent && done_received && !close_sent) begin
+      end else if (done_sent && (done_received || close_expired) && !close_sent) begin
         close_request <= 1'b1;
       end
       if (prim_close) begin
@@ -227,9 +230,39 @@
     end
   end
 
+  // bound the wait for the initiator's DONE
+  // The count restarts on every frame end and stops at its top value. The
+  // bound has a floor of 16 cycles, so a bound of 0 still lets the receive
+  // path drain before CLOSE.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      close_count <= '0;
+      close_wait <= 1'b0;
+      close_expired <= 1'b0;
+    end else if (lane_down || closing_done || (state != OPEN)) begin
+      close_count <= '0;
+      close_wait <= 1'b0;
+      close_expired <= 1'b0;
+    end else begin
+      if (take_done) begin
+        close_wait <= 1'b1;
+      end else if (prim_done) begin
+        close_wait <= 1'b0;
+      end
+      if (!close_wait || rx_end) begin
+        close_count <= '0;
+      end else if (close_count != 12'hFFF) begin
+        close_count <= close_count + 12'd1;
+      end
+      if (close_wait && (close_count >= cfg_ack_timeout[11:0]) && (close_count >= 12'd16)) begin
+        close_expired <= 1'b1;
+      end
+    end
+  end
+
   // Grant a credit only when rx_credit_ok has been high for two cycles with
   // no rx_end and no grant in them, so the transport has seen every change.
-  assign grant_allowed = (state == OPEN) && !done_received && !close_sent && !closing_done
+  assign grant_allowed = (state == OPEN) && !done_received && !close_sent && !closing_done && !close_expired
                          && rx_credit_ok && credit_ok_last && !rx_end && !rx_end_last
                          && !rx_credit_granted && !granted_last && !rrdy_request
                          && (credits_outstanding < 2'(CREDIT_MAX));
--- a/rtl/ssp_bank_arbiter.sv
+++ b/rtl/ssp_bank_arbiter.sv
@@ -1,7 +1,8 @@
 // Bank round-robin arbiter
 
 module ssp_bank_arbiter #(
-  parameter int REQUESTERS = 5
+  parameter int REQUESTERS = 5,
+  parameter int READER = 3
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
@@ -12,11 +13,24 @@
   logic [REQUESTERS-1:0] last_grant;
   logic [REQUESTERS-1:0] after_last;
   logic [REQUESTERS-1:0] masked;
+  logic [REQUESTERS-1:0] rotated;
+  logic                  reader_refused;
 
   // requesters after the last grant go first
   assign after_last = ~((last_grant << 1) - REQUESTERS'(1));
   assign masked = request & after_last;
-  assign grant = (masked != '0) ? (masked & (~masked + REQUESTERS'(1))) : (request & (~request + REQUESTERS'(1)));
+  assign rotated = (masked != '0) ? (masked & (~masked + REQUESTERS'(1))) : (request & (~request + REQUESTERS'(1)));
+
+  // a reader refused in the last cycle goes ahead of the pointer once
+  assign grant = (reader_refused && request[READER]) ? (REQUESTERS'(1) << READER) : rotated;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reader_refused <= 1'b0;
+    end else begin
+      reader_refused <= request[READER] && !grant[READER];
+    end
+  end
 
   // Move the pointer only when two or more requesters meet. Moving it on a
   // lone request let a lane writer that was refused once win every later
