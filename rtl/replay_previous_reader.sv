module replay_previous_reader (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              slot_open,
  input  logic              beat_valid,
  input  logic              beat_first,
  input  logic [9:0]        beat_index,
  input  logic              start_set,
  input  logic              start_written,

  input  logic [1:0][127:0] pair_rdata,
  output logic [1:0]        issue,
  output logic [1:0]        read_set,
  output logic [1:0][7:0]   read_address,

  output logic              prev_valid,
  output logic [63:0]       prev_data
);

  // sets of the open A-scan and of the newest one
  logic starting;
  logic open;
  logic last_set;
  logic burst_set;
  logic current_set;

  assign starting = beat_valid && beat_first;
  assign current_set = starting ? last_set : burst_set;

  // last_set starts at 1 because the first A-scan after reset writes set 0
  always_ff @(posedge clk)
    if (rst) begin
      open <= 1'b0;
      last_set <= 1'b1;
      burst_set <= 1'b0;
    end else begin
      open <= open || starting;
      if (starting) begin
        last_set <= start_set;
        burst_set <= last_set;
      end
    end

  // Each macro's entry holds the word of its next beat after the one in the
  // input register, or after the last one in a gap. A slot fetches that
  // word when it differs from the one already fetched, and the stream owns
  // two slots of the wheel, so the word arrives before its first beat
  // whatever the gaps, and never before the last beat of the word it
  // replaces has been taken. Word 0 of macro 0 is the start word below.
  logic [10:0]       ahead_lower;
  logic [10:0]       ahead_upper;
  logic [1:0]        wanted;
  logic [1:0][7:0]   target;
  logic [1:0]        tag_valid;
  logic [1:0][7:0]   tag_word;
  logic [1:0]        fetch;

  assign ahead_lower = {1'b0, beat_index} + 11'd3;
  assign ahead_upper = {1'b0, beat_index} + 11'd1;

  assign wanted[0] = (open || starting) && !ahead_lower[10];
  assign wanted[1] = (open || starting) && !ahead_upper[10];
  assign target[0] = (ahead_lower[9:2] == 8'd0) ? 8'd1 : ahead_lower[9:2];
  assign target[1] = ahead_upper[9:2];

  for (genvar m = 0; m < 2; m++) begin : g_fetch
    assign fetch[m] = slot_open && wanted[m] && (starting || !tag_valid[m] || tag_word[m] != target[m]);

    always_ff @(posedge clk)
      if (rst)
        tag_valid[m] <= 1'b0;
      else if (fetch[m])
        tag_valid[m] <= 1'b1;
      else if (starting)
        tag_valid[m] <= 1'b0;

    always_ff @(posedge clk)
      if (fetch[m])
        tag_word[m] <= target[m];
  end

  // The start word is word 0 of macro 0 of the newest A-scan, read again
  // once the write stream has written it, so that a first beat finds its
  // first two beats at hand after any gap.
  logic start_due;
  logic start_fetch;

  assign start_fetch = slot_open && start_due && !fetch[0];

  always_ff @(posedge clk)
    if (rst)
      start_due <= 1'b0;
    else
      start_due <= start_written || (start_due && !start_fetch);

  assign issue[0] = fetch[0] || start_fetch;
  assign issue[1] = fetch[1];
  assign read_set[0] = start_fetch ? last_set : current_set;
  assign read_set[1] = current_set;
  assign read_address[0] = start_fetch ? 8'd0 : target[0];
  assign read_address[1] = target[1];

  // read returns, two cycles after the issue
  logic [1:0]        entry_flight;
  logic [1:0]        entry_arriving;
  logic              start_flight;
  logic              start_arriving;
  logic [1:0][127:0] entry;
  logic [127:0]      start_word;
  logic              start_clk;

  always_ff @(posedge clk)
    if (rst) begin
      entry_flight <= '0;
      entry_arriving <= '0;
      start_flight <= 1'b0;
      start_arriving <= 1'b0;
    end else begin
      entry_flight <= fetch;
      entry_arriving <= entry_flight;
      start_flight <= start_fetch;
      start_arriving <= start_flight;
    end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_arriving[m]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry[m] <= pair_rdata[m];
  end

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_arriving),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk)
    start_word <= pair_rdata[0];

  // output, two cycles after the beat
  logic         take;
  logic [1:0]   take_index;
  logic         take_start;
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

  always_ff @(posedge clk)
    take_start <= beat_index[9:1] == 9'd0;

  // an even beat may come straight from the macro in the cycle its word arrives
  always_ff @(posedge clk) begin
    if (take_start)
      prev_data <= take_index[0] ? start_word[127:64] : start_word[63:0];
    else if (take_index[0])
      prev_data <= held_word[127:64];
    else if (entry_arriving[take_index[1]])
      prev_data <= arriving_word[63:0];
    else
      prev_data <= held_word[63:0];
  end

endmodule
