diff -ru a/rtl/config_parser.v b/rtl/config_parser.v
--- a/rtl/config_parser.v
+++ b/rtl/config_parser.v
@@ -46,10 +46,13 @@
   wire set_beat = config_valid & (config_type == TYPE_INITIAL);
 
   // CONTROL PACKET
+  // From release 1.1 a K above HYPS is taken as HYPS, so that settings written for a larger block keep every
+  // hypothesis. K = 0 still drops the packet.
   wire [8:0] length_field = config_payload[8:0];
   wire [4:0] keep_field = config_payload[20:16];
   wire       length_ok = (length_field >= 9'd2) & (length_field <= 9'd256);
-  wire       keep_ok = (keep_field >= 5'd1) & (keep_field <= KEEP_MAX);
+  wire       keep_ok = keep_field != 5'd0;
+  wire [4:0] keep_clamped = (keep_field > KEEP_MAX) ? KEEP_MAX : keep_field;
 
   always @(posedge clk) begin
     if (reset) begin
@@ -57,7 +60,7 @@
       keep_count <= 5'd4;
     end else if (control_commit & length_ok & keep_ok) begin
       window_length <= length_field;
-      keep_count <= keep_field;
+      keep_count <= keep_clamped;
     end
   end
 
diff -ru a/model/kernite_pca_model.py b/model/kernite_pca_model.py
--- a/model/kernite_pca_model.py
+++ b/model/kernite_pca_model.py
@@ -276,11 +276,11 @@
         if packet_type == TYPE_CONTROL:
             length = payload[0] & 0x1FF
             kept = (payload[0] >> 16) & 0x1F
-            if not 2 <= length <= 256 or not 1 <= kept <= HYPS:
+            if not 2 <= length <= 256 or kept == 0:
                 self._drop("control out of range")
                 return
             self.window_length = length
-            self.kept = kept
+            self.kept = min(kept, HYPS)
             self.counts["config"] += 1
         elif packet_type == TYPE_TABLE:
             self.table[cell][packet["candidate"]] = (payload[0] & MASK24, (payload[0] >> 24) & MASK24)
diff -ru a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -621,6 +621,23 @@
     run.data(2)
     run.symbols(3)
     run.drain()
+
+    # K of 0 with a new length, dropped
+    run.control(2, 3)
+    run.symbols(2)
+    run.control(4, 0)
+    run.symbols(4)
+
+    # K above HYPS, taken as HYPS with its length
+    run.control(3, HYPS + 1)
+    run.symbols(3)
+    run.control(3, 2)
+    run.symbols(3)
+    run.control(5, 16)
+    run.symbols(5)
+    run.control(2, 31)
+    run.symbols(4)
+    run.drain()
     return run
 
 
@@ -681,6 +698,16 @@
             run.table(candidate % 4, candidate, *run.grid_entry())
     run.symbols(4)
     run.drain()
+
+    # K above HYPS inside windows
+    run.to_symbol(1)
+    run.control(6, 31)
+    run.symbols(7)
+    run.symbol(order=(1, 2))
+    run.control(3, HYPS + 1)
+    run.symbol(order=(0, 3))
+    run.symbols(8)
+    run.drain()
     return run
 
 
diff -ru a/tb/kernite_pca_tb.sv b/tb/kernite_pca_tb.sv
--- a/tb/kernite_pca_tb.sv
+++ b/tb/kernite_pca_tb.sv
@@ -293,8 +293,8 @@
     stim_mem[0] = '1;
     expect_mem[0] = '1;
     if (test_name != "") begin
-      $readmemh({"tests/cases/", test_name, "_stim.hex"}, stim_mem);
-      $readmemh({"tests/cases/", test_name, "_expect.hex"}, expect_mem);
+      $readmemh({"build/eco/tests/cases/", test_name, "_stim.hex"}, stim_mem);
+      $readmemh({"build/eco/tests/cases/", test_name, "_expect.hex"}, expect_mem);
     end
     if (test_name == "" || stim_mem[0][79:72] != OP_HEADER)
       abort($sformatf("no stimulus for test '%s' (give +test=NAME)", test_name));
