Stepping B, change 1: the running phase is cleared at each position's first
repeat, so that each average is referred to its own first A-scan.

phase_turnaround: phase_clear becomes phase_ref OR first_repeat, both from
the phase-add stage (g_log_context[ADD_STAGE].phase_ref and
g_context[ADD_STAGE].first_repeat). Both are ungated flops qualified by their
stage valid, so the clear stays a pulse of one cycle and opens the phase
register's gate only for its own A-scan.

Gate level: one OR2, which is a NAND2 of the two flops' inverted outputs (or
a NOR2 and an INV). Its output takes over the loads of phase_clear: the clear
term of the 16 running-phase bits and the enable of the LOG_STAGE clock gate.
The phase_ref flop keeps its load in the next stage, because the log records
the plain context bit. One to two spare gates, and a spare buffer only if
the clear's fanout needs one.

Bench: the define STEPPING (0 for A, 1 for B) gives the stepping that the
ID must report, and FIRST_REPEAT_CLEAR (default STEPPING) the model's phase
rule. The copy with this patch alone runs with STEPPING 0 and
FIRST_REPEAT_CLEAR 1. The run stepping_b sends positions of N = 2, 1, 16, 1,
1, 3 and 2 at exactly 1,040 cycles, with a phase reference inside the 16, and
checks every log entry's phase against the stepping-B chain and the model.
The bench has twelve runs at most, so the run gaps_resets_stepping_b takes
the base's run gaps_resets and then stepping_b in one simulation, and the
copies' design descriptions name it in place of gaps_resets.

diff --git a/rtl/phase_turnaround.sv b/rtl/phase_turnaround.sv
--- a/rtl/phase_turnaround.sv
+++ b/rtl/phase_turnaround.sv
@@ -247,7 +247,10 @@
   // running phase, clear before add
   logic [15:0] running_phase;
 
-  assign phase_clear = g_log_context[ADD_STAGE].phase_ref;
+  // The first repeat clears too, so that each position is referred to its
+  // own first A-scan. Both flags are pulses qualified by the stage valid, so
+  // the clear opens the phase register's gate for its own A-scan only.
+  assign phase_clear = g_log_context[ADD_STAGE].phase_ref | g_context[ADD_STAGE].first_repeat;
 
   always_ff @(posedge stage_clk[LOG_STAGE])
     if (rst || phase_clear)
diff --git a/tb/tb_stockerau_avg.sv b/tb/tb_stockerau_avg.sv
--- a/tb/tb_stockerau_avg.sv
+++ b/tb/tb_stockerau_avg.sv
@@ -21,6 +21,18 @@
   localparam int INCOH_SAT = 2;
   localparam int QUEUE_OVERFLOW = 3;
 
+  // Stepping under test, 0 for A and 1 for B, and its phase rule. The copy
+  // with only the first stepping-B patch clears the phase at first repeats
+  // but still reads stepping A.
+`ifndef STEPPING
+  `define STEPPING 0
+`endif
+`ifndef FIRST_REPEAT_CLEAR
+  `define FIRST_REPEAT_CLEAR `STEPPING
+`endif
+  localparam int STEPPING = `STEPPING;
+  localparam int FIRST_REPEAT_CLEAR = `FIRST_REPEAT_CLEAR;
+
   // minimum reset lengths
   localparam int CORE_RESET_CYCLES = 8;
   localparam int AXI_RESET_CYCLES = 4;
@@ -379,7 +391,7 @@
   // register view, updated at each write response
 
   int          lanes = 2;
-  int          stepping = 0;
+  int          stepping = STEPPING;
   bit          reg_enable = 0;
   bit [10:0]   reg_window_first = 0;
   bit [10:0]   reg_window_last = 2047;
@@ -587,7 +599,7 @@
   ascan_record pending [$];
   ascan_record current_ascan = null;
   ascan_record newest = null;
-  avg_model    model = new(2, 0);
+  avg_model    model = new(2, FIRST_REPEAT_CLEAR);
   bit          have_last_start = 0;
   longint      last_start = 0;
   longint      last_merge = -100000;
@@ -1719,17 +1731,13 @@
     logic [31:0] id;
     read_register(ADDR_ID, id);
     lanes = int'(id[1:0]);
-    stepping = int'(id[11:8]);
     if (lanes != 1 && lanes != 2) begin
       fail($sformatf("ID reports LANES %0d", lanes));
       lanes = 2;
     end
-    if (stepping > 1) begin
-      fail($sformatf("ID reports stepping %0d", stepping));
-      stepping = 0;
-    end
+    if (int'(id[11:8]) != stepping)
+      fail($sformatf("ID reports stepping %0d, expected %0d", id[11:8], stepping));
     model.lanes = lanes;
-    model.stepping = stepping;
     void'(read_matches(ADDR_ID, id, cycle));
     check_state();
   endtask
@@ -3449,6 +3457,57 @@
     finish_run(BEATS, stop);
   endtask
 
+  // every log entry from the given one: a first repeat has phase 0, any other A-scan the phase before it
+  // plus its own step, and a phase reference both phase and step 0; returns the positions after the first
+  // whose clear changed the phase
+  task automatic check_phase_chain(input int first_entry, output int cleared);
+    logic [31:0] low;
+    logic [31:0] high;
+    int phase;
+    int previous;
+    cleared = 0;
+    previous = -1;
+    for (int e = first_entry; e < log_count; e++) begin
+      read_register(ADDR_LOG + 14'(8 * (e % 256)), low);
+      read_register(ADDR_LOG + 14'(8 * (e % 256) + 4), high);
+      phase = int'(low[15:0]);
+      if (high[22] && low != 0)
+        fail($sformatf("log entry %0d: phase reference with phase %0d and step %0d", e, low[15:0], low[31:16]));
+      else if (high[23] && phase != 0)
+        fail($sformatf("log entry %0d: first repeat with phase %0d", e, phase));
+      else if (!high[22] && !high[23] && previous >= 0 && phase != ((previous + int'(low[31:16])) & 16'hffff))
+        fail($sformatf("log entry %0d: phase %0d after %0d with step %0d", e, phase, previous, low[31:16]));
+      if (high[23] && !high[22] && previous >= 0 && ((previous + int'(low[31:16])) & 16'hffff) != 0)
+        cleared++;
+      previous = phase;
+    end
+  endtask
+
+  // each position referred to its own first A-scan at exactly 1,040 cycles: N = 2 then N = 1 (R1),
+  // N = 16, single repeats in a row, and a phase reference inside a position
+  task automatic run_stepping_b();
+    int counts [$];
+    longint slot;
+    longint next;
+    int floor_shift;
+    int cleared;
+    open_run(128);
+    floor_shift = random_range(0, 4);
+    configure(random_range(0, 40), random_range(160, 255), floor_shift, random_range(8, 13));
+    write_register(ADDR_CTRL, 32'h1);
+    counts = '{2, 1, 16, 1, 1, 3, 2};
+    slot = cycle + 40;
+    next = schedule_positions(slot, counts, ASCAN_CYCLES, floor_shift);
+    wait_until(slot + 5 * ASCAN_CYCLES + 200);
+    write_register(ADDR_CTRL, 32'h3);
+    wait_until(next - ASCAN_CYCLES + OUT_OFFSET + BEATS + LOG_SETTLE);
+    check_phase_chain(0, cleared);
+    if (cleared < 4)
+      fail($sformatf("bench: only %0d first repeats had a phase to clear", cleared));
+    check_log(0, log_count);
+    finish_run(7 * BEATS);
+  endtask
+
   initial begin
     string test;
     int seed;
@@ -3477,6 +3536,15 @@
         beats_checked = 0;
         run_reset_response();
       end
+      "stepping_b": run_stepping_b();
+      "gaps_resets_stepping_b": begin
+        run_gaps(0);
+        beats_checked = 0;
+        run_reset_response(0);
+        beats_checked = 0;
+        watchdog_limit = cycle + 80000;
+        run_stepping_b();
+      end
       default: begin
         $display("ERROR unknown test %s", test);
         $display("BENCH FAIL");
