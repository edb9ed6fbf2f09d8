module previous_register_checks #(
  // the planted fault of the survivor check: the copy keeps its flag at a
  // first beat without a fetch
  parameter bit TAG_CLEAR = 1'b1
) (
  input logic              step,
  input logic              rst_next,
  input logic              test_enable_next,
  input logic              slot_open_next,
  input logic              beat_valid_next,
  input logic              beat_first_next,
  input logic [9:0]        beat_index_next,
  input logic              start_set_next,
  input logic              start_written_next,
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
  logic              start_written;
  logic [1:0][127:0] pair_rdata;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    slot_open <= slot_open_next;
    beat_valid <= beat_valid_next;
    beat_first <= beat_first_next;
    beat_index <= beat_index_next;
    start_set <= start_set_next;
    start_written <= start_written_next;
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

  logic [1:0]      issue;
  logic [1:0]      read_set;
  logic [1:0][7:0] read_address;
  logic            prev_valid;
  logic [63:0]     prev_data;

  replay_previous_reader dut (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .slot_open     (slot_open),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_index    (beat_index),
    .start_set     (start_set),
    .start_written (start_written),
    .pair_rdata    (pair_rdata),
    .issue         (issue),
    .read_set      (read_set),
    .read_address  (read_address),
    .prev_valid    (prev_valid),
    .prev_data     (prev_data)
  );

  // gates
  gate_check u_entry0_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (dut.entry_arriving[0]),
    .test_enable (test_enable),
    .macro_clk   (dut.g_macro[0].entry_clk)
  );

  gate_check u_entry1_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (dut.entry_arriving[1]),
    .test_enable (test_enable),
    .macro_clk   (dut.g_macro[1].entry_clk)
  );

  gate_check u_start_check (
    .step        (step),
    .checking    (started),
    .clk         (clk),
    .enable      (dut.start_arriving),
    .test_enable (test_enable),
    .macro_clk   (dut.start_clk)
  );

  // reference registers on the free clock
  logic [1:0][127:0] entry;
  logic [127:0]      start_word;

  for (genvar m = 0; m < 2; m++) begin : g_reference
    always_ff @(posedge clk)
      if (dut.entry_arriving[m])
        entry[m] <= pair_rdata[m];
  end

  always_ff @(posedge clk)
    if (dut.start_arriving)
      start_word <= pair_rdata[0];

  // registers against their references
  always_comb
    if (first_step) begin
      assume (dut.entry == entry);
      assume (dut.start_word == start_word);
    end else if (functional) begin
      assert (dut.entry == entry);
      assert (dut.start_word == start_word);
    end

  // Survivor 4 of release 1.3's mutant draw resets tag_valid to 1. A copy
  // of the flag with that reset and the RTL's next state equals the RTL's
  // flag in every cycle in which fetch reads it (a macro wants a word and no
  // first beat is in the input register). Where the flag is not read, fetch
  // does not depend on it, so the mutant fetches as the RTL does and no
  // output can differ.
  logic [1:0] mutant_tag_valid;

  for (genvar m = 0; m < 2; m++) begin : g_mutant
    always_ff @(posedge clk)
      if (rst)
        mutant_tag_valid[m] <= 1'b1;
      else if (dut.fetch[m])
        mutant_tag_valid[m] <= 1'b1;
      else if (TAG_CLEAR && dut.starting)
        mutant_tag_valid[m] <= 1'b0;

    always_comb
      if (started && dut.wanted[m] && !dut.starting)
        assert (mutant_tag_valid[m] == dut.tag_valid[m]);
  end

endmodule
