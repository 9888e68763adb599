--- a/tb/dirc_pid_tb.sv
+++ b/tb/dirc_pid_tb.sv
@@ -35,6 +35,11 @@
   localparam int OP_PRINT = 17;
   localparam int OP_WAIT_CYCLES = 18;
   localparam int OP_TEST_MODE = 19;
+  localparam int OP_LOOP = 20;
+  localparam int OP_HOLD = 21;
+  localparam int OP_WRITE_BACK = 22;
+  localparam int OP_TALLY = 23;
+  localparam int OP_WRITE_RANGE = 24;
 
   localparam logic [15:0] ADDR_TABLE_READ = 16'h0021;
   localparam logic [15:0] ADDR_PORT_STATUS = 16'hFFFF;
@@ -145,6 +150,12 @@
   logic [31:0] rdata_q = '0;
   bit pulse_done = 1'b1;
 
+  // Counter write-back: values written back and values read but not yet written
+  localparam int COUNTER_ADDRS = 16;
+  longint tally [0:COUNTER_ADDRS-1];
+  int tally_writes [0:COUNTER_ADDRS-1];
+  logic [31:0] held [0:COUNTER_ADDRS-1];
+
   bit finished = 1'b0;
 
   task automatic finish_run();
@@ -574,6 +585,68 @@
       check_read(ADDR_PORT_STATUS, 32'h0, 32'hFFFFFFFF, 0, 1'b0);
   endtask
 
+  // Counter write-back
+  task automatic hold_counter(input logic [15:0] addr);
+    reg_read(addr, 1'b0, held[addr]);
+  endtask
+
+  task automatic write_back(input logic [15:0] addr, input bit aligned);
+    reg_write(addr, held[addr], aligned);
+    tally[addr] += longint'(held[addr]);
+    tally_writes[addr]++;
+  endtask
+
+  // Read and write back every counter of the mask in turn, for the given rounds or,
+  // with none given, until the background stream ends
+  task automatic counter_loop(input logic [31:0] mask, input int rounds);
+    int done;
+    done = 0;
+    while (rounds > 0 ? done < rounds : (done == 0 || background_busy)) begin
+      for (int addr = 0; addr < COUNTER_ADDRS; addr++)
+        if (mask[addr]) begin
+          hold_counter(16'(addr));
+          write_back(16'(addr), 1'b0);
+        end
+      done++;
+    end
+    $display("%0.1f ns: %0d rounds of counter write-back over mask %04h", $realtime, done, mask);
+  endtask
+
+  // The values written back and the final read must add up to every event counted
+  task automatic check_tally(input logic [15:0] addr, input logic [31:0] expected);
+    logic [31:0] rdata;
+    longint total;
+    reg_read(addr, 1'b0, rdata);
+    total = tally[addr] + longint'(rdata);
+    $display("%0.1f ns: counter %04h: %0d written back in %0d writes, %0d left, %0d of %0d events",
+             $realtime, addr, tally[addr], tally_writes[addr], rdata, total, expected);
+    if (total != longint'(expected))
+      error($sformatf("counter %04h holds %0d events after write-back, expected %0d", addr, total,
+                      expected));
+    tally[addr] = 0;
+    tally_writes[addr] = 0;
+  endtask
+
+  // A write in traffic, then a read that must lie between low and base plus the
+  // events that can have arrived since the write began
+  task automatic write_range(input logic [15:0] addr, input logic [31:0] wdata,
+                             input logic [31:0] low, input logic [31:0] base, input int rate);
+    logic [31:0] rdata;
+    longint high;
+    int first;
+    first = core_cycle;
+    reg_write(addr, wdata, 1'b0);
+    reg_read(addr, 1'b0, rdata);
+    high = longint'(base) + longint'(rate) * longint'(core_cycle - first);
+    if (high > 65535)
+      high = 65535;
+    $display("%0.1f ns: counter %04h reads %0d after a write of %08h, expected %0d to %0d",
+             $realtime, addr, rdata, wdata, low, high);
+    if (rdata < low || longint'(rdata) > high)
+      error($sformatf("counter %04h reads %0d after a write of %08h, expected %0d to %0d", addr,
+                      rdata, wdata, low, high));
+  endtask
+
   // Bus streams
   task automatic drive_idle();
     hit_valid = 1'b0;
@@ -676,10 +749,10 @@
   // Load the case and run its steps
   task automatic load_case();
     logic [127:0] entry;
-    $readmemh($sformatf("tests/cases/%s/prog.hex", test), prog);
-    $readmemh($sformatf("tests/cases/%s/bus.hex", test), bus);
-    $readmemh($sformatf("tests/cases/%s/trk.hex", test), tracks);
-    $readmemh($sformatf("tests/cases/%s/pid.hex", test), expect_mem);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s/prog.hex", test), prog);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s/bus.hex", test), bus);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s/trk.hex", test), tracks);
+    $readmemh($sformatf("build/eco/src/tests/cases/%s/pid.hex", test), expect_mem);
     for (int i = 0; i < PID_SIZE; i++) begin
       entry = expect_mem[i];
       if (entry[127:120] == 8'd1) begin
@@ -700,6 +773,11 @@
       seg_started[s] = 1'b0;
     for (int h = 0; h < 4; h++)
       pid_sum[h] = 0;
+    for (int c = 0; c < COUNTER_ADDRS; c++) begin
+      tally[c] = 0;
+      tally_writes[c] = 0;
+      held[c] = '0;
+    end
     $display("%s: %0d exact and %0d forced PID words expected", test, exact_count, loose_count);
   endtask
 
@@ -793,6 +871,16 @@
           repeat (int'(a[0])) @(negedge core_clk);
         OP_TEST_MODE:
           test_mode = a[0][0];
+        OP_LOOP:
+          counter_loop(a[0], int'(a[1]));
+        OP_HOLD:
+          hold_counter(a[0][15:0]);
+        OP_WRITE_BACK:
+          write_back(a[0][15:0], a[1][0]);
+        OP_TALLY:
+          check_tally(a[0][15:0], a[1]);
+        OP_WRITE_RANGE:
+          write_range(a[0][15:0], a[1], a[2], a[3], int'(a[4]));
         default: begin
           error($sformatf("bad step %0d: %08h", pc, op));
           finish_run();
