module stockerau_avg
  import avg_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last_repeat,
  input  logic [63:0] in_data,

  output logic        out_valid,
  output logic [95:0] out_data,

  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [13:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [13:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // resets
  logic core_rst_req;
  logic core_rst;
  logic axi_rst;

  reset_control u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_mode     (scan_mode),
    .core_rst_req  (core_rst_req),
    .core_rst      (core_rst),
    .axi_rst       (axi_rst)
  );

  // configuration and status
  logic        cfg_enable;
  logic        cfg_phase_ref;
  logic [10:0] cfg_window_first;
  logic [10:0] cfg_window_last;
  logic [3:0]  cfg_floor_shift;
  logic [3:0]  cfg_power_shift;
  logic        phase_ref_taken;
  logic        ev_framing;
  logic        ev_repeat_overflow;
  logic        ev_queue_overflow;
  logic        ev_incoh_sat;

  logic        fl_req;
  logic        fl_we;
  logic [9:0]  fl_addr;
  logic [31:0] fl_wdata;
  logic [3:0]  fl_wstrb;
  logic        fl_ack;
  logic [31:0] fl_rdata;

  logic        lg_req;
  logic [8:0]  lg_addr;
  logic        lg_ack;
  logic [31:0] lg_rdata;
  logic [7:0]  log_next;

  // input beat stream
  logic        start_next;
  logic        beat_valid;
  logic        beat_first;
  logic [9:0]  beat_index;
  logic [63:0] beat_data;
  ctx_t        start_ctx;
  logic        due_valid;
  ctx_t        due_ctx;

  // correlation operands
  logic        mask_valid;
  logic [1:0]  mask_bits;
  logic        prev_valid;
  logic [63:0] prev_data;
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;

  // replay and rotation
  logic        replay_start;
  logic        replay_set;
  logic        replay_valid;
  logic        replay_first;
  logic        replay_last;
  logic [63:0] replay_data;
  logic        rot_load;
  logic signed [TRIG_W-1:0] rot_cos;
  logic signed [TRIG_W-1:0] rot_sin;
  ctx_t        rot_ctx;
  logic        rot_valid;
  logic        rot_first;
  logic        rot_last;
  logic signed [1:0][ROT_W-1:0] rot_i;
  logic signed [1:0][ROT_W-1:0] rot_q;
  logic [1:0][POWER_W-1:0] rot_power;

  avg_input u_input (
    .clk                (clk),
    .rst                (core_rst),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_last_repeat     (in_last_repeat),
    .in_data            (in_data),
    .cfg_enable         (cfg_enable),
    .cfg_phase_ref      (cfg_phase_ref),
    .cfg_window_first   (cfg_window_first),
    .cfg_window_last    (cfg_window_last),
    .cfg_floor_shift    (cfg_floor_shift),
    .cfg_power_shift    (cfg_power_shift),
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

  noise_mask u_mask (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .start_next  (start_next),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .start_ctx   (start_ctx),
    .mask_valid  (mask_valid),
    .mask_bits   (mask_bits),
    .fl_req      (fl_req),
    .fl_we       (fl_we),
    .fl_addr     (fl_addr),
    .fl_wdata    (fl_wdata),
    .fl_wstrb    (fl_wstrb),
    .fl_ack      (fl_ack),
    .fl_rdata    (fl_rdata)
  );

  replay_buffer u_replay (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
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

  phase_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (scan_en),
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

  phase_turnaround u_turnaround (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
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

  rotator u_rotator (
    .clk          (clk),
    .rst          (core_rst),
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

  averager u_averager (
    .clk          (clk),
    .rst          (core_rst),
    .test_enable  (scan_en),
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

  axi_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .core_rst           (core_rst),
    .core_rst_req       (core_rst_req),
    .s_axi_aclk         (s_axi_aclk),
    .axi_rst            (axi_rst),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .cfg_enable         (cfg_enable),
    .cfg_phase_ref      (cfg_phase_ref),
    .cfg_window_first   (cfg_window_first),
    .cfg_window_last    (cfg_window_last),
    .cfg_floor_shift    (cfg_floor_shift),
    .cfg_power_shift    (cfg_power_shift),
    .phase_ref_taken    (phase_ref_taken),
    .ev_framing         (ev_framing),
    .ev_repeat_overflow (ev_repeat_overflow),
    .ev_queue_overflow  (ev_queue_overflow),
    .fl_req             (fl_req),
    .fl_we              (fl_we),
    .fl_addr            (fl_addr),
    .fl_wdata           (fl_wdata),
    .fl_wstrb           (fl_wstrb),
    .fl_ack             (fl_ack),
    .fl_rdata           (fl_rdata),
    .lg_req             (lg_req),
    .lg_addr            (lg_addr),
    .lg_ack             (lg_ack),
    .lg_rdata           (lg_rdata),
    .log_next           (log_next)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
