module input_checks
  import avg_pkg::*;
(
  input logic        clk,
  input logic        rst_next,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_last_repeat,
  input logic        cfg_enable,
  input logic        cfg_phase_ref
);

  // the first cycle is a reset
  logic rst = 1'b1;

  always_ff @(posedge clk)
    rst <= rst_next;

  logic       phase_ref_taken;
  logic       start_next;
  logic       beat_valid;
  logic       beat_first;
  logic [9:0] beat_index;
  logic [63:0] beat_data;
  ctx_t       start_ctx;
  logic       due_valid;
  ctx_t       due_ctx;
  logic       ev_framing;
  logic       ev_repeat_overflow;
  logic       ev_queue_overflow;

  avg_input dut (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_last_repeat     (in_last_repeat),
    .in_data            ('0),
    .cfg_enable         (cfg_enable),
    .cfg_phase_ref      (cfg_phase_ref),
    .cfg_window_first   ('0),
    .cfg_window_last    ('0),
    .cfg_floor_shift    ('0),
    .cfg_power_shift    ('0),
    .phase_ref_taken    (phase_ref_taken),
    .start_next         (start_next),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .start_ctx          (start_ctx),
    .due_valid          (due_valid),
    .due_ctx            (due_ctx),
    .ev_framing         (ev_framing),
    .ev_repeat_overflow (ev_repeat_overflow),
    .ev_queue_overflow  (ev_queue_overflow)
  );

  // consecutive cycles with an A-scan due
  logic       started = 1'b0;
  logic [2:0] due_run = '0;

  always_ff @(posedge clk) begin
    started <= started | rst;
    due_run <= due_valid ? due_run + 3'd1 : 3'd0;
  end

  always_comb
    if (started)
      assert (due_run <= 3'd4);

endmodule
