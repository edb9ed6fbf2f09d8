module start_checks
  import avg_pkg::*;
(
  input logic        clk,
  input logic        rst_next,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_last_repeat,
  input logic        cfg_enable,
  input logic        cfg_phase_ref
);

  // the first cycle is a reset
  logic rst = 1'b1;

  always_ff @(posedge clk)
    rst <= rst_next;

  logic       phase_ref_taken;
  logic       start_next;
  logic       beat_valid;
  logic       beat_first;
  logic [9:0] beat_index;
  logic [63:0] beat_data;
  ctx_t       start_ctx;
  logic       due_valid;
  ctx_t       due_ctx;
  logic       ev_framing;
  logic       ev_repeat_overflow;
  logic       ev_queue_overflow;

  avg_input dut (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (in_valid),
    .in_first           (in_first),
    .in_last_repeat     (in_last_repeat),
    .in_data            ('0),
    .cfg_enable         (cfg_enable),
    .cfg_phase_ref      (cfg_phase_ref),
    .cfg_window_first   ('0),
    .cfg_window_last    ('0),
    .cfg_floor_shift    ('0),
    .cfg_power_shift    ('0),
    .phase_ref_taken    (phase_ref_taken),
    .start_next         (start_next),
    .beat_valid         (beat_valid),
    .beat_first         (beat_first),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .start_ctx          (start_ctx),
    .due_valid          (due_valid),
    .due_ctx            (due_ctx),
    .ev_framing         (ev_framing),
    .ev_repeat_overflow (ev_repeat_overflow),
    .ev_queue_overflow  (ev_queue_overflow)
  );

  // checks start after the first reset cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= started | rst;

  // A start holds its place in the context queue until its A-scan is due,
  // so a fifth start comes at least 1,030 cycles after the first. The
  // register window proof takes the shorter hold of start_window as its
  // limit on start_next.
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
    if (started && !rst && start_next)
      assert (start_room);

  // Queue invariants that make the limit inductive. Entries are due in the
  // order they were pushed, at most 1,027 cycles ahead, and a place of the
  // model stays taken only while its entry waits or is being pushed.
  logic [3:0]       waiting;
  logic [3:0][1:0]  position;
  logic [3:0][10:0] remaining;
  logic [3:0][10:0] left;
  logic [1:0]       model_tail;

  assign model_tail = u_start_window.tail;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign position[i] = 2'(i) - dut.head;
    assign waiting[i] = {1'b0, position[i]} < dut.stored;
    assign remaining[i] = dut.entry_due[i] - dut.now;
    assign left[i] = 11'(u_start_window.left[i]);
  end

  always_comb
    if (started) begin
      assert (dut.stored + {2'd0, dut.beat_first} <= 3'd4);
      assert (dut.tail == dut.head + dut.stored[1:0]);
      assert (model_tail == dut.tail + {1'b0, dut.beat_first});
      for (int i = 0; i < 4; i++) begin
        if (waiting[i])
          assert (remaining[i] <= 11'd1027);
        for (int j = 0; j < 4; j++)
          if (waiting[i] && waiting[j] && position[i] > position[j])
            assert (remaining[i] > remaining[j]);
        if (left[i] != '0)
          assert ((dut.beat_first && dut.tail == 2'(i)) || (waiting[i] && remaining[i] >= left[i]));
      end
    end

endmodule
