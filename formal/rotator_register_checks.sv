module rotator_register_checks
  import avg_pkg::*;
(
  input logic                     step,
  input logic                     rst_next,
  input logic                     test_enable_next,
  input logic                     rot_load_next,
  input logic signed [TRIG_W-1:0] rot_cos_next,
  input logic signed [TRIG_W-1:0] rot_sin_next,
  input logic                     replay_valid_next,
  input logic                     replay_first_next,
  input logic                     replay_last_next,
  input logic [63:0]              replay_data_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic                     rst = 1'b1;
  logic                     test_enable;
  logic                     rot_load;
  logic signed [TRIG_W-1:0] rot_cos;
  logic signed [TRIG_W-1:0] rot_sin;
  logic                     replay_valid;
  logic                     replay_first;
  logic                     replay_last;
  logic [63:0]              replay_data;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    rot_load <= rot_load_next;
    rot_cos <= rot_cos_next;
    rot_sin <= rot_sin_next;
    replay_valid <= replay_valid_next;
    replay_first <= replay_first_next;
    replay_last <= replay_last_next;
    replay_data <= replay_data_next;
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

  logic                         rot_valid;
  logic                         rot_first;
  logic                         rot_last;
  logic signed [1:0][ROT_W-1:0] rot_i;
  logic signed [1:0][ROT_W-1:0] rot_q;
  logic [1:0][POWER_W-1:0]      rot_power;

  rotator dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .rot_load     (rot_load),
    .rot_cos      (rot_cos),
    .rot_sin      (rot_sin),
    .replay_valid (replay_valid),
    .replay_first (replay_first),
    .replay_last  (replay_last),
    .replay_data  (replay_data),
    .rot_valid    (rot_valid),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_i        (rot_i),
    .rot_q        (rot_q),
    .rot_power    (rot_power)
  );

  gate_check u_coefficient_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (rot_load),
    .test_enable (test_enable),
    .macro_clk   (dut.coefficient_clk)
  );

  // reference registers on the free clock
  logic signed [TRIG_W-1:0] cosine;
  logic signed [TRIG_W:0]   difference;
  logic signed [TRIG_W:0]   negative_sum;

  always_ff @(posedge clk)
    if (rot_load) begin
      cosine <= rot_cos;
      difference <= rot_cos - rot_sin;
      negative_sum <= -rot_cos - rot_sin;
    end

  // registers against their references
  always_comb
    if (first_step) begin
      assume (dut.cosine == cosine);
      assume (dut.difference == difference);
      assume (dut.negative_sum == negative_sum);
    end else if (functional) begin
      assert (dut.cosine == cosine);
      assert (dut.difference == difference);
      assert (dut.negative_sum == negative_sum);
    end

endmodule
