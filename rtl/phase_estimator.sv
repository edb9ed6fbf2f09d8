module phase_estimator
  import avg_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  input  logic                    beat_valid,
  input  logic                    beat_first,
  input  logic [9:0]              beat_index,
  input  logic [63:0]             beat_data,
  input  ctx_t                    start_ctx,

  input  logic                    mask_valid,
  input  logic [1:0]              mask_bits,
  input  logic                    prev_valid,
  input  logic [63:0]             prev_data,

  input  logic                    due_valid,
  output logic signed [SUM_W-1:0] sum_re,
  output logic signed [SUM_W-1:0] sum_im
);

  localparam int PRODUCT_W = 33;
  localparam int LANE_SUM_W = PRODUCT_W + LANES - 1;
  localparam int CLOSED_DEPTH = 3;

  // beat markers, stage s holding beat b in cycle b + 1 + s
  logic [5:1] stage_valid;
  logic [5:1] stage_first;

  always_ff @(posedge clk)
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], beat_valid};
      stage_first <= {stage_first[4:1], beat_first};
    end

  // window of the A-scan in the pipeline
  logic [10:0] window_first;
  logic [10:0] window_last;
  logic        window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (beat_first),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_first <= start_ctx.window_first;
    window_last <= start_ctx.window_last;
  end

  // product pipeline clock
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst | beat_valid | (|stage_valid[4:1])),
    .test_enable (test_enable),
    .gated_clk   (pipe_clk)
  );

  // operand alignment and window
  logic [9:0]          index_a;
  logic [32*LANES-1:0] current_a;
  logic [LANES-1:0]    inside_b;
  logic [LANES-1:0]    inside_c;
  logic [LANES-1:0]    inside_d;

  always_ff @(posedge pipe_clk) begin
    index_a <= beat_index;
    current_a <= beat_data[32*LANES-1:0];
    for (int l = 0; l < LANES; l++)
      inside_b[l] <= ({index_a, 1'(l)} >= window_first) & ({index_a, 1'(l)} <= window_last);
    inside_c <= inside_b & {LANES{prev_valid}};
    inside_d <= inside_c;
  end

  // correlation products, the current bin entering one cycle ahead
  logic signed [PRODUCT_W-1:0] re_d [LANES];
  logic signed [PRODUCT_W-1:0] im_d [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane
    conjugate_product u_product (
      .clk (pipe_clk),
      .x   (current_a[32*l +: 32]),
      .y   (prev_data[32*l +: 32]),
      .re  (re_d[l]),
      .im  (im_d[l])
    );
  end

  // mask and lane sum
  logic [LANES-1:0]             contributes;
  logic signed [PRODUCT_W-1:0]  re_gated [LANES];
  logic signed [PRODUCT_W-1:0]  im_gated [LANES];
  logic signed [LANE_SUM_W-1:0] re_lanes;
  logic signed [LANE_SUM_W-1:0] im_lanes;
  logic signed [LANE_SUM_W-1:0] re_e;
  logic signed [LANE_SUM_W-1:0] im_e;

  assign contributes = inside_d & mask_bits[LANES-1:0] & {LANES{mask_valid}};

  always_comb begin
    re_lanes = '0;
    im_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      re_gated[l] = contributes[l] ? re_d[l] : '0;
      im_gated[l] = contributes[l] ? im_d[l] : '0;
      re_lanes = re_lanes + LANE_SUM_W'(re_gated[l]);
      im_lanes = im_lanes + LANE_SUM_W'(im_gated[l]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    re_e <= re_lanes;
    im_e <= im_lanes;
  end

  // correlation sum
  logic                    live;
  logic [1:0]              closed_count;
  logic [1:0]              closed_head;
  logic [1:0]              closed_tail;
  logic                    taking;
  logic                    presenting_open;
  logic                    closing;
  logic                    popping;
  logic                    open_clk;
  logic signed [SUM_W-1:0] open_re;
  logic signed [SUM_W-1:0] open_im;
  logic signed [SUM_W-1:0] added_re;
  logic signed [SUM_W-1:0] added_im;

  // The sum of an A-scan closes when the next one's first product arrives,
  // or when it falls due while still open. Products that reach it later are
  // dropped.
  assign taking = stage_valid[5] & (stage_first[5] | live);
  assign presenting_open = due_valid & (closed_count == '0);
  assign closing = stage_valid[5] & stage_first[5] & live & ~presenting_open;
  assign popping = due_valid & (closed_count != '0);

  clock_gate u_open_gate (
    .clk         (clk),
    .enable      (rst | taking),
    .test_enable (test_enable),
    .gated_clk   (open_clk)
  );

  // the restart select follows the adder, off its carry path
  assign added_re = open_re + SUM_W'(re_e);
  assign added_im = open_im + SUM_W'(im_e);

  always_ff @(posedge open_clk)
    if (stage_first[5]) begin
      open_re <= SUM_W'(re_e);
      open_im <= SUM_W'(im_e);
    end else begin
      open_re <= added_re;
      open_im <= added_im;
    end

  always_ff @(posedge clk)
    if (rst) begin
      live <= 1'b0;
      closed_count <= '0;
      closed_head <= '0;
      closed_tail <= '0;
    end else begin
      live <= (stage_valid[5] & stage_first[5]) | (live & ~presenting_open);
      closed_count <= closed_count + {1'b0, closing} - {1'b0, popping};
      if (closing)
        closed_tail <= (closed_tail == 2'(CLOSED_DEPTH - 1)) ? '0 : closed_tail + 2'd1;
      if (popping)
        closed_head <= (closed_head == 2'(CLOSED_DEPTH - 1)) ? '0 : closed_head + 2'd1;
    end

  // Closed sums wait for their due cycle. At most three can wait, because
  // a sum closes only when a later A-scan has started and at most four
  // A-scans are queued in the input stage.
  logic signed [SUM_W-1:0] closed_re [CLOSED_DEPTH];
  logic signed [SUM_W-1:0] closed_im [CLOSED_DEPTH];

  for (genvar i = 0; i < CLOSED_DEPTH; i++) begin : closed
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rst | (closing & (closed_tail == 2'(i)))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic signed [SUM_W-1:0] entry_re;
    logic signed [SUM_W-1:0] entry_im;

    always_ff @(posedge entry_clk) begin
      entry_re <= open_re;
      entry_im <= open_im;
    end

    assign closed_re[i] = entry_re;
    assign closed_im[i] = entry_im;
  end

  always_comb begin
    sum_re = open_re;
    sum_im = open_im;
    for (int i = 0; i < CLOSED_DEPTH; i++)
      if ((closed_count != '0) & (closed_head == 2'(i))) begin
        sum_re = closed_re[i];
        sum_im = closed_im[i];
      end
  end

endmodule
