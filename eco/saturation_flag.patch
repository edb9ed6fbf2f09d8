Stepping B, change 2: the sticky flag STATUS.INCOH_SAT, and the ID's
stepping field reads B. Apply after phase_clear.patch.

register_file: incoh_sat is set by ev_incoh_sat (the averager's write valid
ANDed with the saturation select of either bin, a net of the base), cleared
by a STATUS write with bit 2 set, and cleared by the core reset. A set wins
over a clear in the same cycle, and the reset wins over both. The bit reads
back at STATUS[2]. axi_regs and the top only carry the event.
stepping_tie: u_tie_0 becomes a tie-high, so ID[11:8] reads 1.

Gate level, around one spare scan flop (SDFH on the ungated clk, QN only):

  set    = acc_write_valid AND (incoh_saturated[0] OR incoh_saturated[1])
  keep   = flag AND NOT (write_status AND request_wdata[2])
  D      = NOT rst AND (set OR keep)
  STATUS = read_value[2] OR (STATUS address AND flag), ahead of the
           acknowledge data register

That is NAND2 (saturation OR from the selects' inverted outputs), NAND2
(NOT clear), INV (flag from QN), AOI22 and NOR2 (set or keep, and the
reset), and one AO22 for the read-back term: six gates. The STATUS address
decode is reused from the base's write_status where synthesis kept it, else
it costs up to six more. The ID needs no gate: stepping[0] moves from
u_tie_0 to a spare tie-high.

Bench: the run stepping_b goes on with the flag. Single saturating beats are
each met by a clearing write in a cycle from two before to two after the
event (the write acts in the clk cycle after the accepting axi_clk edge, and
the sums of replay beat j are written in cycle 1,082 + j), and the bit must
read 1 exactly when the clear came no later than the event. Then an AXI reset
keeps the flag, and a core reset alone and both resets together clear it,
each in the middle of a replay that saturates in every beat.

diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -37,6 +37,7 @@
   input  logic        ev_framing,
   input  logic        ev_repeat_overflow,
   input  logic        ev_queue_overflow,
+  input  logic        ev_incoh_sat,
 
   output logic        fl_req,
   output logic        fl_we,
@@ -114,6 +115,7 @@
     .ev_framing         (ev_framing),
     .ev_repeat_overflow (ev_repeat_overflow),
     .ev_queue_overflow  (ev_queue_overflow),
+    .ev_incoh_sat       (ev_incoh_sat),
     .fl_req             (fl_req),
     .fl_we              (fl_we),
     .fl_addr            (fl_addr),
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -24,6 +24,7 @@
   input  logic        ev_framing,
   input  logic        ev_repeat_overflow,
   input  logic        ev_queue_overflow,
+  input  logic        ev_incoh_sat,
 
   output logic        fl_req,
   output logic        fl_we,
@@ -51,6 +52,7 @@
   logic framing;
   logic repeat_overflow;
   logic queue_overflow;
+  logic incoh_sat;
 
   logic        start;
   logic        answer;
@@ -120,6 +122,7 @@
       ADDR_STATUS[13:2]: begin
         read_value[ST_FRAMING] = framing;
         read_value[ST_REPEAT_OVERFLOW] = repeat_overflow;
+        read_value[ST_INCOH_SAT] = incoh_sat;
         read_value[ST_QUEUE_OVERFLOW] = queue_overflow;
       end
       ADDR_WINDOW[13:2]: begin
@@ -151,6 +154,7 @@
       framing <= 1'b0;
       repeat_overflow <= 1'b0;
       queue_overflow <= 1'b0;
+      incoh_sat <= 1'b0;
       cfg_window_first <= '0;
       cfg_window_last <= 11'h7FF;
       cfg_floor_shift <= '0;
@@ -166,6 +170,7 @@
       framing <= ev_framing | (framing & ~(write_status & request_wdata[ST_FRAMING]));
       repeat_overflow <= ev_repeat_overflow | (repeat_overflow & ~(write_status & request_wdata[ST_REPEAT_OVERFLOW]));
       queue_overflow <= ev_queue_overflow | (queue_overflow & ~(write_status & request_wdata[ST_QUEUE_OVERFLOW]));
+      incoh_sat <= ev_incoh_sat | (incoh_sat & ~(write_status & request_wdata[ST_INCOH_SAT]));
 
       if (write_window[0])
         cfg_window_first[7:0] <= request_wdata[7:0];
diff --git a/rtl/stepping_tie.sv b/rtl/stepping_tie.sv
--- a/rtl/stepping_tie.sv
+++ b/rtl/stepping_tie.sv
@@ -4,7 +4,7 @@
 
   // Tie cells rather than a constant, so that a metal-only stepping can
   // re-tie the field without synthesis folding it into the read mux.
-  TIELOx1_ASAP7_75t_R u_tie_0 (.L(stepping[0]));
+  TIEHIx1_ASAP7_75t_R u_tie_0 (.H(stepping[0]));
   TIELOx1_ASAP7_75t_R u_tie_1 (.L(stepping[1]));
   TIELOx1_ASAP7_75t_R u_tie_2 (.L(stepping[2]));
   TIELOx1_ASAP7_75t_R u_tie_3 (.L(stepping[3]));
diff --git a/rtl/stockerau_avg.sv b/rtl/stockerau_avg.sv
--- a/rtl/stockerau_avg.sv
+++ b/rtl/stockerau_avg.sv
@@ -297,6 +297,7 @@
     .ev_framing         (ev_framing),
     .ev_repeat_overflow (ev_repeat_overflow),
     .ev_queue_overflow  (ev_queue_overflow),
+    .ev_incoh_sat       (ev_incoh_sat),
     .fl_req             (fl_req),
     .fl_we              (fl_we),
     .fl_addr            (fl_addr),
diff --git a/tb/cells/TIEHIx1_ASAP7_75t_R.sv b/tb/cells/TIEHIx1_ASAP7_75t_R.sv
new file mode 100644
--- /dev/null
+++ b/tb/cells/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,7 @@
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff --git a/tb/tb_stockerau_avg.sv b/tb/tb_stockerau_avg.sv
--- a/tb/tb_stockerau_avg.sv
+++ b/tb/tb_stockerau_avg.sv
@@ -47,6 +47,10 @@
   // a replay cut short by the next start loses this many beats of its spacing
   localparam int CUT_LOSS = 9;
 
+  // the sums of replay beat j are written in cycle ACC_WRITE + j of their A-scan, and a register write
+  // acts in the core cycle after the axi_clk edge that accepts it
+  localparam int ACC_WRITE = 1082;
+
   // tolerances where no exact cycle is specified
   localparam int LOG_SETTLE = 80;
   localparam int AXI_TIMEOUT = 300;
@@ -3505,7 +3509,129 @@
     if (cleared < 4)
       fail($sformatf("bench: only %0d first repeats had a phase to clear", cleared));
     check_log(0, log_count);
-    finish_run(7 * BEATS);
+    saturation_flag();
+    finish_run(9 * BEATS);
+  endtask
+
+  // an A-scan of N = 1 whose incoherent sums saturate at power shift 0 only at the given beats
+  function automatic input_plan saturating_ascan(longint start, int beats [$]);
+    input_plan plan;
+    plan = new(start, 1);
+    for (int k = 0; k < BINS; k++)
+      plan.bin_data[k] = pack_bin(random_range(-1000, 1000), random_range(-1000, 1000));
+    foreach (beats[n])
+      plan.bin_data[2 * beats[n] + random_below(2)] = pack_bin(chance(50) ? 32767 : -32768, random_range(-32768, 32767));
+    return plan;
+  endfunction
+
+  function automatic void check_incoh_sat(logic [31:0] status, bit expected, string when);
+    if (status[INCOH_SAT] !== expected)
+      fail($sformatf("INCOH_SAT reads %0d %s", status[INCOH_SAT], when));
+  endfunction
+
+  // STATUS.INCOH_SAT: set by single saturating beats, read, and cleared by writes swept across each
+  // event, so that one write meets its event in the same cycle; then an AXI reset keeps it, and a core
+  // reset alone or with the AXI reset clears it, each in the middle of a replay that saturates throughout
+  task automatic saturation_flag();
+    longint slot;
+    int beats [$];
+    int met [5];
+    logic [31:0] status;
+    axi_request request;
+
+    // the flag cleared while nothing saturates
+    configure(0, 255, 0, 0);
+    write_register(ADDR_STATUS, 32'h4);
+    read_register(ADDR_STATUS, status);
+    check_incoh_sat(status, 0, "after a clear with no saturation");
+
+    // ten single saturating beats 93 cycles apart
+    slot = cycle + 40;
+    for (int n = 0; n < 10; n++)
+      beats.push_back(60 + 93 * n);
+    schedule(saturating_ascan(slot, beats));
+    foreach (met[d])
+      met[d] = 0;
+    wait_until(slot + ACC_WRITE + beats[0] + 2);
+    read_register(ADDR_STATUS, status);
+    check_incoh_sat(status, 1, "after the first saturating beat");
+    write_register(ADDR_STATUS, 32'h4);
+    read_register(ADDR_STATUS, status);
+    check_incoh_sat(status, 0, "after its clear");
+    for (int n = 1; n < 10; n++) begin
+      longint event_cycle;
+      longint clear_cycle;
+      event_cycle = slot + ACC_WRITE + beats[n];
+      wait_until(event_cycle + (n % 5) - 2 - 4);
+      request = write_request(ADDR_STATUS, 32'h4);
+      issue(request);
+      expect_okay(request);
+      clear_cycle = request.accept + 1;
+      if (clear_cycle >= event_cycle - 2 && clear_cycle <= event_cycle + 2)
+        met[clear_cycle - event_cycle + 2]++;
+      if (verbose)
+        $display("saturating beat %0d in cycle %0d, clear in cycle %0d", beats[n], event_cycle, clear_cycle);
+      wait_until((clear_cycle > event_cycle ? clear_cycle : event_cycle) + 2);
+      read_register(ADDR_STATUS, status);
+      check_incoh_sat(status, clear_cycle <= event_cycle,
+                      $sformatf("after a clear %0d cycles after its event", clear_cycle - event_cycle));
+    end
+    if (met[1] == 0 || met[2] == 0 || met[3] == 0)
+      fail($sformatf("bench: clears 1 cycle before, in and after the event's cycle: %0d, %0d, %0d",
+                     met[1], met[2], met[3]));
+
+    // every beat saturates from here on
+    beats.delete();
+    for (int j = 0; j < BEATS; j++)
+      beats.push_back(j);
+
+    // AXI reset alone, during the events and after them, and across a clearing write
+    wait_until(slot + ACC_WRITE + BEATS + 20);
+    slot = cycle + 40;
+    schedule(saturating_ascan(slot, beats));
+    wait_until(slot + ACC_WRITE + 300);
+    axi_reset(AXI_RESET_CYCLES);
+    read_register(ADDR_STATUS, status);
+    check_incoh_sat(status, 1, "after an AXI reset in a saturating replay");
+    wait_until(slot + ACC_WRITE + BEATS + 20);
+    axi_reset(AXI_RESET_CYCLES);
+    read_register(ADDR_STATUS, status);
+    check_incoh_sat(status, 1, "after an AXI reset with no saturation");
+    request = write_request(ADDR_STATUS, 32'h4);
+    fork
+      issue(request);
+      begin
+        wait_cycles(3);
+        axi_reset(AXI_RESET_CYCLES);
+      end
+    join
+    read_register(ADDR_STATUS, status);
+    if (request.done && status[INCOH_SAT])
+      fail("INCOH_SAT reads 1 after a clear that completed before an AXI reset");
+    write_register(ADDR_STATUS, 32'h4);
+    read_register(ADDR_STATUS, status);
+    check_incoh_sat(status, 0, "after a clear following an AXI reset");
+
+    // core reset alone, then both together, each in a saturating replay
+    for (int both = 0; both < 2; both++) begin
+      slot = cycle + 40;
+      schedule(saturating_ascan(slot, beats));
+      wait_until(slot + ACC_WRITE + 200);
+      read_register(ADDR_STATUS, status);
+      check_incoh_sat(status, 1, "in a saturating replay");
+      wait_cycles(random_range(0, 40));
+      if (both)
+        both_resets();
+      else
+        core_reset(CORE_RESET_CYCLES);
+      read_register(ADDR_STATUS, status);
+      check_incoh_sat(status, 0, both ? "after both resets" : "after a core reset");
+      wait_until(slot + ACC_WRITE + BEATS + 20);
+      read_register(ADDR_STATUS, status);
+      check_incoh_sat(status, 0, "after the replay that a reset cut");
+      configure(0, 255, 0, 0);
+      write_register(ADDR_CTRL, 32'h1);
+    end
   endtask
 
   initial begin
