--- a/rtl/dirc_config.sv
+++ b/rtl/dirc_config.sv
@@ -87,6 +87,7 @@
   logic                        scale_clk;
   logic [COUNTERS-1:0][15:0]   count;
   logic [COUNTERS-1:0][2:0]    increment;
+  logic [15:0]                 written;
 
   // synchronize request and cfg reset
 
@@ -354,17 +355,69 @@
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
+    logic [17:0] addend;
+    logic [17:0] events;
+    logic [17:0] negated;
+    logic [17:0] partial;
+    logic [17:0] carries;
+    logic [17:0] difference;
+    logic [16:0] remainder;
+    logic        below;
     logic [15:0] value;
 
     assign count[c] = value;
 
     assign clear = write && counter_select[c];
-    assign sum = {1'b0, value} + {14'b0, increment[c]};
+
+    // count the events of a cycle without a write
+    dirc_fast_add #(
+      .WIDTH (17)
+    ) u_sum (
+      .a        ({1'b0, value}),
+      .b        ({14'b0, increment[c]}),
+      .carry_in (1'b0),
+      .sum      (sum)
+    );
+
+    // The written value comes late, from registers at the far edge of the
+    // core. The count, the events and the negated written value therefore
+    // meet in one carry-save stage ahead of a single prefix adder, which
+    // gives value + events - written.
+    assign addend = {2'b0, value};
+    assign events = {15'b0, increment[c]};
+    assign negated = {2'b11, ~written};
+    assign partial = addend ^ events ^ negated;
+    assign carries = {(addend[16:0] & events[16:0]) | (addend[16:0] & negated[16:0]) | (events[16:0] & negated[16:0]), 1'b0};
+
+    dirc_fast_add #(
+      .WIDTH (18)
+    ) u_difference (
+      .a        (partial),
+      .b        (carries),
+      .carry_in (1'b1),
+      .sum      (difference)
+    );
+
+    // compare the value with the written one
+    dirc_fast_add #(
+      .WIDTH (17)
+    ) u_compare (
+      .a        ({1'b0, value}),
+      .b        ({1'b1, ~written}),
+      .carry_in (1'b1),
+      .sum      (remainder)
+    );
+    assign below = remainder[16];
 
     dirc_clock_gate u_counter_gate (
       .clk         (clk),
@@ -374,8 +427,12 @@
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
--- /dev/null
+++ b/rtl/dirc_fast_add.sv
@@ -0,0 +1,45 @@
+// Parallel-prefix adder
+
+module dirc_fast_add #(
+  parameter int WIDTH = 18
+) (
+  input  logic [WIDTH-1:0] a,
+  input  logic [WIDTH-1:0] b,
+  input  logic             carry_in,
+  output logic [WIDTH-1:0] sum
+);
+
+  localparam int LEVELS = $clog2(WIDTH);
+
+  // Each level's generate and propagate terms are kept, because the area
+  // mapping of synthesis otherwise folds the prefix tree into a ripple chain
+  // of about two gates a bit.
+  (* keep *) logic [LEVELS:0][WIDTH-1:0] generate_term;
+  (* keep *) logic [LEVELS:0][WIDTH-1:0] propagate_term;
+  logic [WIDTH-1:0] half_sum;
+  logic [WIDTH:0]   carry;
+
+  // form bit terms, the carry in joining bit 0
+  assign half_sum = a ^ b;
+  assign generate_term[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
+  assign propagate_term[0] = {half_sum[WIDTH-1:1], 1'b0};
+
+  // combine spans of 1, 2, 4 and more bits
+  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
+    localparam int SPAN = 1 << (level - 1);
+    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
+      if (i >= SPAN) begin : g_combine
+        assign generate_term[level][i] = generate_term[level-1][i] | (propagate_term[level-1][i] & generate_term[level-1][i-SPAN]);
+        assign propagate_term[level][i] = propagate_term[level-1][i] & propagate_term[level-1][i-SPAN];
+      end else begin : g_pass
+        assign generate_term[level][i] = generate_term[level-1][i];
+        assign propagate_term[level][i] = propagate_term[level-1][i];
+      end
+    end
+  end
+
+  // add the carries
+  assign carry = {generate_term[LEVELS], carry_in};
+  assign sum = half_sum ^ carry[WIDTH-1:0];
+
+endmodule
