module rotator
  import avg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         rot_load,
  input  logic signed [TRIG_W-1:0]     rot_cos,
  input  logic signed [TRIG_W-1:0]     rot_sin,

  input  logic                         replay_valid,
  input  logic                         replay_first,
  input  logic                         replay_last,
  input  logic [63:0]                  replay_data,

  output logic                         rot_valid,
  output logic                         rot_first,
  output logic                         rot_last,
  output logic signed [1:0][ROT_W-1:0] rot_i,
  output logic signed [1:0][ROT_W-1:0] rot_q,
  output logic [1:0][POWER_W-1:0]      rot_power
);

  // Each bin takes three products instead of four:
  // I*c + Q*s = c*(I+Q) - Q*(c-s) and Q*c - I*s = c*(I+Q) + I*(-c-s).
  logic signed [TRIG_W-1:0] cosine;
  logic signed [TRIG_W:0]   difference;
  logic signed [TRIG_W:0]   negative_sum;

  always_ff @(posedge clk)
    if (rot_load) begin
      cosine <= rot_cos;
      difference <= rot_cos - rot_sin;
      negative_sum <= -rot_cos - rot_sin;
    end

  // beat markers
  logic [3:0] valid_stage;
  logic [3:0] first_stage;
  logic [3:0] last_stage;

  always_ff @(posedge clk)
    if (rst) begin
      valid_stage <= '0;
      first_stage <= '0;
      last_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], replay_valid};
      first_stage <= {first_stage[2:0], replay_first};
      last_stage <= {last_stage[2:0], replay_last};
    end

  assign rot_valid = valid_stage[3];
  assign rot_first = first_stage[3];
  assign rot_last = last_stage[3];

  // input register
  logic [63:0]              beat;
  logic signed [1:0][16:0]  beat_sum;

  always_ff @(posedge clk) begin
    beat <= replay_data;
    beat_sum[0] <= $signed(replay_data[15:0]) + $signed(replay_data[31:16]);
    beat_sum[1] <= $signed(replay_data[47:32]) + $signed(replay_data[63:48]);
  end

  // The coefficients are split at bits 6 and 12 into two unsigned lower
  // slices and a signed upper one, and each component into bytes for its
  // square, so that no product of the first stage is wider than 17 x 7 bits.
  logic signed [6:0] cosine_low;
  logic signed [6:0] cosine_middle;
  logic signed [5:0] cosine_high;
  logic signed [6:0] difference_low;
  logic signed [6:0] difference_middle;
  logic signed [6:0] difference_high;
  logic signed [6:0] negative_sum_low;
  logic signed [6:0] negative_sum_middle;
  logic signed [6:0] negative_sum_high;

  assign cosine_low = $signed({1'b0, cosine[5:0]});
  assign cosine_middle = $signed({1'b0, cosine[11:6]});
  assign cosine_high = cosine[17:12];
  assign difference_low = $signed({1'b0, difference[5:0]});
  assign difference_middle = $signed({1'b0, difference[11:6]});
  assign difference_high = difference[18:12];
  assign negative_sum_low = $signed({1'b0, negative_sum[5:0]});
  assign negative_sum_middle = $signed({1'b0, negative_sum[11:6]});
  assign negative_sum_high = negative_sum[18:12];

  for (genvar b = 0; b < 2; b++) begin : bin
    logic signed [15:0] in_i;
    logic signed [15:0] in_q;
    logic signed [7:0]  i_high;
    logic signed [8:0]  i_low;
    logic signed [7:0]  q_high;
    logic signed [8:0]  q_low;

    assign in_i = beat[32*b +: 16];
    assign in_q = beat[32*b+16 +: 16];
    assign i_high = in_i[15:8];
    assign i_low = $signed({1'b0, in_i[7:0]});
    assign q_high = in_q[15:8];
    assign q_low = $signed({1'b0, in_q[7:0]});

    // products
    logic signed [23:0] common_low;
    logic signed [23:0] common_middle;
    logic signed [23:0] common_high;
    // A 16 x 7-bit product fits 23 bits. A wider register would repeat the
    // sign bit, and synthesis merges the copies into one flop.
    logic signed [22:0] q_difference_low;
    logic signed [22:0] q_difference_middle;
    logic signed [22:0] q_difference_high;
    logic signed [22:0] i_negative_sum_low;
    logic signed [22:0] i_negative_sum_middle;
    logic signed [22:0] i_negative_sum_high;
    logic signed [16:0] i_square_high;
    logic signed [16:0] i_square_middle;
    logic signed [16:0] i_square_low;
    logic signed [16:0] q_square_high;
    logic signed [16:0] q_square_middle;
    logic signed [16:0] q_square_low;

    always_ff @(posedge clk) begin
      common_low <= $signed(beat_sum[b]) * cosine_low;
      common_middle <= $signed(beat_sum[b]) * cosine_middle;
      common_high <= $signed(beat_sum[b]) * cosine_high;
      q_difference_low <= in_q * difference_low;
      q_difference_middle <= in_q * difference_middle;
      q_difference_high <= in_q * difference_high;
      i_negative_sum_low <= in_i * negative_sum_low;
      i_negative_sum_middle <= in_i * negative_sum_middle;
      i_negative_sum_high <= in_i * negative_sum_high;
      i_square_high <= i_high * i_high;
      i_square_middle <= i_high * i_low;
      i_square_low <= i_low * i_low;
      q_square_high <= q_high * q_high;
      q_square_middle <= q_high * q_low;
      q_square_low <= q_low * q_low;
    end

    // slice sums
    logic signed [24:0] real_low;
    logic signed [24:0] real_middle;
    logic signed [24:0] real_high;
    logic signed [24:0] imag_low;
    logic signed [24:0] imag_middle;
    logic signed [24:0] imag_high;
    logic signed [17:0] square_high;
    logic signed [17:0] square_middle;
    logic signed [17:0] square_low;

    always_ff @(posedge clk) begin
      real_low <= common_low - q_difference_low;
      real_middle <= common_middle - q_difference_middle;
      real_high <= common_high - q_difference_high;
      imag_low <= common_low + i_negative_sum_low;
      imag_middle <= common_middle + i_negative_sum_middle;
      imag_high <= common_high + i_negative_sum_high;
      square_high <= i_square_high + q_square_high;
      square_middle <= i_square_middle + q_square_middle;
      square_low <= i_square_low + q_square_low;
    end

    // full sums and rounding
    logic signed [36:0] real_sum;
    logic signed [36:0] imag_sum;
    logic signed [32:0] power_sum;

    assign real_sum = (real_high <<< 12) + (real_middle <<< 6) + real_low + 37'sd32768;
    assign imag_sum = (imag_high <<< 12) + (imag_middle <<< 6) + imag_low + 37'sd32768;
    assign power_sum = (square_high <<< 16) + (square_middle <<< 9) + square_low;

    always_ff @(posedge clk) begin
      rot_i[b] <= real_sum[32:16];
      rot_q[b] <= imag_sum[32:16];
      rot_power[b] <= power_sum[31:0];
    end
  end

endmodule
