Revision B of Siljan-TXS: the link disable, the IDLE field of LINK_CREDIT[k] and ID 0x5458_0002
(Siljan-TXS interface, section Link credit). This is the RTL difference between the frozen RTL
of release 1.1 and revision B, written by git diff between the two trees of rtl/. The build
applies it in reverse to a copy of rtl/ to rebuild the frozen RTL of the routed base.

diff --git a/rtl/siljan_txs.sv b/rtl/siljan_txs.sv
index de509fa..ea987a6 100644
--- a/rtl/siljan_txs.sv
+++ b/rtl/siljan_txs.sv
@@ -105,6 +105,7 @@ module siljan_txs
   logic credit_write;
   logic [1:0] credit_write_link;
   logic [15:0] credit_write_value;
+  logic credit_write_disable;
   logic [15:0] credit [LINKS];
   logic [LINKS-1:0] enabled;
   logic [15:0] enq_drops;
@@ -165,6 +166,7 @@ module siljan_txs
     .epoch (epoch),
     .credit (credit),
     .enabled (enabled),
+    .gnt_valid (gnt_valid),
     .enq_drops (enq_drops),
     .evt_drops (evt_drops),
     .alarm_shift (alarm_shift),
@@ -176,6 +178,7 @@ module siljan_txs
     .credit_write (credit_write),
     .credit_write_link (credit_write_link),
     .credit_write_value (credit_write_value),
+    .credit_write_disable (credit_write_disable),
     .context_request (context_request),
     .context_address (context_address),
     .context_write (context_write),
@@ -274,6 +277,7 @@ module siljan_txs
     .credit_write (credit_write),
     .credit_write_link (credit_write_link),
     .credit_write_value (credit_write_value),
+    .credit_write_disable (credit_write_disable),
     .charge_valid (charge_valid),
     .charge_link (charge_link),
     .charge_frames (charge_frames),
diff --git a/rtl/txs_credit.sv b/rtl/txs_credit.sv
index 7e62511..5f1f142 100644
--- a/rtl/txs_credit.sv
+++ b/rtl/txs_credit.sv
@@ -1,6 +1,9 @@
 // Buffer-to-buffer credit of the four links and the link masks for the next
 // pick. Each mask is computed twice, as if this cycle's pick went to the link
-// and as if it did not, so the scheduler only selects one of the two.
+// and as if it did not, so the scheduler only selects one of the two. A write
+// of LINK_CREDIT loads the counter and enables the link, or disables it when
+// its disable bit is set; the masks take the enable's next state, so that a
+// disabling write lets no pick through in the cycle after it.
 module txs_credit
   import txs_pkg::*;
 (
@@ -10,6 +13,7 @@ module txs_credit
   input  logic credit_write,
   input  logic [1:0] credit_write_link,
   input  logic [15:0] credit_write_value,
+  input  logic credit_write_disable,
   input  logic charge_valid,
   input  logic [1:0] charge_link,
   input  logic [5:0] charge_frames,
@@ -37,6 +41,7 @@ module txs_credit
     logic [1:0] uncharged;
     logic [2:0] unbuffered;
     logic load;
+    logic enable_next;
     logic signed [17:0] counter_next;
     logic signed [17:0] available;
     logic [4:0] occupied;
@@ -53,6 +58,7 @@ module txs_credit
     assign unbuffered = 3'(on_link[0]) + 3'(on_link[1]) + 3'(on_link[2]);
 
     assign load = credit_write & (credit_write_link == 2'(link));
+    assign enable_next = load ? !credit_write_disable : enabled[link];
 
     always_comb begin
       counter_next = signed'({{2{credit[link][15]}}, credit[link]});
@@ -73,7 +79,7 @@ module txs_credit
         enabled[link] <= 1'b0;
       end else begin
         credit[link] <= counter_next[15:0];
-        enabled[link] <= enabled[link] | load;
+        enabled[link] <= enable_next;
       end
     end
 
@@ -82,8 +88,8 @@ module txs_credit
     assign available = counter_next - signed'({16'd0, uncharged});
     assign occupied = 5'(buffer_used[link]) + 5'(on_link[3]) + 5'(unbuffered);
 
-    assign link_ok_if_idle[link] = (enabled[link] | load) & (available > 18'sd0) & (occupied + 5'd1 <= 5'(OUT_DEPTH));
-    assign link_ok_if_picked[link] = (enabled[link] | load) & (available > 18'sd1) & (occupied + 5'd2 <= 5'(OUT_DEPTH));
+    assign link_ok_if_idle[link] = enable_next & (available > 18'sd0) & (occupied + 5'd1 <= 5'(OUT_DEPTH));
+    assign link_ok_if_picked[link] = enable_next & (available > 18'sd1) & (occupied + 5'd2 <= 5'(OUT_DEPTH));
   end
 
 endmodule
diff --git a/rtl/txs_pkg.sv b/rtl/txs_pkg.sv
index ca9b1d9..384d29e 100644
--- a/rtl/txs_pkg.sv
+++ b/rtl/txs_pkg.sv
@@ -106,7 +106,7 @@ package txs_pkg;
   localparam logic [11:0] ADDR_CTX_CEILING = 12'h08C;
   localparam logic [11:0] ADDR_CTX_FLAGS = 12'h090;
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5458_0002;
   localparam logic [3:0] ALARM_SHIFT_RESET = 4'd1;
   localparam logic [22:0] BUCKET_DEPTH_RESET = 23'h40_0000;
 
diff --git a/rtl/txs_regs.sv b/rtl/txs_regs.sv
index 90ffe12..e04fa3a 100644
--- a/rtl/txs_regs.sv
+++ b/rtl/txs_regs.sv
@@ -21,6 +21,7 @@ module txs_regs
   input  logic epoch,
   input  logic [15:0] credit [LINKS],
   input  logic [LINKS-1:0] enabled,
+  input  logic [LINKS-1:0] gnt_valid,
   input  logic [15:0] enq_drops,
   input  logic [15:0] evt_drops,
   output logic [3:0] alarm_shift,
@@ -32,6 +33,7 @@ module txs_regs
   output logic credit_write,
   output logic [1:0] credit_write_link,
   output logic [15:0] credit_write_value,
+  output logic credit_write_disable,
   output logic [LANES-1:0] context_request,
   output logic [7:0] context_address,
   output logic context_write,
@@ -143,6 +145,7 @@ module txs_regs
   assign credit_write = write_strobe & is_credit;
   assign credit_write_link = address[3:2];
   assign credit_write_value = request_data[15:0];
+  assign credit_write_disable = request_data[30];
 
   // Read values
   logic [31:0] read_value;
@@ -165,7 +168,11 @@ module txs_regs
       default: read_value = '0;
     endcase
     if (is_credit) begin
-      read_value = {enabled[address[3:2]], 15'd0, credit[address[3:2]]};
+      // [29] IDLE: disabled, with an empty output buffer. A pick of a disabled
+      // link is in its buffer within 5 cycles of its write, before any later
+      // access can read this register.
+      read_value = {enabled[address[3:2]], 1'b0, !enabled[address[3:2]] & !gnt_valid[address[3:2]], 13'd0,
+                    credit[address[3:2]]};
     end
   end
 
