module estimator_register_checks
  import avg_pkg::*;
(
  input logic                    step,
  input logic                    rst_next,
  input logic                    test_enable_next,
  input logic                    beat_valid_next,
  input logic                    beat_first_next,
  input logic [9:0]              beat_index_next,
  input logic [63:0]             beat_data_next,
  input ctx_t                    start_ctx_next,
  input logic                    mask_valid_next,
  input logic [1:0]              mask_bits_next,
  input logic                    prev_valid_next,
  input logic [63:0]             prev_data_next,
  input logic                    due_valid_next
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
  logic        mask_valid;
  logic [1:0]  mask_bits;
  logic        prev_valid;
  logic [63:0] prev_data;
  logic        due_valid;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    beat_data <= beat_data_next;
    start_ctx <= start_ctx_next;
    mask_valid <= mask_valid_next;
    mask_bits <= mask_bits_next;
    prev_valid <= prev_valid_next;
    prev_data <= prev_data_next;
    due_valid <= due_valid_next;
  end

  // gate checks begin at the first clock edge after the reset cycle
  logic reset_done = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    started <= reset_done;
  end

  // The reference registers power up equal to the gated ones, and are
  // compared only while the test enable has stayed low, because in test the
  // gates are open on every edge.
  logic first_step = 1'b1;
  logic test_seen = 1'b0;
  logic functional;

  always @(posedge step) begin
    first_step <= 1'b0;
    test_seen <= test_seen || test_enable;
  end

  assign functional = !test_seen && !test_enable;

  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  phase_estimator #(
    .LANES (1)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .start_ctx   (start_ctx),
    .mask_valid  (mask_valid),
    .mask_bits   (mask_bits),
    .prev_valid  (prev_valid),
    .prev_data   (prev_data),
    .due_valid   (due_valid),
    .sum_re      (sum_re),
    .sum_im      (sum_im)
  );

  gate_check u_window_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (beat_first),
    .test_enable (test_enable),
    .macro_clk   (dut.window_clk)
  );

  // reference registers on the free clock
  logic [10:0] window_first;
  logic [10:0] window_last;

  always_ff @(posedge clk)
    if (beat_first) begin
      window_first <= start_ctx.window_first;
      window_last <= start_ctx.window_last;
    end

  // registers against their references
  always_comb
    if (first_step) begin
      assume (dut.window_first == window_first);
      assume (dut.window_last == window_last);
    end else if (functional) begin
      assert (dut.window_first == window_first);
      assert (dut.window_last == window_last);
    end

endmodule
