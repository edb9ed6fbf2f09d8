// Bound in only by the SRAM activity simulation. It writes, for every core
// clock cycle, the running count of clock edges at each macro's clock pin.
module sram_activity_monitor;

  localparam int MACROS = 14;

  longint cycle = 0;
  longint edges [MACROS];
  int     file;

  initial begin
    string path;
    if (!$value$plusargs("activity_file=%s", path))
      path = "sram_activity.txt";
    file = $fopen(path, "w");
    foreach (edges[m])
      edges[m] = 0;
  end

  // macro clock pins
  always @(posedge tb_stockerau_avg.dut.u_mask.u_floor.u_ram.clk) edges[0]++;
  always @(posedge tb_stockerau_avg.dut.u_turnaround.u_log.u_ram.clk) edges[1]++;
  always @(posedge tb_stockerau_avg.dut.u_replay.u_replay_s0_m0.u_ram.clk) edges[2]++;
  always @(posedge tb_stockerau_avg.dut.u_replay.u_replay_s0_m1.u_ram.clk) edges[3]++;
  always @(posedge tb_stockerau_avg.dut.u_replay.u_replay_s1_m0.u_ram.clk) edges[4]++;
  always @(posedge tb_stockerau_avg.dut.u_replay.u_replay_s1_m1.u_ram.clk) edges[5]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_ping_0.u_ram.clk) edges[6]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_ping_1.u_ram.clk) edges[7]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_ping_2.u_ram.clk) edges[8]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_ping_3.u_ram.clk) edges[9]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_pong_0.u_ram.clk) edges[10]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_pong_1.u_ram.clk) edges[11]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_pong_2.u_ram.clk) edges[12]++;
  always @(posedge tb_stockerau_avg.dut.u_averager.u_acc_pong_3.u_ram.clk) edges[13]++;

  always @(negedge tb_stockerau_avg.dut.clk) begin
    cycle++;
    $fwrite(file, "%0d %0d", cycle, $time);
    foreach (edges[m])
      $fwrite(file, " %0d", edges[m]);
    $fwrite(file, "\n");
  end

  final
    $fclose(file);

endmodule

bind tb_stockerau_avg sram_activity_monitor u_sram_activity_monitor ();
