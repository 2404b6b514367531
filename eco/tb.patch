--- a/tb/req_engine_tb.sv
+++ b/tb/req_engine_tb.sv
@@ -132,11 +132,14 @@
 
   task automatic load_vectors();
     string folder;
+    string root;
     logic [23:0] cycle_field;
     logic [7:0] code;
     logic [31:0] value;
 
-    folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", root))
+      root = "tests/cases";
+    folder = {root, "/", test_name, "/"};
     events[0] = '1;
     $readmemh({folder, "stimulus.hex"}, stimulus);
     $readmemh({folder, "ready.hex"}, ready_changes);
