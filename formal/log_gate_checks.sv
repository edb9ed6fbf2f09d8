module log_gate_checks
  import avg_pkg::*;
(
  input logic                    step,
  input logic                    rst_next,
  input logic                    test_enable_next,
  input logic                    due_valid_next,
  input ctx_t                    due_ctx_next,
  input logic signed [SUM_W-1:0] sum_re_next,
  input logic signed [SUM_W-1:0] sum_im_next,
  input logic                    lg_req_next,
  input logic [8:0]              lg_addr_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic                    rst = 1'b1;
  logic                    test_enable;
  logic                    due_valid;
  ctx_t                    due_ctx;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic                    lg_req;
  logic [8:0]              lg_addr;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    due_valid <= due_valid_next;
    due_ctx <= due_ctx_next;
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
    lg_req <= lg_req_next;
    lg_addr <= lg_addr_next;
  end

  // checks begin at the first clock edge after the reset cycle
  logic reset_done = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    started <= reset_done;
  end

  logic                     replay_start;
  logic                     replay_set;
  logic                     rot_load;
  logic signed [TRIG_W-1:0] rot_cos;
  logic signed [TRIG_W-1:0] rot_sin;
  ctx_t                     rot_ctx;
  logic                     lg_ack;
  logic [31:0]              lg_rdata;
  logic [7:0]               log_next;

  phase_turnaround dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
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

  gate_check u_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (dut.u_log.u_ram.ce_in),
    .test_enable (test_enable),
    .macro_clk   (dut.u_log.u_ram.clk)
  );

endmodule
