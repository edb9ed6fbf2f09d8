module replay_buffer
  import avg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [9:0]  beat_index,
  input  logic [63:0] beat_data,
  input  ctx_t        start_ctx,

  output logic        prev_valid,
  output logic [63:0] prev_data,

  input  logic        replay_start,
  input  logic        replay_set,
  output logic        replay_valid,
  output logic        replay_first,
  output logic        replay_last,
  output logic [63:0] replay_data
);

  // Every macro serves one stream per slot of the wheel, whatever the sets,
  // so streams never contend. The slot counted here is the access of the
  // following cycle, when the macro inputs registered below are applied.
  localparam logic [1:0] SLOT_WRITE = 2'd0;
  localparam logic [1:0] SLOT_PREVIOUS = 2'd1;
  localparam logic [1:0] SLOT_PLAYBACK = 2'd2;
  localparam logic [1:0] SLOT_PREVIOUS_SECOND = 2'd3;

  logic [1:0] slot;

  always_ff @(posedge clk)
    if (rst)
      slot <= '0;
    else
      slot <= slot + 2'd1;

  // write stream, one word of two beats per macro
  logic              write_set;
  logic [63:0]       lower_beat;
  logic [1:0][127:0] write_word;
  logic [1:0][8:0]   write_address;
  logic [1:0]        write_pending;
  logic [1:0]        forming;
  logic [1:0]        write_issue;
  logic [1:0][8:0]   write_target;
  logic              lower_clk;

  always_ff @(posedge clk)
    if (beat_valid && beat_first)
      write_set <= start_ctx.set;

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (beat_valid && !beat_index[0]),
    .test_enable (test_enable),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk)
    lower_beat <= beat_data;

  // A word may be written in the cycle after its upper beat arrives, so a
  // word being formed counts as pending and its address bypasses the hold.
  for (genvar m = 0; m < 2; m++) begin : g_write
    logic word_clk;

    assign forming[m] = beat_valid && beat_index[0] && (beat_index[1] == 1'(m));
    assign write_issue[m] = (slot == SLOT_WRITE) && (forming[m] || write_pending[m]);
    assign write_target[m] = forming[m] ? {write_set, beat_index[9:2]} : write_address[m];

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (forming[m]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      write_word[m] <= {beat_data, lower_beat};
      write_address[m] <= {write_set, beat_index[9:2]};
    end

    always_ff @(posedge clk)
      if (rst)
        write_pending[m] <= 1'b0;
      else
        write_pending[m] <= (forming[m] || write_pending[m]) && !write_issue[m];
  end

  // word 0 of macro 0 of the arriving A-scan, for the start word
  logic start_written;

  assign start_written = write_issue[0] && (write_target[0][7:0] == 8'd0);

  // read streams
  logic [1:0][127:0] pair_rdata;
  logic [1:0]        previous_issue;
  logic [1:0]        previous_set;
  logic [1:0][7:0]   previous_address;
  logic              playback_issue;
  logic              playback_set;
  logic [1:0][7:0]   playback_address;

  replay_previous_reader u_previous (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (test_enable),
    .slot_open     ((slot == SLOT_PREVIOUS) || (slot == SLOT_PREVIOUS_SECOND)),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_index    (beat_index),
    .start_set     (start_ctx.set),
    .start_written (start_written),
    .pair_rdata    (pair_rdata),
    .issue         (previous_issue),
    .read_set      (previous_set),
    .read_address  (previous_address),
    .prev_valid    (prev_valid),
    .prev_data     (prev_data)
  );

  replay_playback_reader u_playback (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .slot_open    (slot == SLOT_PLAYBACK),
    .replay_start (replay_start),
    .replay_set   (replay_set),
    .pair_rdata   (pair_rdata),
    .issue        (playback_issue),
    .read_set     (playback_set),
    .read_address (playback_address),
    .replay_valid (replay_valid),
    .replay_first (replay_first),
    .replay_last  (replay_last),
    .replay_data  (replay_data)
  );

  // macro inputs, [set][macro]; both sets of a macro share address and data
  logic [1:0][1:0]   ce;
  logic [1:0]        we;
  logic [1:0][7:0]   address;
  logic [1:0]        answer_set;
  logic [1:0][1:0][127:0] rdata;

  for (genvar m = 0; m < 2; m++) begin : g_port
    always_ff @(posedge clk)
      if (rst)
        ce[0][m] <= 1'b0;
      else
        ce[0][m] <= (write_issue[m] && !write_target[m][8])
                  || (previous_issue[m] && !previous_set[m])
                  || (playback_issue && !playback_set);

    always_ff @(posedge clk)
      if (rst)
        ce[1][m] <= 1'b0;
      else
        ce[1][m] <= (write_issue[m] && write_target[m][8])
                  || (previous_issue[m] && previous_set[m])
                  || (playback_issue && playback_set);

    always_ff @(posedge clk) begin
      we[m] <= write_issue[m];
      case (slot)
        SLOT_WRITE:    address[m] <= write_target[m][7:0];
        SLOT_PLAYBACK: address[m] <= playback_address[m];
        default:       address[m] <= previous_address[m];
      endcase
    end

    // pair read mux, selected by the set that was accessed
    always_ff @(posedge clk)
      answer_set[m] <= ce[1][m];

    assign pair_rdata[m] = answer_set[m] ? rdata[1][m] : rdata[0][m];
  end

  sram_256x128 u_replay_s0_m0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce[0][0]),
    .we          (we[0]),
    .addr        (address[0]),
    .wdata       (write_word[0]),
    .rdata       (rdata[0][0])
  );

  sram_256x128 u_replay_s0_m1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce[0][1]),
    .we          (we[1]),
    .addr        (address[1]),
    .wdata       (write_word[1]),
    .rdata       (rdata[0][1])
  );

  sram_256x128 u_replay_s1_m0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce[1][0]),
    .we          (we[0]),
    .addr        (address[0]),
    .wdata       (write_word[0]),
    .rdata       (rdata[1][0])
  );

  sram_256x128 u_replay_s1_m1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce[1][1]),
    .we          (we[1]),
    .addr        (address[1]),
    .wdata       (write_word[1]),
    .rdata       (rdata[1][1])
  );

endmodule
