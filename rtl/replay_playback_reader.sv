module replay_playback_reader (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              slot_open,
  input  logic              replay_start,
  input  logic              replay_set,

  input  logic [1:0][127:0] pair_rdata,
  output logic              issue,
  output logic              read_set,
  output logic [1:0][7:0]   read_address,

  output logic              replay_valid,
  output logic              replay_first,
  output logic              replay_last,
  output logic [63:0]       replay_data
);

  // Beat j is taken in cycle 10 + j after the start and leaves two cycles
  // later. The position counts taken beats and runs from -9.
  localparam logic signed [11:0] POSITION_START = -12'sd9;
  localparam logic signed [11:0] POSITION_LAST = 12'sd1023;

  logic                running;
  logic signed [11:0]  position;
  logic                set;

  always_ff @(posedge clk)
    if (rst) begin
      running <= 1'b0;
      position <= POSITION_START;
    end else if (replay_start) begin
      running <= 1'b1;
      position <= POSITION_START;
    end else if (running) begin
      running <= position != POSITION_LAST;
      position <= position + 12'sd1;
    end

  always_ff @(posedge clk)
    if (replay_start)
      set <= replay_set;

  assign read_set = set;

  // Word a of macro m is read in the one slot of the four cycles that end in
  // time for its first beat, and not earlier, because a single entry per
  // macro holds it. Its first beat is taken straight from the macro when it
  // arrives in that very cycle. Reads outside the replay's words fetch
  // nothing that a beat uses.
  logic [1:0][127:0] entry;
  logic              in_flight;
  logic              arriving;
  logic              entry_clk;

  assign issue = slot_open && running;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (arriving),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [11:0] word_beat;

    assign word_beat = position + 12'(4 - 2 * m);
    assign read_address[m] = word_beat[9:2];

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

  // output
  logic       take;
  logic       take_first;
  logic       take_last;
  logic [1:0] take_index;
  logic [127:0] held_word;
  logic [127:0] arriving_word;

  assign held_word = entry[take_index[1]];
  assign arriving_word = pair_rdata[take_index[1]];

  always_ff @(posedge clk)
    if (rst) begin
      take <= 1'b0;
      replay_valid <= 1'b0;
      replay_first <= 1'b0;
      replay_last <= 1'b0;
    end else begin
      take <= running && !position[11];
      replay_valid <= take;
      replay_first <= take && take_first;
      replay_last <= take && take_last;
    end

  always_ff @(posedge clk) begin
    take_first <= position == '0;
    take_last <= position == POSITION_LAST;
    take_index <= position[1:0];
    if (take_index[0])
      replay_data <= held_word[127:64];
    else if (arriving)
      replay_data <= arriving_word[63:0];
    else
      replay_data <= held_word[63:0];
  end

endmodule
