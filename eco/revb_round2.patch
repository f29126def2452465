Revision B, round 2: an APB reset abandons a context access (Siljan-TXS interface, section
Reset). This is the RTL difference between revision B's first round and rtl/, written by git
diff between the two trees of rtl/. The build applies it in reverse, ahead of revision B's
first patch, to rebuild the frozen RTL of the routed base.

diff --git a/rtl/siljan_txs.sv b/rtl/siljan_txs.sv
index ea987a6..43ac0f3 100644
--- a/rtl/siljan_txs.sv
+++ b/rtl/siljan_txs.sv
@@ -109,6 +109,7 @@ module siljan_txs
   logic [15:0] credit [LINKS];
   logic [LINKS-1:0] enabled;
   logic [15:0] enq_drops;
+  logic context_take;
   logic [LANES-1:0] context_request;
   logic [7:0] context_address;
   logic context_write;
@@ -179,6 +180,7 @@ module siljan_txs
     .credit_write_link (credit_write_link),
     .credit_write_value (credit_write_value),
     .credit_write_disable (credit_write_disable),
+    .context_take (context_take),
     .context_request (context_request),
     .context_address (context_address),
     .context_write (context_write),
@@ -373,6 +375,7 @@ module siljan_txs
       .event_take (event_take[lane]),
       .alarm_pending_valid (alarm_pending_valid[lane]),
       .alarm_pending_context (alarm_pending_context[lane]),
+      .context_take (context_take),
       .context_request (context_request[lane]),
       .context_address (context_address),
       .context_write (context_write),
diff --git a/rtl/txs_regs.sv b/rtl/txs_regs.sv
index e04fa3a..5c58a5e 100644
--- a/rtl/txs_regs.sv
+++ b/rtl/txs_regs.sv
@@ -1,7 +1,11 @@
 // Core side of the APB bridge and the register file. A synchronized request is
 // decoded and answered with the acknowledge held until the request falls;
 // context accesses become a read-modify-write in the token lane of CTX_PORT
-// and wait for the memory clear to end.
+// and wait for the memory clear to end. The core reads the APB side's request
+// bank only in the cycle that it takes a request: a context access's
+// direction, field and write data are captured then, in the token lanes. A
+// context access whose request falls before its lane starts it is dropped;
+// one that its lane has started completes there and is not answered.
 module txs_regs
   import txs_pkg::*;
 #(
@@ -34,6 +38,7 @@ module txs_regs
   output logic [1:0] credit_write_link,
   output logic [15:0] credit_write_value,
   output logic credit_write_disable,
+  output logic context_take,
   output logic [LANES-1:0] context_request,
   output logic [7:0] context_address,
   output logic context_write,
@@ -176,10 +181,14 @@ module txs_regs
     end
   end
 
-  // Context access to the token lane of CTX_PORT
+  // Context access to the token lane of CTX_PORT. The lanes capture the
+  // access from the bank when the core takes it, and the lane of CTX_PORT
+  // starts it only while the request is still seen.
+  assign context_take = begin_access & !plain;
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
-      context_request[lane] = (state == STATE_CONTEXT) & clear_done & (context_port[1:0] == 2'(lane));
+      context_request[lane] = (state == STATE_CONTEXT) & requested & clear_done & (context_port[1:0] == 2'(lane));
     end
   end
 
@@ -192,7 +201,7 @@ module txs_regs
   logic answer_context;
 
   assign answer_plain = (state == STATE_IDLE) & plain;
-  assign answer_context = (state == STATE_WAIT) & context_done;
+  assign answer_context = (state == STATE_WAIT) & context_done & requested;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -209,12 +218,17 @@ module txs_regs
           end
         end
         STATE_CONTEXT: begin
-          if (context_start) begin
+          if (!requested) begin
+            state <= STATE_IDLE;
+          end else if (context_start) begin
             state <= STATE_WAIT;
           end
         end
         STATE_WAIT: begin
-          if (context_done) begin
+          if (context_done & !requested) begin
+            state <= STATE_IDLE;
+            acknowledge <= 1'b0;
+          end else if (context_done) begin
             state <= STATE_ANSWER;
             acknowledge <= 1'b1;
           end
diff --git a/rtl/txs_token_lane.sv b/rtl/txs_token_lane.sv
index fb0ff35..2cdfbb9 100644
--- a/rtl/txs_token_lane.sv
+++ b/rtl/txs_token_lane.sv
@@ -31,6 +31,7 @@ module txs_token_lane
   output logic event_take,
   input  logic [EVENT_DEPTH:0] alarm_pending_valid,
   input  logic [7:0] alarm_pending_context [EVENT_DEPTH+1],
+  input  logic context_take,
   input  logic context_request,
   input  logic [7:0] context_address,
   input  logic context_write,
@@ -105,13 +106,14 @@ module txs_token_lane
   assign hold = d_valid & (d_kind != KIND_GRANT);
 
   // A waiting op that lost its slot to a pick claims the next one, so that no
-  // event or context access waits for ever behind an uneven pick pattern.
+  // event or context access waits for ever behind an uneven pick pattern. The
+  // claim lapses once nothing waits, as after a dropped context access.
   always_ff @(posedge clk) begin
     if (rst) begin
       missed <= 1'b0;
-    end else if (context_go | event_go) begin
+    end else if (context_go | event_go | !(event_valid | context_request)) begin
       missed <= 1'b0;
-    end else if (run_next & (phase_next == 3'd4) & (event_valid | context_request)) begin
+    end else if (run_next & (phase_next == 3'd4)) begin
       missed <= 1'b1;
     end
   end
@@ -355,13 +357,14 @@ module txs_token_lane
     end
   end
 
-  // Context access parameters, held from the start to the end of the access
+  // Context access parameters, captured when the core takes the access and
+  // held to its end
   always_ff @(posedge clk) begin
     if (rst) begin
       access_write <= 1'b0;
       access_field <= FIELD_TOKENS;
       access_data <= '0;
-    end else if (context_go) begin
+    end else if (context_take) begin
       access_write <= context_write;
       access_field <= context_field;
       access_data <= context_write_data;
