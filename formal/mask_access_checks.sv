module mask_access_checks
  import avg_pkg::*;
#(
  // the planted fault drops the start limit, so that starts in every cycle
  // hold a register access off
  parameter bit START_LIMIT = 1'b1
) (
  input logic        step,
  input logic        rst_next,
  input logic        start_next_next,
  input logic        beat_valid_next,
  input logic        beat_first_next,
  input logic [9:0]  beat_index_next,
  input logic        fl_req_next,
  input logic        fl_we_next,
  input logic [9:0]  fl_addr_next,
  input logic [3:0]  fl_wstrb_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic       rst = 1'b1;
  logic       start_next;
  logic       beat_valid;
  logic       beat_first;
  logic [9:0] beat_index;
  logic       fl_req;
  logic       fl_we;
  logic [9:0] fl_addr;
  logic [3:0] fl_wstrb;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    start_next <= start_next_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    fl_req <= fl_req_next;
    fl_we <= fl_we_next;
    fl_addr <= fl_addr_next;
    fl_wstrb <= fl_wstrb_next;
  end

  // starts no closer than the input stage makes them
  logic start_room;

  start_window #(
    .PLACES (CTX_QUEUE_DEPTH)
  ) u_start_window (
    .clk   (clk),
    .rst   (rst),
    .start (start_next),
    .room  (start_room)
  );

  always_comb
    if (START_LIMIT && !rst && start_next)
      assume (start_room);

  logic        mask_valid;
  logic [1:0]  mask_bits;
  logic        fl_ack;
  logic [31:0] fl_rdata;

  noise_mask dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start_next  (start_next),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_index  (beat_index),
    .beat_data   ('0),
    .start_ctx   ('0),
    .mask_valid  (mask_valid),
    .mask_bits   (mask_bits),
    .fl_req      (fl_req),
    .fl_we       (fl_we),
    .fl_addr     (fl_addr),
    .fl_wdata    ('0),
    .fl_wstrb    (fl_wstrb),
    .fl_ack      (fl_ack),
    .fl_rdata    (fl_rdata)
  );

  // a register access is answered within the limit of its request
  logic access_out;
  logic access_late;

  assign access_out = dut.read_needed || dut.register_flight != '0 || dut.write_needed;

  access_time u_access_time (
    .clk     (clk),
    .rst     (rst),
    .request (fl_req),
    .out     (access_out),
    .late    (access_late)
  );

  always_comb
    assert (!access_late);

endmodule
