module averager_gate_checks
  import avg_pkg::*;
(
  input logic                         step,
  input logic                         rst_next,
  input logic                         test_enable_next,
  input logic                         rot_load_next,
  input ctx_t                         rot_ctx_next,
  input logic                         rot_valid_next,
  input logic                         rot_first_next,
  input logic                         rot_last_next,
  input logic signed [1:0][ROT_W-1:0] rot_i_next,
  input logic signed [1:0][ROT_W-1:0] rot_q_next,
  input logic [1:0][POWER_W-1:0]      rot_power_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic                         rst = 1'b1;
  logic                         test_enable;
  logic                         rot_load;
  ctx_t                         rot_ctx;
  logic                         rot_valid;
  logic                         rot_first;
  logic                         rot_last;
  logic signed [1:0][ROT_W-1:0] rot_i;
  logic signed [1:0][ROT_W-1:0] rot_q;
  logic [1:0][POWER_W-1:0]      rot_power;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    rot_load <= rot_load_next;
    rot_ctx <= rot_ctx_next;
    rot_valid <= rot_valid_next;
    rot_first <= rot_first_next;
    rot_last <= rot_last_next;
    rot_i <= rot_i_next;
    rot_q <= rot_q_next;
    rot_power <= rot_power_next;
  end

  // checks begin at the first clock edge after the reset cycle
  logic reset_done = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    started <= reset_done;
  end

  logic        out_valid;
  logic [95:0] out_data;
  logic        ev_incoh_sat;

  averager dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .rot_load     (rot_load),
    .rot_ctx      (rot_ctx),
    .rot_valid    (rot_valid),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_i        (rot_i),
    .rot_q        (rot_q),
    .rot_power    (rot_power),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .ev_incoh_sat (ev_incoh_sat)
  );

  // each macro pin against its own chip enable
  logic [7:0] macro_ce;
  logic [7:0] macro_clk;

  assign macro_ce = {
    dut.u_acc_pong_3.u_ram.ce_in,
    dut.u_acc_pong_2.u_ram.ce_in,
    dut.u_acc_pong_1.u_ram.ce_in,
    dut.u_acc_pong_0.u_ram.ce_in,
    dut.u_acc_ping_3.u_ram.ce_in,
    dut.u_acc_ping_2.u_ram.ce_in,
    dut.u_acc_ping_1.u_ram.ce_in,
    dut.u_acc_ping_0.u_ram.ce_in
  };

  assign macro_clk = {
    dut.u_acc_pong_3.u_ram.clk,
    dut.u_acc_pong_2.u_ram.clk,
    dut.u_acc_pong_1.u_ram.clk,
    dut.u_acc_pong_0.u_ram.clk,
    dut.u_acc_ping_3.u_ram.clk,
    dut.u_acc_ping_2.u_ram.clk,
    dut.u_acc_ping_1.u_ram.clk,
    dut.u_acc_ping_0.u_ram.clk
  };

  for (genvar m = 0; m < 8; m++) begin : g_macro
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
