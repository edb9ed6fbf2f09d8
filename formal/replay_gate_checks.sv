module replay_gate_checks
  import avg_pkg::*;
(
  input logic        step,
  input logic        rst_next,
  input logic        test_enable_next,
  input logic        beat_valid_next,
  input logic        beat_first_next,
  input logic [9:0]  beat_index_next,
  input logic [63:0] beat_data_next,
  input ctx_t        start_ctx_next,
  input logic        replay_start_next,
  input logic        replay_set_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic        rst = 1'b1;
  logic        test_enable;
  logic        beat_valid;
  logic        beat_first;
  logic [9:0]  beat_index;
  logic [63:0] beat_data;
  ctx_t        start_ctx;
  logic        replay_start;
  logic        replay_set;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    beat_data <= beat_data_next;
    start_ctx <= start_ctx_next;
    replay_start <= replay_start_next;
    replay_set <= replay_set_next;
  end

  // checks begin at the first clock edge after the reset cycle
  logic reset_done = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    started <= reset_done;
  end

  logic        prev_valid;
  logic [63:0] prev_data;
  logic        replay_valid;
  logic        replay_first;
  logic        replay_last;
  logic [63:0] replay_data;

  replay_buffer dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .start_ctx    (start_ctx),
    .prev_valid   (prev_valid),
    .prev_data    (prev_data),
    .replay_start (replay_start),
    .replay_set   (replay_set),
    .replay_valid (replay_valid),
    .replay_first (replay_first),
    .replay_last  (replay_last),
    .replay_data  (replay_data)
  );

  // each macro pin against its own chip enable, [set][macro]
  logic [3:0] macro_ce;
  logic [3:0] macro_clk;

  assign macro_ce = {
    dut.u_replay_s1_m1.u_ram.ce_in,
    dut.u_replay_s1_m0.u_ram.ce_in,
    dut.u_replay_s0_m1.u_ram.ce_in,
    dut.u_replay_s0_m0.u_ram.ce_in
  };

  assign macro_clk = {
    dut.u_replay_s1_m1.u_ram.clk,
    dut.u_replay_s1_m0.u_ram.clk,
    dut.u_replay_s0_m1.u_ram.clk,
    dut.u_replay_s0_m0.u_ram.clk
  };

  for (genvar m = 0; m < 4; m++) begin : g_macro
    gate_check u_check (
      .step        (step),
      .checking    (started),
      .clk         (clk),
      .enable      (macro_ce[m]),
      .test_enable (test_enable),
      .macro_clk   (macro_clk[m])
    );
  end

endmodule
