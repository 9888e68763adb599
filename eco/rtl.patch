--- a/rtl/dirc_config.sv
+++ b/rtl/dirc_config.sv
@@ -87,6 +87,7 @@
   logic                        scale_clk;
   logic [COUNTERS-1:0][15:0]   count;
   logic [COUNTERS-1:0][2:0]    increment;
+  logic [15:0]                 written;
 
   // synchronize request and cfg reset
 
@@ -354,17 +355,41 @@
   assign increment[2] = {2'b0, close_refused};
   assign increment[6:3] = drop_count;
 
-  // A write clears the counter and drops the event of the same cycle.
+  // A write subtracts its value [15:0] from the counter, floored at zero, and
+  // the events of the same cycle still count:
+  // max(value - written, 0) + events is the events alone when the value is
+  // below the written one, and value + events - written otherwise.
+  assign written = access_data[15:0];
+
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     logic        counter_clk;
     logic        clear;
     logic [16:0] sum;
+    logic        below;
+    logic [17:0] addend;
+    logic [17:0] events;
+    logic [17:0] negated;
+    logic [17:0] partial;
+    logic [17:0] carries;
+    logic [17:0] difference;
     logic [15:0] value;
 
     assign count[c] = value;
 
     assign clear = write && counter_select[c];
     assign sum = {1'b0, value} + {14'b0, increment[c]};
+    assign below = value < written;
+
+    // The written value comes late, from registers at the far edge of the
+    // core, so the count, the events and the negated written value meet in
+    // one carry-save stage ahead of a single adder, not in two adders in a
+    // row.
+    assign addend = {2'b0, value};
+    assign events = {15'b0, increment[c]};
+    assign negated = {2'b11, ~written};
+    assign partial = addend ^ events ^ negated;
+    assign carries = {(addend[16:0] & events[16:0]) | (addend[16:0] & negated[16:0]) | (events[16:0] & negated[16:0]), 1'b1};
+    assign difference = partial + carries;
 
     dirc_clock_gate u_counter_gate (
       .clk         (clk),
@@ -374,8 +399,12 @@
     );
 
     always_ff @(posedge counter_clk) begin
-      if (!sync_rst_n || clear) begin
+      if (!sync_rst_n) begin
         value <= '0;
+      end else if (clear && below) begin
+        value <= {13'b0, increment[c]};
+      end else if (clear) begin
+        value <= difference[16] ? 16'hFFFF : difference[15:0];
       end else begin
         value <= sum[16] ? 16'hFFFF : sum[15:0];
       end
