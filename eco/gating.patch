--- a/tests/gating/req_gating_tb.sv
+++ b/tests/gating/req_gating_tb.sv
@@ -16,6 +16,7 @@
   bit in_reference;
   bit adaptation;
   bit bank;
+  bit status;
   int free_edges = 0;
   int gated_edges = 0;
   int free_seen = 0;
@@ -24,6 +25,8 @@
   int open_cycles = 0;
   int previous_quiet = 0;
   logic shift_before = 1'b0;
+  int clip_edges = 0;
+  logic [1:0] clip_before = 2'b00;
 
   function automatic bit has(input string text, input string part);
     return req_gating_tb.find(text, part) >= 0;
@@ -36,6 +39,7 @@
     in_reference = has(name, ".reference.");
     adaptation = has(name, ".u_adapt.") || has(name, ".u_status.") || has(name, "u_shadow_gate");
     bank = has(name, ".u_bank.gen_gate[");
+    status = has(name, ".u_status.");
     req_gating_tb.note_gate(in_reference);
   end
 
@@ -77,13 +81,36 @@
                              $sformatf("edge at the end of the cycle before, after %0d", previous_quiet));
       end
     end
+
+    // No wake opens the status gate for a clip. The take history must keep
+    // it open, so its clock has to pass the edge that takes clip_event.
+    if (status && clip_before !== 2'b00) begin
+      clip_edges++;
+      if (gated_delta == 0)
+        req_gating_tb.fail($sformatf("%s closed at an edge at which u_tail.clip_event is non-zero", name),
+                           $sformatf("clip_event %b in cycle %0d", clip_before, req_gating_tb.cycle - 1));
+    end
+
     previous_quiet = quiet;
     shift_before = SE;
+    if (!status || !req_gating_tb.armed)
+      clip_before = 2'b00;
+    else if (in_reference)
+      clip_before = req_gating_tb.reference.u_tail.clip_event;
+    else
+      clip_before = req_gating_tb.dut.u_tail.clip_event;
   end
 
   always @(req_gating_tb.report) begin
     if (!in_reference)
       $display("gate %s: open in %0d cycles, closed in %0d", name, open_cycles, closed_cycles);
+    if (!in_reference && status) begin
+      $display("gate %s: %0d edges with u_tail.clip_event non-zero, %0d clipped data beats in the vectors",
+               name, clip_edges, req_gating_tb.clip_beats);
+      if (req_gating_tb.clip_beats > 0 && clip_edges == 0)
+        req_gating_tb.fail($sformatf("%s saw no edge with u_tail.clip_event non-zero", name),
+                           $sformatf("%0d clipped data beats in the vectors", req_gating_tb.clip_beats));
+    end
   end
 
 endmodule
@@ -314,6 +341,7 @@
   int reference_memories = 0;
   int fail_count = 0;
   int data_beats = 0;
+  int clip_beats = 0;
   int status_beats = 0;
   int takes = 0;
 
@@ -498,6 +526,9 @@
 
     if (cycle < check_from)
       return;
+    // clipped samples of a data beat, in bits 2:1 of the status field
+    if (due && !entry[68] && entry[70:69] != 2'b00)
+      clip_beats++;
     if (in_ready !== expected_ready)
       fail("in_ready differs from the model", $sformatf("%b, the model %b", in_ready, expected_ready));
     if (out_valid !== due)
@@ -610,6 +641,8 @@
     `STROBE(u_tail.u_gate.open, u_tail.multiply_valid)
     `STROBE(u_tail.u_gate.open, u_tail.partial_valid)
     `STROBE(u_tail.u_gate.open, u_tail.total_valid)
+    `STROBE(u_tail.u_gate.open, u_tail.clip_beat)
+    `STROBE(u_tail.u_gate.open, u_tail.clip_event)
 
     `STROBE(u_status.u_gate.open, u_status.event_update)
     `STROBE(u_status.u_gate.open, u_status.event_skipped)
@@ -618,6 +651,7 @@
     `STROBE(u_status.u_gate.open, u_status.event_underrun)
     `STROBE(u_status.u_gate.open, u_status.event_request)
     `STROBE(u_status.u_gate.open, u_status.take_pulse)
+    `STROBE(u_status.u_gate.open, u_status.clip_event)
     `STROBE(u_status.u_gate.open, u_status.take_history)
     `STROBE(u_status.u_gate.open, u_status.pending_flags[3:0])
     `STROBE(u_status.u_gate.open, u_status.sending)
