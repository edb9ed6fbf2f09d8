module avg_input
  import avg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last_repeat,
  input  logic [63:0] in_data,

  input  logic        cfg_enable,
  input  logic        cfg_phase_ref,
  input  logic [10:0] cfg_window_first,
  input  logic [10:0] cfg_window_last,
  input  logic [3:0]  cfg_floor_shift,
  input  logic [3:0]  cfg_power_shift,
  output logic        phase_ref_taken,

  output logic        start_next,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [9:0]  beat_index,
  output logic [63:0] beat_data,
  output ctx_t        start_ctx,

  output logic        due_valid,
  output ctx_t        due_ctx,

  output logic        ev_framing,
  output logic        ev_repeat_overflow,
  output logic        ev_queue_overflow
);

  // A context is pushed in cycle 1, so it is stamped 1,028 cycles ahead of
  // that cycle's count and due_valid follows one cycle after the match.
  localparam logic [10:0] DUE_OFFSET = 11'(T_SUM_DUE - 2);
  localparam logic [10:0] SPACING_WAIT = 11'(ASCAN_CYCLES - 1);

  logic        burst_open;
  logic        burst_skipped;
  logic        merged;
  logic        last_mark;
  logic        framing_seen;

  logic [2:0]  stored;
  logic [1:0]  head;
  logic [1:0]  tail;

  // acceptance at the port
  logic queue_full;
  logic start_accepted;
  logic start_new;
  logic start_merged;
  logic beat_continues;
  logic beat_last;
  logic beat_stray;
  logic first_inside;
  logic gap;

  // a start still in the input register holds a place in the queue
  assign queue_full = stored[2] | ((stored[1:0] == 2'd3) & beat_first);

  assign start_accepted = in_valid & in_first & cfg_enable;
  assign start_new = start_accepted & ~queue_full;
  assign start_next = start_new;
  assign start_merged = start_accepted & queue_full;
  assign beat_continues = in_valid & burst_open & (~in_first | start_merged);
  assign beat_last = beat_continues & (beat_index == 10'(BEATS - 2));

  assign beat_stray = in_valid & cfg_enable & ~start_new & ~beat_continues & ~burst_skipped;
  assign first_inside = in_valid & in_first & cfg_enable & burst_open;
  assign gap = burst_open & ~in_valid & beat_valid;

  // A burst whose first beat came while ENABLE was 0 is skipped up to its
  // next gap, so that setting ENABLE in mid-burst is not a framing error.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_index <= '0;
      burst_open <= 1'b0;
      burst_skipped <= 1'b0;
      merged <= 1'b0;
      framing_seen <= 1'b0;
    end else begin
      beat_valid <= start_new | beat_continues;
      beat_first <= start_new;
      if (start_new)
        beat_index <= '0;
      else if (beat_continues)
        beat_index <= beat_index + 10'd1;
      burst_open <= start_new | (burst_open & ~beat_last & ~(in_valid & in_first & ~cfg_enable));
      burst_skipped <= in_valid & ~start_new & ~beat_continues & (burst_skipped | ~cfg_enable);
      merged <= start_merged;
      framing_seen <= beat_stray | first_inside | gap;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    beat_data <= in_data;
    last_mark <= in_last_repeat;
  end

  // per-A-scan state
  logic [3:0]  next_repeat;
  logic        next_set;
  logic        phase_ref_pending;
  logic [10:0] spacing;

  // The context is formed while the first beat is in the input register.
  // PHASE_RESET is read in that cycle, the cycle of phase_ref_taken, so that
  // a write landing just before is neither lost nor used twice.
  assign start_ctx.phase_ref = phase_ref_pending | cfg_phase_ref;
  assign start_ctx.first_repeat = next_repeat == 4'd0;
  assign start_ctx.last_repeat = last_mark | (next_repeat == 4'(MAX_REPEATS - 1));
  assign start_ctx.repeat_index = next_repeat;
  assign start_ctx.set = next_set;
  assign start_ctx.framing = spacing != '0;
  assign start_ctx.window_first = cfg_window_first;
  assign start_ctx.window_last = cfg_window_last;
  assign start_ctx.floor_shift = cfg_floor_shift;
  assign start_ctx.power_shift = cfg_power_shift;

  assign phase_ref_taken = beat_first & start_ctx.phase_ref;
  assign ev_queue_overflow = merged;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_repeat <= '0;
      next_set <= 1'b0;
      phase_ref_pending <= 1'b1;
      spacing <= '0;
      ev_framing <= 1'b0;
      ev_repeat_overflow <= 1'b0;
    end else begin
      // the count wraps from 15 to 0, which is the forced close
      if (beat_first)
        next_repeat <= last_mark ? 4'd0 : next_repeat + 4'd1;
      else if (merged & last_mark)
        next_repeat <= 4'd0;
      next_set <= next_set ^ beat_first;
      phase_ref_pending <= ~cfg_enable | (phase_ref_pending & ~beat_first);
      if (beat_first | merged)
        spacing <= SPACING_WAIT;
      else if (spacing != '0)
        spacing <= spacing - 11'd1;
      ev_framing <= framing_seen | ((beat_first | merged) & start_ctx.framing);
      ev_repeat_overflow <= beat_first & (next_repeat == 4'(MAX_REPEATS - 1)) & ~last_mark;
    end
  end

  // context queue
  logic [10:0] now;
  logic        popping;
  logic [1:0]  newest;
  ctx_t        entry_ctx [CTX_QUEUE_DEPTH];
  logic [10:0] entry_due [CTX_QUEUE_DEPTH];
  logic [CTX_QUEUE_DEPTH-1:0] entry_merged_last;
  ctx_t        head_ctx;

  assign popping = (stored != '0) & (entry_due[head] == now);
  assign newest = tail - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      now <= '0;
      stored <= '0;
      head <= '0;
      tail <= '0;
      due_valid <= 1'b0;
    end else begin
      now <= now + 11'd1;
      stored <= stored + {2'b0, beat_first} - {2'b0, popping};
      tail <= tail + {1'b0, beat_first};
      head <= head + {1'b0, popping};
      due_valid <= popping;
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < CTX_QUEUE_DEPTH; i++) begin
      if (beat_first & (tail == 2'(i))) begin
        entry_ctx[i] <= start_ctx;
        entry_due[i] <= now + DUE_OFFSET;
        entry_merged_last[i] <= 1'b0;
      end
      // a start merged into the newest A-scan can only close its position
      if (merged & last_mark & (newest == 2'(i)))
        entry_merged_last[i] <= 1'b1;
    end

  always_comb begin
    head_ctx = entry_ctx[head];
    head_ctx.last_repeat = head_ctx.last_repeat | entry_merged_last[head];
  end

  always_ff @(posedge clk)
    due_ctx <= head_ctx;

endmodule
