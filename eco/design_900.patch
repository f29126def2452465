--- a/design.json
+++ b/design.json
@@ -23,7 +23,7 @@
   ],
   "inc": [],
   "clocks": [
-    {"port": "clk", "period_ns": 1.2195, "target_ns": 1.2195},
+    {"port": "clk", "period_ns": 1.1111, "target_ns": 1.1111},
     {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
   ],
   "reset": {"port": "rst_n", "active": "low", "sync": false},
