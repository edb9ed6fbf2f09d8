module replay_register_checks
  import avg_pkg::*;
(
  input logic        step,
  input logic        rst_next,
  input logic        test_enable_next,
  input logic        beat_valid_next,
  input logic        beat_first_next,
  input logic [9:0]  beat_index_next,
  input logic [63:0] beat_data_next,
  input ctx_t        start_ctx_next,
  input logic        replay_start_next,
  input logic        replay_set_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic        rst = 1'b1;
  logic        test_enable;
  logic        beat_valid;
  logic        beat_first;
  logic [9:0]  beat_index;
  logic [63:0] beat_data;
  ctx_t        start_ctx;
  logic        replay_start;
  logic        replay_set;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    beat_data <= beat_data_next;
    start_ctx <= start_ctx_next;
    replay_start <= replay_start_next;
    replay_set <= replay_set_next;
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

  logic        prev_valid;
  logic [63:0] prev_data;
  logic        replay_valid;
  logic        replay_first;
  logic        replay_last;
  logic [63:0] replay_data;

  replay_buffer dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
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

  // original load conditions
  logic       lower_load;
  logic [1:0] word_load;

  assign lower_load = beat_valid && !beat_index[0];

  for (genvar m = 0; m < 2; m++) begin : g_load
    assign word_load[m] = beat_valid && beat_index[0] && (beat_index[1] == 1'(m));
  end

  // gates
  gate_check u_lower_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (test_enable),
    .macro_clk   (dut.lower_clk)
  );

  gate_check u_word0_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (word_load[0]),
    .test_enable (test_enable),
    .macro_clk   (dut.g_write[0].word_clk)
  );

  gate_check u_word1_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (word_load[1]),
    .test_enable (test_enable),
    .macro_clk   (dut.g_write[1].word_clk)
  );

  // reference registers on the free clock
  logic [63:0]       lower_beat;
  logic [1:0][127:0] write_word;
  logic [1:0][8:0]   write_address;

  always_ff @(posedge clk)
    if (lower_load)
      lower_beat <= beat_data;

  for (genvar m = 0; m < 2; m++) begin : g_reference
    always_ff @(posedge clk)
      if (word_load[m]) begin
        write_word[m] <= {beat_data, dut.lower_beat};
        write_address[m] <= {dut.write_set, beat_index[9:2]};
      end  end

  // registers against their references
  always_comb
    if (first_step) begin
      assume (dut.lower_beat == lower_beat);
      assume (dut.write_word == write_word);
      assume (dut.write_address == write_address);
    end else if (functional) begin
      assert (dut.lower_beat == lower_beat);
      assert (dut.write_word == write_word);
      assert (dut.write_address == write_address);
    end

endmodule
