--- a/tb/req_engine_tb.sv
+++ b/tb/req_engine_tb.sv
@@ -15,6 +15,9 @@
   localparam int RING_SIZE = 8192;
   localparam logic [23:0] LAST_CYCLE = 24'hFFFFFF;
 
+  localparam int CLIP_DELAY = 3;
+  localparam int CLIP_LIMIT = 127;
+
   localparam int REPORT_LIMIT = 12;
   localparam int FAIL_LIMIT = 40;
 
@@ -26,6 +29,7 @@
   localparam logic [7:0] EVENT_WINDOW_MARK = 8'h06;
   localparam logic [7:0] EVENT_APPLY_MARK = 8'h07;
   localparam logic [7:0] EVENT_QUIET = 8'h08;
+  localparam logic [7:0] EVENT_SCAN = 8'h09;
   localparam logic [7:0] EVENT_END = 8'hFF;
 
   // ports
@@ -69,6 +73,7 @@
 
   // run settings
   string test_name;
+  string cases_folder;
   real period_ns;
   int end_cycle;
   int check_from;
@@ -103,6 +108,21 @@
   int window_last_error;
   int adapt_cycles;
 
+  // clip monitor: clips of the last output cycles, and those since the previous packet
+  int clip_recent [CLIP_DELAY];
+  int clip_window;
+  int clip_expected;
+  int clip_packet_beat;
+  bit clip_flag;
+  bit clip_in_reset;
+
+  // shift mode: nothing is checked from the cycle scan_en rises to the
+  // release of the reset that must follow it
+  bit shift_unchecked;
+  bit shift_reset_seen;
+  int clip_packets;
+  int clip_samples;
+
   int fail_count;
   int data_beats_seen;
   int status_beats_seen;
@@ -136,7 +156,7 @@
     logic [7:0] code;
     logic [31:0] value;
 
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {cases_folder, "/", test_name, "/"};
     events[0] = '1;
     $readmemh({folder, "stimulus.hex"}, stimulus);
     $readmemh({folder, "ready.hex"}, ready_changes);
@@ -186,6 +206,17 @@
     segment_cycles = -1;
     window_last_error = -1;
     adapt_cycles = -1;
+    for (int i = 0; i < CLIP_DELAY; i++)
+      clip_recent[i] = 0;
+    clip_window = 0;
+    clip_expected = 0;
+    clip_packet_beat = 0;
+    clip_flag = 1'b0;
+    clip_in_reset = 1'b0;
+    shift_unchecked = 1'b0;
+    shift_reset_seen = 1'b0;
+    clip_packets = 0;
+    clip_samples = 0;
     fail_count = 0;
     data_beats_seen = 0;
     status_beats_seen = 0;
@@ -195,6 +226,7 @@
   // inputs for one cycle, applied at the edge that ends the previous one
 
   logic next_rst_n;
+  logic next_scan_en;
   logic next_in_valid;
   logic [1:0] next_in_kind;
   logic [63:0] next_in_data;
@@ -215,6 +247,8 @@
       event_entry = events[event_index];
       if (event_entry[39:32] == EVENT_RESET)
         next_rst_n = event_entry[0];
+      if (event_entry[39:32] == EVENT_SCAN)
+        next_scan_en = event_entry[0];
       if (event_entry[39:32] == EVENT_ERROR_DROP && int'(event_entry[63:40]) == cycle)
         dropped = 1'b1;
       event_index++;
@@ -249,6 +283,7 @@
     cycle_count++;
     plan_inputs(cycle_count);
     rst_n <= next_rst_n;
+    scan_en <= next_scan_en;
     in_valid <= next_in_valid;
     in_kind <= next_in_kind;
     in_data <= next_in_data;
@@ -271,6 +306,7 @@
     int beat;
     int measured;
     bit data_beat;
+    int clips;
 
     current_cycle = cycle;
 
@@ -294,7 +330,25 @@
     word = entry[31:16];
     desired = entry[15:0];
 
-    if (cycle < check_from)
+    // In a netlist every flop shifts while scan_en is high, so the state is
+    // known again only once a reset has been released.
+    if (scan_en === 1'b1)
+      shift_unchecked = 1'b1;
+    if (shift_unchecked) begin
+      if (rst_n !== 1'b1)
+        shift_reset_seen = 1'b1;
+      else if (shift_reset_seen) begin
+        shift_unchecked = 1'b0;
+        shift_reset_seen = 1'b0;
+        for (int i = 0; i < CLIP_DELAY; i++)
+          clip_recent[i] = 0;
+        clip_window = 0;
+        clip_packet_beat = 0;
+        clip_in_reset = 1'b0;
+      end
+    end
+
+    if (cycle < check_from || shift_unchecked)
       return;
 
     // port against the model
@@ -312,6 +366,45 @@
                        out_data, word, segment, index, index + 1));
     end
 
+    // clip monitor
+    // A packet in the two cycles after rst_n falls still reports the clips
+    // before it, so the window is cleared when rst_n rises again.
+    if (rst_n !== 1'b1)
+      clip_in_reset = 1'b1;
+    else if (clip_in_reset) begin
+      for (int i = 0; i < CLIP_DELAY; i++)
+        clip_recent[i] = 0;
+      clip_window = 0;
+      clip_in_reset = 1'b0;
+    end
+    clips = (beat_due && !beat_status) ? int'(entry[70:69]) : 0;
+    clip_window += clip_recent[CLIP_DELAY - 1];
+    for (int i = CLIP_DELAY - 1; i > 0; i--)
+      clip_recent[i] = clip_recent[i - 1];
+    clip_recent[0] = clips;
+
+    if (out_valid === 1'b1 && out_status === 1'b1) begin
+      if (clip_packet_beat == 0) begin
+        clip_expected = clip_window;
+        clip_flag = out_data[6];
+        clip_window = 0;
+        if (out_data[6] !== (clip_expected != 0))
+          fail($sformatf("clip flag %b, expected %b (%0d clipped samples since the previous packet)",
+                         out_data[6], clip_expected != 0, clip_expected));
+      end
+      if (clip_packet_beat == 3) begin
+        if (int'(out_data[7:1]) != (clip_expected > CLIP_LIMIT ? CLIP_LIMIT : clip_expected))
+          fail($sformatf("clip count %0d, expected %0d clipped samples since the previous packet",
+                         out_data[7:1], clip_expected));
+        if (clip_flag !== (out_data[7:1] != 0))
+          fail($sformatf("clip flag %b with a clip count of %0d", clip_flag, out_data[7:1]));
+        clip_packets++;
+        clip_samples += clip_expected;
+      end
+      clip_packet_beat = (clip_packet_beat + 1) % 4;
+    end else
+      clip_packet_beat = 0;
+
     // takes
     if (in_valid === 1'b1 && in_ready === 1'b1) begin
       if (in_kind == 2'd1) begin
@@ -390,6 +483,7 @@
       $display("FIGURE adapt_cycles %0d", adapt_cycles);
     $display("case %s: %0d cycles, %0d data beats, %0d status beats, %0d new-data takes",
              test_name, end_cycle, data_beats_seen, status_beats_seen, take_count);
+    $display("clip monitor: %0d packets and %0d clipped samples checked", clip_packets, clip_samples);
     if (fail_count == 0)
       $display("BENCH PASS");
     else
@@ -406,6 +500,7 @@
     current_cycle = 0;
     cycle_count = 0;
     next_rst_n = 1'b0;
+    next_scan_en = 1'b0;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("BENCH FAIL no +test=NAME given");
@@ -414,17 +509,21 @@
     period_ns = 1.0;
     if ($value$plusargs("period_ns=%f", period_ns))
       ;
+    cases_folder = "tests/cases";
+    if ($value$plusargs("cases=%s", cases_folder))
+      ;
 
     clear_state();
     load_vectors();
     if (end_cycle <= 0 || check_from < 0 || error_offset < 1 || error_offset >= RING_SIZE / 2) begin
-      $display("BENCH FAIL no usable vectors in tests/cases/%s", test_name);
+      $display("BENCH FAIL no usable vectors in %s/%s", cases_folder, test_name);
       $finish;
     end
     $display("case %s: %0d cycles at %0.3f ns", test_name, end_cycle, period_ns);
 
     plan_inputs(0);
     rst_n = next_rst_n;
+    scan_en = next_scan_en;
     in_valid = next_in_valid;
     in_kind = next_in_kind;
     in_data = next_in_data;
