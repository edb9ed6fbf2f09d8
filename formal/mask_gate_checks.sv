module mask_gate_checks
  import avg_pkg::*;
(
  input logic        step,
  input logic        rst_next,
  input logic        test_enable_next,
  input logic        start_next_next,
  input logic        beat_valid_next,
  input logic        beat_first_next,
  input logic [9:0]  beat_index_next,
  input logic [63:0] beat_data_next,
  input ctx_t        start_ctx_next,
  input logic        fl_req_next,
  input logic        fl_we_next,
  input logic [9:0]  fl_addr_next,
  input logic [31:0] fl_wdata_next,
  input logic [3:0]  fl_wstrb_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic        rst = 1'b1;
  logic        test_enable;
  logic        start_next;
  logic        beat_valid;
  logic        beat_first;
  logic [9:0]  beat_index;
  logic [63:0] beat_data;
  ctx_t        start_ctx;
  logic        fl_req;
  logic        fl_we;
  logic [9:0]  fl_addr;
  logic [31:0] fl_wdata;
  logic [3:0]  fl_wstrb;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    start_next <= start_next_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    beat_data <= beat_data_next;
    start_ctx <= start_ctx_next;
    fl_req <= fl_req_next;
    fl_we <= fl_we_next;
    fl_addr <= fl_addr_next;
    fl_wdata <= fl_wdata_next;
    fl_wstrb <= fl_wstrb_next;
  end

  // checks begin at the first clock edge after the reset cycle
  logic reset_done = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    reset_done <= 1'b1;
    started <= reset_done;
  end

  logic        mask_valid;
  logic [1:0]  mask_bits;
  logic        fl_ack;
  logic [31:0] fl_rdata;

  noise_mask dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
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

  gate_check u_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (dut.u_floor.u_ram.ce_in),
    .test_enable (test_enable),
    .macro_clk   (dut.u_floor.u_ram.clk)
  );

endmodule
