module mask_register_checks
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

  // original load conditions
  logic       request_load;
  logic [1:0] entry_load;
  logic       return_load;

  assign request_load = fl_req;
  assign return_load = dut.register_flight[1];

  for (genvar e = 0; e < 2; e++) begin : g_load
    assign entry_load[e] = dut.stream_flight[1] && (dut.stream_entry[1] == 1'(e));
  end

  // gates
  gate_check u_request_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (request_load),
    .test_enable (test_enable),
    .macro_clk   (dut.request_clk)
  );

  gate_check u_entry0_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (test_enable),
    .macro_clk   (dut.g_entry[0].entry_clk)
  );

  gate_check u_entry1_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (test_enable),
    .macro_clk   (dut.g_entry[1].entry_clk)
  );

  gate_check u_return_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (return_load),
    .test_enable (test_enable),
    .macro_clk   (dut.return_clk)
  );

  // reference registers on the free clock
  logic              request_write;
  logic [9:0]        request_address;
  logic [31:0]       request_data;
  logic [3:0]        request_strobe;
  logic [1:0][127:0] floor_entry;
  logic [127:0]      merged;
  logic [31:0]       read_data;

  always_ff @(posedge clk)
    if (request_load) begin
      request_write <= fl_we;
      request_address <= fl_addr;
      request_data <= fl_wdata;
      request_strobe <= fl_wstrb;
    end

  for (genvar e = 0; e < 2; e++) begin : g_reference
    always_ff @(posedge clk)
      if (entry_load[e])
        floor_entry[e] <= dut.rdata;
  end

  always_ff @(posedge clk)
    if (return_load) begin
      merged <= dut.merge_word;
      read_data <= dut.rdata[{dut.request_address[1:0], 5'd0} +: 32];
    end

  // registers against their references
  always_comb
    if (first_step) begin
      assume (dut.request_write == request_write);
      assume (dut.request_address == request_address);
      assume (dut.request_data == request_data);
      assume (dut.request_strobe == request_strobe);
      assume (dut.floor_entry == floor_entry);
      assume (dut.merged == merged);
      assume (fl_rdata == read_data);
    end else if (functional) begin
      assert (dut.request_write == request_write);
      assert (dut.request_address == request_address);
      assert (dut.request_data == request_data);
      assert (dut.request_strobe == request_strobe);
      assert (dut.floor_entry == floor_entry);
      assert (dut.merged == merged);
      assert (fl_rdata == read_data);
    end

endmodule
