// The monitor reads signals inside the design, so it is bound in only by the
// turnaround simulation and stays out of the sign-off bench.
module turnaround_monitor;

  localparam int LIMIT = 48;

  longint cycle = 0;
  longint last_taken = -1;
  longint entered [$];
  longint due [$];
  int     measured = 0;
  int     paired = 0;
  int     turnaround_min = 1 << 30;
  int     turnaround_max = 0;
  int     due_min = 1 << 30;
  int     due_max = 0;
  int     failures = 0;
  longint due_cycle;
  longint enter_cycle;
  int     from_due;
  int     from_enter;

  always @(posedge tb_stockerau_avg.dut.clk) begin
    cycle <= cycle + 1;

    if (tb_stockerau_avg.dut.core_rst) begin
      entered.delete();
      due.delete();
      last_taken = -1;
    end else begin
      // A product taken in the due cycle misses the sum, so only earlier ones
      // count. A sum whose last product came before its due cycle had a
      // gap or a short burst and is not measured from the last bin.
      if (tb_stockerau_avg.dut.due_valid) begin
        due.push_back(cycle);
        entered.push_back(tb_stockerau_avg.dut.u_estimator.presenting_open && last_taken == cycle - 1 ? cycle : -1);
      end

      if (tb_stockerau_avg.dut.u_estimator.taking)
        last_taken = cycle;

      if (tb_stockerau_avg.dut.rot_valid && tb_stockerau_avg.dut.rot_first) begin
        if (due.size() == 0) begin
          $display("ERROR turnaround: rotated bin at cycle %0d with no sum due before it", cycle);
          failures++;
        end else begin
          due_cycle = due.pop_front();
          enter_cycle = entered.pop_front();
          from_due = int'(cycle - due_cycle);
          paired++;

          due_min = from_due < due_min ? from_due : due_min;
          due_max = from_due > due_max ? from_due : due_max;
          if (from_due > LIMIT) begin
            $display("ERROR turnaround: %0d cycles from the sum due at %0d to the first rotated bin", from_due, due_cycle);
            failures++;
          end
          if (enter_cycle >= 0) begin
            from_enter = int'(cycle - enter_cycle);
            measured++;
            turnaround_min = from_enter < turnaround_min ? from_enter : turnaround_min;
            turnaround_max = from_enter > turnaround_max ? from_enter : turnaround_max;
            if (from_enter > LIMIT) begin
              $display("ERROR turnaround: %0d cycles from the last bin in the sum at %0d to the first rotated bin",
                       from_enter, enter_cycle);
              failures++;
            end
          end
        end
      end
    end
  end

  final begin
    if (measured == 0) begin
      $display("ERROR turnaround: no A-scan measured");
      failures++;
    end else begin
      $display("FIGURE turnaround_cycles %0d", turnaround_max);
      $display("turnaround: %0d to %0d cycles from the last bin in the sum (%0d A-scans), %0d to %0d from the sum due (%0d)",
               turnaround_min, turnaround_max, measured, due_min, due_max, paired);
    end
    $display("TURNAROUND %s", failures == 0 ? "PASS" : "FAIL");
  end

endmodule

bind tb_stockerau_avg turnaround_monitor u_turnaround_monitor ();
