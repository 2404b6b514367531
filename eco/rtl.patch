--- a/rtl/req_engine.v
+++ b/rtl/req_engine.v
@@ -115,6 +115,7 @@
   wire        event_skipped;
   wire        event_discarded;
   wire        take_pulse;
+  wire [1:0]  clip_event;
   wire        status_valid;
   wire [15:0] status_data;
 
@@ -315,7 +316,8 @@
     .status_data      (status_data),
     .out_valid        (out_valid),
     .out_status       (out_status),
-    .out_data         (out_data)
+    .out_data         (out_data),
+    .clip_event       (clip_event)
   );
 
   // error port flops
@@ -384,6 +386,7 @@
     .set_number     (set_number),
     .freeze         (cfg_freeze),
     .take_pulse     (take_pulse),
+    .clip_event     (clip_event),
     .status_valid   (status_valid),
     .status_data    (status_data)
   );
--- a/rtl/req_status.v
+++ b/rtl/req_status.v
@@ -19,6 +19,7 @@
   input  wire        set_number,
   input  wire        freeze,
   input  wire        take_pulse,
+  input  wire [1:0]  clip_event,
 
   output reg         status_valid,
   output reg  [15:0] status_data
@@ -31,12 +32,13 @@
   localparam RESERVE_LAST  = 134;
 
   reg [RESERVE_LAST:0] take_history;
-  reg [5:0]            pending_flags;
+  reg [6:0]            pending_flags;
   reg [7:0]            count_update;
   reg [7:0]            count_skipped;
   reg [7:0]            count_discarded;
   reg [7:0]            count_protocol;
   reg [7:0]            count_underrun;
+  reg [6:0]            count_clip;
   reg                  sending;
   reg [1:0]            beat;
   reg                  freeze_held;
@@ -58,9 +60,9 @@
   );
 
   // packet start
-  wire [5:0] incoming  = {event_discarded, event_skipped, event_request,
+  wire [6:0] incoming  = {|clip_event, event_discarded, event_skipped, event_request,
                           event_underrun, event_protocol, event_update};
-  wire [5:0] flags_due = pending_flags | incoming;
+  wire [6:0] flags_due = pending_flags | incoming;
   wire       raising   = |flags_due[3:0];
   wire       reserved  = |take_history[RESERVE_LAST:RESERVE_FIRST];
   wire       start     = ~sending & raising & ~reserved;
@@ -75,9 +77,9 @@
 
   always @(posedge unit_clk) begin
     if (rst) begin
-      pending_flags <= 6'd0;
+      pending_flags <= 7'd0;
     end else if (start) begin
-      pending_flags <= 6'd0;
+      pending_flags <= 7'd0;
     end else begin
       pending_flags <= flags_due;
     end
@@ -110,6 +112,23 @@
     end
   end
 
+  // Clip count. It is read with the other counters, one cycle after the
+  // decision, and then starts again from the clips of that same cycle.
+  wire [7:0] clip_sum = {1'b0, count_clip} + {7'd0, clip_event[0]} + {7'd0, clip_event[1]};
+  wire       count_read = sending & (beat == 2'd1);
+
+  always @(posedge unit_clk) begin
+    if (rst) begin
+      count_clip <= 7'd0;
+    end else if (count_read) begin
+      count_clip <= {5'd0, clip_event[0] & clip_event[1], clip_event[0] ^ clip_event[1]};
+    end else if (clip_sum[7]) begin
+      count_clip <= 7'd127;
+    end else begin
+      count_clip <= clip_sum[6:0];
+    end
+  end
+
   // beat sequence
   always @(posedge unit_clk) begin
     if (rst) begin
@@ -133,11 +152,11 @@
   // beats.
   always @(posedge unit_clk) begin
     if (start) begin
-      status_data <= {4'hA, 3'b000, set_number, 2'b00, flags_due};
+      status_data <= {4'hA, 3'b000, set_number, 1'b0, flags_due};
       freeze_held <= freeze;
     end else if (sending & (beat == 2'd1)) begin
       status_data <= {count_update, count_skipped};
-      words_waiting <= {count_discarded, count_protocol, count_underrun, 7'd0, freeze_held};
+      words_waiting <= {count_discarded, count_protocol, count_underrun, count_clip, freeze_held};
     end else if (sending) begin
       status_data <= words_waiting[31:16];
       words_waiting <= {words_waiting[15:0], 16'd0};
--- a/rtl/req_tail.v
+++ b/rtl/req_tail.v
@@ -50,7 +50,8 @@
 
   output reg                  out_valid,
   output reg                  out_status,
-  output reg  [15:0]          out_data
+  output reg  [15:0]          out_data,
+  output reg  [1:0]           clip_event
 );
 
   // Unit clock
@@ -376,6 +377,8 @@
   // lane sums
   wire [7:0] result_first;
   wire [7:0] result_second;
+  wire       clipped_first;
+  wire       clipped_second;
 
   req_tail_sum #(
     .TAIL_TAPS(TAIL_TAPS)
@@ -385,7 +388,8 @@
     .load_total  (partial_valid),
     .main_value  (y_multiply[15:0]),
     .products    (products_first),
-    .sample      (result_first)
+    .sample      (result_first),
+    .clipped     (clipped_first)
   );
 
   req_tail_sum #(
@@ -396,9 +400,25 @@
     .load_total  (partial_valid),
     .main_value  (y_multiply[31:16]),
     .products    (products_second),
-    .sample      (result_second)
+    .sample      (result_second),
+    .clipped     (clipped_second)
   );
 
+  // Clip flags of each lane. clip_beat belongs to the beat in out_data, and
+  // clip_event follows a cycle later, when the status unit takes it as an
+  // event of that beat's port cycle.
+  reg [1:0] clip_beat;
+
+  always @(posedge unit_clk) begin
+    if (rst) begin
+      clip_beat <= 2'b00;
+      clip_event <= 2'b00;
+    end else begin
+      clip_beat <= {clipped_second, clipped_first} & {2{total_valid}};
+      clip_event <= clip_beat;
+    end
+  end
+
   // output port
   always @(posedge clk) begin
     if (rst_early) begin
--- a/rtl/req_tail_sum.v
+++ b/rtl/req_tail_sum.v
@@ -7,7 +7,8 @@
   input  wire                    load_total,
   input  wire [15:0]             main_value,
   input  wire [20*TAIL_TAPS-1:0] products,
-  output wire [7:0]              sample
+  output wire [7:0]              sample,
+  output wire                    clipped
 );
 
   // The sum is held in Q11, so the main path moves up by eight bits and the
@@ -77,5 +78,6 @@
   // saturate to 8 bits
   assign overflow = (|rounded[SUM_WIDTH-12:7]) & ~(&rounded[SUM_WIDTH-12:7]);
   assign sample = overflow ? {rounded[SUM_WIDTH-12], {7{~rounded[SUM_WIDTH-12]}}} : rounded[7:0];
+  assign clipped = overflow;
 
 endmodule
