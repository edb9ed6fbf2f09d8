module replay_previous_reader (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              slot_open,
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic [9:0]        beat_index,
  input  logic              start_set,

  input  logic [1:0][127:0] pair_rdata,
  output logic              issue,
  output logic              read_set,
  output logic [1:0][7:0]   read_address,

  output logic              prev_valid,
  output logic [63:0]       prev_data
);

  // burst tracking, where a gap ends the burst
  logic active;
  logic streaming;
  logic last_set;
  logic burst_set;

  assign streaming = beat_valid && (beat_first || active);

  // last_set starts at 1 because the first A-scan after reset writes set 0
  always_ff @(posedge clk)
    if (rst) begin
      active <= 1'b0;
      last_set <= 1'b1;
    end else begin
      active <= streaming;
      if (beat_valid && beat_first)
        last_set <= start_set;
    end

  always_ff @(posedge clk)
    if (beat_valid && beat_first)
      burst_set <= last_set;

  assign read_set = active ? burst_set : last_set;

  // Both macros are read in every slot. While streaming, word a of macro m
  // is read in the one slot of the four cycles that end in time for its
  // first beat, so that a single entry per macro holds it, and that first
  // beat comes straight from the macro if it arrives in that very cycle. The
  // word follows from the beat in the input register, because beats are
  // contiguous while streaming. Otherwise word 0 of each macro is read again,
  // so that the first four beats of the previous A-scan are at hand when a
  // burst begins without warning.
  logic [1:0][127:0] entry;
  logic              in_flight;
  logic              arriving;
  logic              entry_clk;

  assign issue = slot_open;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [9:0] word_beat;

    assign word_beat = beat_index + 10'(4 - 2 * m);
    assign read_address[m] = streaming ? word_beat[9:2] : 8'd0;

    always_ff @(posedge entry_clk)
      entry[m] <= pair_rdata[m];
  end

  always_ff @(posedge clk)
    if (rst) begin
      in_flight <= 1'b0;
      arriving <= 1'b0;
    end else begin
      in_flight <= issue;
      arriving <= in_flight;
    end

  // output, two cycles after the beat
  logic       take;
  logic [1:0] take_index;
  logic [127:0] held_word;
  logic [127:0] arriving_word;

  assign held_word = entry[take_index[1]];
  assign arriving_word = pair_rdata[take_index[1]];

  // Kept apart from the equal beat markers of the mask and the estimator,
  // so that these registers keep their names for the RTL proof.
  (* keep *)
  always_ff @(posedge clk)
    if (rst) begin
      take <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      take <= beat_valid;
      prev_valid <= take;
    end

  (* keep *)
  always_ff @(posedge clk)
    take_index <= beat_index[1:0];

  always_ff @(posedge clk) begin
    if (take_index[0])
      prev_data <= held_word[127:64];
    else if (arriving)
      prev_data <= arriving_word[63:0];
    else
      prev_data <= held_word[63:0];
  end

endmodule
