module previous_register_checks (
  input logic              step,
  input logic              rst_next,
  input logic              test_enable_next,
  input logic              slot_open_next,
  input logic              beat_valid_next,
  input logic              beat_first_next,
  input logic [9:0]        beat_index_next,
  input logic              start_set_next,
  input logic [1:0][127:0] pair_rdata_next
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic              rst = 1'b1;
  logic              test_enable;
  logic              slot_open;
  logic              beat_valid;
  logic              beat_first;
  logic [9:0]        beat_index;
  logic              start_set;
  logic [1:0][127:0] pair_rdata;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    slot_open <= slot_open_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    start_set <= start_set_next;
    pair_rdata <= pair_rdata_next;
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

  logic            issue;
  logic            read_set;
  logic [1:0][7:0] read_address;
  logic            prev_valid;
  logic [63:0]     prev_data;

  replay_previous_reader dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .slot_open    (slot_open),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_index   (beat_index),
    .start_set    (start_set),
    .pair_rdata   (pair_rdata),
    .issue        (issue),
    .read_set     (read_set),
    .read_address (read_address),
    .prev_valid   (prev_valid),
    .prev_data    (prev_data)
  );

  gate_check u_entry_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (dut.arriving),
    .test_enable (test_enable),
    .macro_clk   (dut.entry_clk)
  );

  // reference registers on the free clock
  logic [1:0][127:0] entry;

  always_ff @(posedge clk)
    if (dut.arriving)
      entry <= pair_rdata;

  // registers against their references
  always_comb
    if (first_step)
      assume (dut.entry == entry);
    else if (functional)
      assert (dut.entry == entry);

endmodule
