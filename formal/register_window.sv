module register_window
  import avg_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        core_rst_req,
  input  logic        s_axi_aclk,
  input  logic        axi_rst,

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

  output logic        cfg_enable,
  output logic        cfg_phase_ref,
  output logic [10:0] cfg_window_first,
  output logic [10:0] cfg_window_last,
  output logic [3:0]  cfg_floor_shift,
  output logic [3:0]  cfg_power_shift,
  input  logic        phase_ref_taken,
  input  logic        ev_framing,
  input  logic        ev_repeat_overflow,
  input  logic        ev_queue_overflow,

  input  logic        start_next,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [9:0]  beat_index,
  input  logic [63:0] beat_data,
  input  ctx_t        start_ctx,
  output logic        mask_valid,
  output logic [1:0]  mask_bits,

  output logic        lg_req,
  output logic [8:0]  lg_addr,
  input  logic        lg_ack,
  input  logic [31:0] lg_rdata,
  input  logic [7:0]  log_next
);

  logic        fl_req;
  logic        fl_we;
  logic [9:0]  fl_addr;
  logic [31:0] fl_wdata;
  logic [3:0]  fl_wstrb;
  logic        fl_ack;
  logic [31:0] fl_rdata;

  axi_regs #(
    .LANES (1)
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

  noise_mask u_mask (
    .clk         (clk),
    .rst         (core_rst),
    .test_enable (1'b0),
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

endmodule
