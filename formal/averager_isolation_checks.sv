module averager_isolation_checks
  import avg_pkg::*;
(
  input logic                         step,
  input logic                         rst_next,
  input logic                         test_enable_next,
  input logic                         rot_load_next,
  input ctx_t                         rot_ctx_next,
  input logic                         rot_valid_next,
  input logic                         rot_first_next,
  input logic                         rot_last_next,
  input logic signed [1:0][ROT_W-1:0] rot_i_next,
  input logic signed [1:0][ROT_W-1:0] rot_q_next,
  input logic [1:0][POWER_W-1:0]      rot_power_next,

  // The script cuts every accumulator macro at its read data and drives the
  // macro of both averagers from one of these words, so that the pins of
  // the two macros are checked instead of their contents.
  input logic [7:0][127:0]            read_word
);

  // clk toggles in every formal step
  logic clk = 1'b0;

  always @(posedge step)
    clk <= !clk;

  // inputs change just after a clock edge, and the first cycle is a reset
  logic                         rst = 1'b1;
  logic                         test_enable;
  logic                         rot_load;
  ctx_t                         rot_ctx;
  logic                         rot_valid;
  logic                         rot_first;
  logic                         rot_last;
  logic signed [1:0][ROT_W-1:0] rot_i;
  logic signed [1:0][ROT_W-1:0] rot_q;
  logic [1:0][POWER_W-1:0]      rot_power;

  always_ff @(posedge clk) begin
    rst <= rst_next;
    test_enable <= test_enable_next;
    rot_load <= rot_load_next;
    rot_ctx <= rot_ctx_next;
    rot_valid <= rot_valid_next;
    rot_first <= rot_first_next;
    rot_last <= rot_last_next;
    rot_i <= rot_i_next;
    rot_q <= rot_q_next;
    rot_power <= rot_power_next;
  end

  // Port checks begin at the clock edge that ends the reset cycle. The macro
  // pins are checked from the step after it, because at that edge each
  // macro gate still passes the enable of the state before the reset.
  logic first_step = 1'b1;
  logic reset_done = 1'b0;
  logic started = 1'b0;

  always @(posedge step) begin
    first_step <= 1'b0;
    started <= reset_done;
  end

  always_ff @(posedge clk)
    reset_done <= 1'b1;

  // the start sequence, for the induction
  always_comb begin
    if (first_step)
      assert (rst && !clk && !reset_done && !started);
    else
      assert (reset_done);
    assert (started || first_step || clk);
  end

  // averagers
  logic        reference_out_valid;
  logic [95:0] reference_out_data;
  logic        reference_ev_incoh_sat;
  logic        out_valid;
  logic [95:0] out_data;
  logic        ev_incoh_sat;

  averager_reference reference (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .rot_load     (rot_load),
    .rot_ctx      (rot_ctx),
    .rot_valid    (rot_valid),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_i        (rot_i),
    .rot_q        (rot_q),
    .rot_power    (rot_power),
    .out_valid    (reference_out_valid),
    .out_data     (reference_out_data),
    .ev_incoh_sat (reference_ev_incoh_sat)
  );

  averager dut (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .rot_load     (rot_load),
    .rot_ctx      (rot_ctx),
    .rot_valid    (rot_valid),
    .rot_first    (rot_first),
    .rot_last     (rot_last),
    .rot_i        (rot_i),
    .rot_q        (rot_q),
    .rot_power    (rot_power),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .ev_incoh_sat (ev_incoh_sat)
  );

  // Only a replay start loads the context and the scale, and no reset
  // clears them, so both averagers start with the same values there.
  always_comb
    if (first_step) begin
      assume (dut.write_bank == reference.write_bank);
      assume (dut.first_repeat == reference.first_repeat);
      assume (dut.last_repeat == reference.last_repeat);
      assume (dut.power_shift == reference.power_shift);
      assume (dut.scale == reference.scale);
    end

  // ports
  always_comb
    if (reset_done) begin
      assert (out_valid == reference_out_valid);
      assert (ev_incoh_sat == reference_ev_incoh_sat);
      if (reference_out_valid)
        assert (out_data == reference_out_data);
    end

  // macro pins, in the order of read_word
  logic [7:0]        macro_clk;
  logic [7:0]        macro_open;
  logic [7:0]        macro_ce;
  logic [7:0]        macro_we;
  logic [7:0][7:0]   macro_address;
  logic [7:0][127:0] macro_wdata;
  logic [7:0]        reference_clk;
  logic [7:0]        reference_open;
  logic [7:0]        reference_ce;
  logic [7:0]        reference_we;
  logic [7:0][7:0]   reference_address;
  logic [7:0][127:0] reference_wdata;

  assign macro_clk = {
    dut.u_acc_pong_3.u_ram.clk,
    dut.u_acc_pong_2.u_ram.clk,
    dut.u_acc_pong_1.u_ram.clk,
    dut.u_acc_pong_0.u_ram.clk,
    dut.u_acc_ping_3.u_ram.clk,
    dut.u_acc_ping_2.u_ram.clk,
    dut.u_acc_ping_1.u_ram.clk,
    dut.u_acc_ping_0.u_ram.clk
  };

  assign macro_open = {
    dut.u_acc_pong_3.u_clock_gate.u_icg.open_latch,
    dut.u_acc_pong_2.u_clock_gate.u_icg.open_latch,
    dut.u_acc_pong_1.u_clock_gate.u_icg.open_latch,
    dut.u_acc_pong_0.u_clock_gate.u_icg.open_latch,
    dut.u_acc_ping_3.u_clock_gate.u_icg.open_latch,
    dut.u_acc_ping_2.u_clock_gate.u_icg.open_latch,
    dut.u_acc_ping_1.u_clock_gate.u_icg.open_latch,
    dut.u_acc_ping_0.u_clock_gate.u_icg.open_latch
  };

  assign macro_ce = {
    dut.u_acc_pong_3.u_ram.ce_in,
    dut.u_acc_pong_2.u_ram.ce_in,
    dut.u_acc_pong_1.u_ram.ce_in,
    dut.u_acc_pong_0.u_ram.ce_in,
    dut.u_acc_ping_3.u_ram.ce_in,
    dut.u_acc_ping_2.u_ram.ce_in,
    dut.u_acc_ping_1.u_ram.ce_in,
    dut.u_acc_ping_0.u_ram.ce_in
  };

  assign macro_we = {
    dut.u_acc_pong_3.u_ram.we_in,
    dut.u_acc_pong_2.u_ram.we_in,
    dut.u_acc_pong_1.u_ram.we_in,
    dut.u_acc_pong_0.u_ram.we_in,
    dut.u_acc_ping_3.u_ram.we_in,
    dut.u_acc_ping_2.u_ram.we_in,
    dut.u_acc_ping_1.u_ram.we_in,
    dut.u_acc_ping_0.u_ram.we_in
  };

  assign macro_address = {
    dut.u_acc_pong_3.u_ram.addr_in,
    dut.u_acc_pong_2.u_ram.addr_in,
    dut.u_acc_pong_1.u_ram.addr_in,
    dut.u_acc_pong_0.u_ram.addr_in,
    dut.u_acc_ping_3.u_ram.addr_in,
    dut.u_acc_ping_2.u_ram.addr_in,
    dut.u_acc_ping_1.u_ram.addr_in,
    dut.u_acc_ping_0.u_ram.addr_in
  };

  assign macro_wdata = {
    dut.u_acc_pong_3.u_ram.wd_in,
    dut.u_acc_pong_2.u_ram.wd_in,
    dut.u_acc_pong_1.u_ram.wd_in,
    dut.u_acc_pong_0.u_ram.wd_in,
    dut.u_acc_ping_3.u_ram.wd_in,
    dut.u_acc_ping_2.u_ram.wd_in,
    dut.u_acc_ping_1.u_ram.wd_in,
    dut.u_acc_ping_0.u_ram.wd_in
  };

  assign reference_clk = {
    reference.u_acc_pong_3.u_ram.clk,
    reference.u_acc_pong_2.u_ram.clk,
    reference.u_acc_pong_1.u_ram.clk,
    reference.u_acc_pong_0.u_ram.clk,
    reference.u_acc_ping_3.u_ram.clk,
    reference.u_acc_ping_2.u_ram.clk,
    reference.u_acc_ping_1.u_ram.clk,
    reference.u_acc_ping_0.u_ram.clk
  };

  assign reference_open = {
    reference.u_acc_pong_3.u_clock_gate.u_icg.open_latch,
    reference.u_acc_pong_2.u_clock_gate.u_icg.open_latch,
    reference.u_acc_pong_1.u_clock_gate.u_icg.open_latch,
    reference.u_acc_pong_0.u_clock_gate.u_icg.open_latch,
    reference.u_acc_ping_3.u_clock_gate.u_icg.open_latch,
    reference.u_acc_ping_2.u_clock_gate.u_icg.open_latch,
    reference.u_acc_ping_1.u_clock_gate.u_icg.open_latch,
    reference.u_acc_ping_0.u_clock_gate.u_icg.open_latch
  };

  assign reference_ce = {
    reference.u_acc_pong_3.u_ram.ce_in,
    reference.u_acc_pong_2.u_ram.ce_in,
    reference.u_acc_pong_1.u_ram.ce_in,
    reference.u_acc_pong_0.u_ram.ce_in,
    reference.u_acc_ping_3.u_ram.ce_in,
    reference.u_acc_ping_2.u_ram.ce_in,
    reference.u_acc_ping_1.u_ram.ce_in,
    reference.u_acc_ping_0.u_ram.ce_in
  };

  assign reference_we = {
    reference.u_acc_pong_3.u_ram.we_in,
    reference.u_acc_pong_2.u_ram.we_in,
    reference.u_acc_pong_1.u_ram.we_in,
    reference.u_acc_pong_0.u_ram.we_in,
    reference.u_acc_ping_3.u_ram.we_in,
    reference.u_acc_ping_2.u_ram.we_in,
    reference.u_acc_ping_1.u_ram.we_in,
    reference.u_acc_ping_0.u_ram.we_in
  };

  assign reference_address = {
    reference.u_acc_pong_3.u_ram.addr_in,
    reference.u_acc_pong_2.u_ram.addr_in,
    reference.u_acc_pong_1.u_ram.addr_in,
    reference.u_acc_pong_0.u_ram.addr_in,
    reference.u_acc_ping_3.u_ram.addr_in,
    reference.u_acc_ping_2.u_ram.addr_in,
    reference.u_acc_ping_1.u_ram.addr_in,
    reference.u_acc_ping_0.u_ram.addr_in
  };

  assign reference_wdata = {
    reference.u_acc_pong_3.u_ram.wd_in,
    reference.u_acc_pong_2.u_ram.wd_in,
    reference.u_acc_pong_1.u_ram.wd_in,
    reference.u_acc_pong_0.u_ram.wd_in,
    reference.u_acc_ping_3.u_ram.wd_in,
    reference.u_acc_ping_2.u_ram.wd_in,
    reference.u_acc_ping_1.u_ram.wd_in,
    reference.u_acc_ping_0.u_ram.wd_in
  };

  // A macro only sees its pins at its own clock edge with chip enable, so
  // the address and write data are compared where they are used.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    always_comb
      if (started) begin
        assert (macro_clk[m] == reference_clk[m]);
        assert (macro_ce[m] == reference_ce[m]);
        if (reference_ce[m]) begin
          assert (macro_we[m] == reference_we[m]);
          assert (macro_address[m] == reference_address[m]);
          if (reference_we[m])
            assert (macro_wdata[m] == reference_wdata[m]);
        end
        assert (macro_open[m] == reference_open[m]);
      end
  end

  // Invariants up to the multipliers. The registers that both averagers
  // share are equal wherever their stage holds a valid beat, and the operand
  // copy equals the sums in every write whose product is captured.
  logic capture_used;

  assign capture_used = reference.acc_write_valid & reference.last_repeat;

  always_comb
    if (reset_done) begin
      assert (dut.issue_valid == reference.issue_valid);
      assert (dut.fetch_valid == reference.fetch_valid);
      assert (dut.add_valid == reference.add_valid);
      assert (dut.acc_write_valid == reference.acc_write_valid);
      assert (dut.product_valid == reference.product_valid);
      assert (dut.scaled_valid == reference.scaled_valid);
      assert (dut.rounded_valid == reference.rounded_valid);
      assert (dut.beat_count == reference.beat_count);
      assert (dut.write_bank == reference.write_bank);
      assert (dut.first_repeat == reference.first_repeat);
      assert (dut.last_repeat == reference.last_repeat);
      assert (dut.power_shift == reference.power_shift);
      assert (dut.scale == reference.scale);
      assert (dut.u_accumulate_gate.u_icg.open_latch == reference.u_accumulate_gate.u_icg.open_latch);
      assert (dut.u_scale_gate.u_icg.open_latch == reference.u_scale_gate.u_icg.open_latch);

      if (reference.issue_valid) begin
        assert (dut.issue_index == reference.issue_index);
        assert (dut.issue_i == reference.issue_i);
        assert (dut.issue_q == reference.issue_q);
        assert (dut.issue_power == reference.issue_power);
      end

      if (reference.fetch_valid) begin
        assert (dut.fetch_index == reference.fetch_index);
        assert (dut.fetch_i == reference.fetch_i);
        assert (dut.fetch_q == reference.fetch_q);
        assert (dut.fetch_term == reference.fetch_term);
        assert (dut.fetch_term_large == reference.fetch_term_large);
      end

      if (reference.add_valid) begin
        assert (dut.add_index == reference.add_index);
        assert (dut.add_i == reference.add_i);
        assert (dut.add_q == reference.add_q);
        assert (dut.add_term == reference.add_term);
        assert (dut.add_term_large == reference.add_term_large);
        assert (dut.previous_word == reference.previous_word);
      end

      if (reference.acc_write_valid) begin
        assert (dut.write_index == reference.write_index);
        assert (dut.sum_i == reference.sum_i);
        assert (dut.sum_q == reference.sum_q);
        assert (dut.sum_power == reference.sum_power);
        assert (dut.incoh_saturated == reference.incoh_saturated);
      end

      if (capture_used) begin
        assert (dut.operand_i == reference.sum_i);
        assert (dut.operand_q == reference.sum_q);
        assert (dut.operand_power == reference.sum_power);
      end
    end

  // Multiplication is a function, so equal operands give equal products.
  // The assumptions below state just that, and hold in every state. Each
  // product is written exactly as its averager forms it, so that prep merges
  // it with that multiplier, and the solver never has to compare two
  // multipliers bit by bit.
  for (genvar k = 0; k < 4; k++) begin : g_coherent
    logic signed [26:0] low;
    logic signed [26:0] middle;
    logic signed [25:0] high;
    logic signed [26:0] reference_low;
    logic signed [26:0] reference_middle;
    logic signed [25:0] reference_high;

    assign low = $signed(dut.coherent[k]) * dut.coherent_product[k].scale_low;
    assign middle = $signed(dut.coherent[k]) * dut.coherent_product[k].scale_middle;
    assign high = $signed(dut.coherent[k]) * dut.coherent_product[k].scale_high;
    assign reference_low = $signed(reference.coherent[k]) * reference.coherent_product[k].scale_low;
    assign reference_middle = $signed(reference.coherent[k]) * reference.coherent_product[k].scale_middle;
    assign reference_high = $signed(reference.coherent[k]) * reference.coherent_product[k].scale_high;

    always_comb
      if (dut.coherent[k] == reference.coherent[k] && dut.scale[k] == reference.scale[k]) begin
        assume (low == reference_low);
        assume (middle == reference_middle);
        assume (high == reference_high);
      end
  end

  for (genvar b = 0; b < 2; b++) begin : g_power
    logic [27:0] low;
    logic [27:0] middle;
    logic [26:0] high;
    logic [27:0] reference_low;
    logic [27:0] reference_middle;
    logic [26:0] reference_high;

    assign low = dut.operand_power[b] * dut.scale[4+b][5:0];
    assign middle = dut.operand_power[b] * dut.scale[4+b][11:6];
    assign high = dut.operand_power[b] * dut.scale[4+b][16:12];
    assign reference_low = reference.sum_power[b] * reference.scale[4+b][5:0];
    assign reference_middle = reference.sum_power[b] * reference.scale[4+b][11:6];
    assign reference_high = reference.sum_power[b] * reference.scale[4+b][16:12];

    always_comb
      if (dut.operand_power[b] == reference.sum_power[b] && dut.scale[4+b] == reference.scale[4+b]) begin
        assume (low == reference_low);
        assume (middle == reference_middle);
        assume (high == reference_high);
      end
  end

  // invariants from the multipliers on
  always_comb
    if (reset_done) begin
      if (reference.product_valid) begin
        assert (dut.coherent_low == reference.coherent_low);
        assert (dut.coherent_middle == reference.coherent_middle);
        assert (dut.coherent_high == reference.coherent_high);
        assert (dut.power_low == reference.power_low);
        assert (dut.power_middle == reference.power_middle);
        assert (dut.power_high == reference.power_high);
        assert (dut.product_saturated == reference.product_saturated);
      end

      if (reference.scaled_valid) begin
        assert (dut.coherent_scaled == reference.coherent_scaled);
        assert (dut.power_scaled == reference.power_scaled);
        assert (dut.scaled_saturated == reference.scaled_saturated);
      end

      if (reference.rounded_valid) begin
        assert (dut.coherent_rounded == reference.coherent_rounded);
        assert (dut.power_rounded == reference.power_rounded);
        assert (dut.rounded_saturated == reference.rounded_saturated);
      end
    end

endmodule
