module turnaround_checks
  import avg_pkg::*;
(
  input logic                    step,
  input logic                    rst_next,
  input logic                    due_valid_next,
  input ctx_t                    due_ctx_next,
  input logic signed [SUM_W-1:0] sum_re_next,
  input logic signed [SUM_W-1:0] sum_im_next,
  input logic                    lg_req_next,
  input logic [8:0]              lg_addr_next
);

  localparam int STAGES = T_ROT_LOAD - T_SUM_DUE;

  // clk toggles in every formal step. The step is a port so that the script
  // can give the registers on it the global clock.
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic                    rst = 1'b1;
  logic                    due_valid;
  ctx_t                    due_ctx;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic                    lg_req;
  logic [8:0]              lg_addr;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    due_valid <= due_valid_next;
    due_ctx <= due_ctx_next;
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
    lg_req <= lg_req_next;
    lg_addr <= lg_addr_next;
  end

  logic                    replay_start;
  logic                    replay_set;
  logic                    rot_load;
  logic signed [TRIG_W-1:0] rot_cos;
  logic signed [TRIG_W-1:0] rot_sin;
  ctx_t                    rot_ctx;
  logic                    lg_ack;
  logic [31:0]             lg_rdata;
  logic [7:0]              log_next;

  phase_turnaround dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .due_valid    (due_valid),
    .due_ctx      (due_ctx),
    .sum_re       (sum_re),
    .sum_im       (sum_im),
    .replay_start (replay_start),
    .replay_set   (replay_set),
    .rot_load     (rot_load),
    .rot_cos      (rot_cos),
    .rot_sin      (rot_sin),
    .rot_ctx      (rot_ctx),
    .lg_req       (lg_req),
    .lg_addr      (lg_addr),
    .lg_ack       (lg_ack),
    .lg_rdata     (lg_rdata),
    .log_next     (log_next)
  );

  // what the unit was given in the cycles before each edge
  logic              started = 1'b0;
  logic              rst_seen;
  logic              lg_req_seen;
  logic [STAGES-1:0] due_history = '0;
  logic [2:0]        due_run = '0;
  logic [3:0]        read_age = '0;

  always_ff @(posedge clk) begin
    started <= started | rst;
    rst_seen <= rst;
    lg_req_seen <= lg_req;
    due_history <= {due_history[STAGES-2:0], due_valid};
    due_run <= due_valid ? due_run + 3'd1 : 3'd0;
    if (rst)
      read_age <= '0;
    else if (lg_req)
      read_age <= 4'd1;
    else if (lg_ack)
      read_age <= '0;
    else if (read_age != '0)
      read_age <= read_age + 4'd1;
  end

  // No more than four A-scans are due in consecutive cycles, which the input
  // stage's own proof shows. The register file has one access out at a time.
  always_comb begin
    assume (!(due_valid && due_run == 3'd4));
    assume (!(lg_req && read_age != '0 && !lg_ack));
  end

  // gated clocks, seen rising in the formal step of a clock edge
  logic [STAGES:1] stage_clk_before;
  logic            read_addr_clk_before;
  logic            read_data_clk_before;

  always @(posedge step) begin
    stage_clk_before <= dut.stage_clk;
    read_addr_clk_before <= dut.read_addr_clk;
    read_data_clk_before <= dut.read_data_clk;
  end

  // A stage clock pulses only when an A-scan enters that stage or in reset.
  always_comb
    if (started)
      for (int s = 1; s <= STAGES; s++)
        if (dut.stage_clk[s] && !stage_clk_before[s])
          assert (due_history[s-1] || rst_seen);

  // the log read registers load only for a read
  always_comb
    if (started) begin
      if (dut.read_addr_clk && !read_addr_clk_before)
        assert (lg_req_seen || rst_seen);
      if (dut.read_data_clk && !read_data_clk_before)
        assert (lg_ack || rst_seen);
    end

  // a log read is answered once, 3 to 7 cycles after its request
  always_comb
    if (started) begin
      if (lg_ack)
        assert (read_age >= 4'd3 && read_age <= 4'd7);
      assert (read_age <= 4'd7);
    end

endmodule
