// Release 1.1's averager, kept unchanged as the reference for the operand
// isolation proof.
module averager_reference
  import avg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         test_enable,

  input  logic                         rot_load,
  input  ctx_t                         rot_ctx,

  input  logic                         rot_valid,
  input  logic                         rot_first,
  input  logic                         rot_last,
  input  logic signed [1:0][ROT_W-1:0] rot_i,
  input  logic signed [1:0][ROT_W-1:0] rot_q,
  input  logic [1:0][POWER_W-1:0]      rot_power,

  output logic                         out_valid,
  output logic [95:0]                  out_data,
  output logic                         ev_incoh_sat
);

  // 1/N by repeat index
  logic [16:0] scale_table;

  always_comb
    case (rot_ctx.repeat_index)
      4'd0:    scale_table = 17'd65536;
      4'd1:    scale_table = 17'd32768;
      4'd2:    scale_table = 17'd21845;
      4'd3:    scale_table = 17'd16384;
      4'd4:    scale_table = 17'd13107;
      4'd5:    scale_table = 17'd10923;
      4'd6:    scale_table = 17'd9362;
      4'd7:    scale_table = 17'd8192;
      4'd8:    scale_table = 17'd7282;
      4'd9:    scale_table = 17'd6554;
      4'd10:   scale_table = 17'd5958;
      4'd11:   scale_table = 17'd5461;
      4'd12:   scale_table = 17'd5041;
      4'd13:   scale_table = 17'd4681;
      4'd14:   scale_table = 17'd4369;
      default: scale_table = 17'd4096;
    endcase

  // context of the running replay
  logic        write_bank;
  logic        first_repeat;
  logic        last_repeat;
  logic [3:0]  power_shift;

  always_ff @(posedge clk)
    if (rot_load) begin
      write_bank <= rot_ctx.repeat_index[0];
      first_repeat <= rot_ctx.first_repeat;
      last_repeat <= rot_ctx.last_repeat;
      power_shift <= rot_ctx.power_shift;
    end


  // beat count
  logic [9:0] beat_count;
  logic [9:0] beat_index;

  assign beat_index = rot_first ? 10'd0 : beat_count;

  always_ff @(posedge clk)
    if (rst)
      beat_count <= '0;
    else if (rot_valid)
      beat_count <= beat_index + 10'd1;

  // stage valids
  logic issue_valid;
  logic fetch_valid;
  logic add_valid;
  logic acc_write_valid;
  logic product_valid;
  logic scaled_valid;
  logic rounded_valid;

  always_ff @(posedge clk)
    if (rst) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
      acc_write_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      rounded_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      issue_valid <= rot_valid;
      fetch_valid <= issue_valid;
      add_valid <= fetch_valid;
      acc_write_valid <= add_valid;
      product_valid <= acc_write_valid & last_repeat;
      scaled_valid <= product_valid;
      rounded_valid <= scaled_valid;
      out_valid <= rounded_valid;
    end

  // clock gates
  logic accumulate_enable;
  logic accumulate_clk;
  logic scale_enable;
  logic scale_clk;

  assign accumulate_enable = rst | rot_valid | issue_valid | fetch_valid | add_valid;
  assign scale_enable = rst | rot_load | (acc_write_valid & last_repeat) | product_valid | scaled_valid | rounded_valid;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (test_enable),
    .gated_clk   (scale_clk)
  );

  // One copy of the scale for each of the six products. A single register
  // fanned out through a buffer tree to all multipliers and missed setup,
  // so the copies carry keep attributes against register merging. They are
  // clocked by the scale gate, which also opens on the load, so that they
  // share the clock branch of the products.
  logic [5:0][16:0] scale;

  for (genvar k = 0; k < 6; k++) begin : scale_copy
    (* keep *)
    always_ff @(posedge scale_clk)
      if (rot_load)
        scale[k] <= scale_table;
  end

  // issue stage
  logic [9:0]                  issue_index;
  logic signed [1:0][ROT_W-1:0] issue_i;
  logic signed [1:0][ROT_W-1:0] issue_q;
  logic [1:0][POWER_W-1:0]     issue_power;

  always_ff @(posedge accumulate_clk) begin
    issue_index <= beat_index;
    issue_i <= rot_i;
    issue_q <= rot_q;
    issue_power <= rot_power;
  end

  // fetch stage, power scaled while the read is in flight
  logic [9:0]                   fetch_index;
  logic signed [1:0][ROT_W-1:0] fetch_i;
  logic signed [1:0][ROT_W-1:0] fetch_q;
  logic [1:0][INC_W-1:0]        fetch_term;
  logic [1:0]                   fetch_term_large;

  for (genvar b = 0; b < 2; b++) begin : shift
    logic [POWER_W-1:0] shifted;

    assign shifted = issue_power[b] >> power_shift;

    always_ff @(posedge accumulate_clk) begin
      fetch_term[b] <= shifted[INC_W-1:0];
      fetch_term_large[b] <= |shifted[POWER_W-1:INC_W];
    end
  end

  always_ff @(posedge accumulate_clk) begin
    fetch_index <= issue_index;
    fetch_i <= issue_i;
    fetch_q <= issue_q;
  end

  // accumulator macros
  logic         read_enable;
  logic [7:0]   read_address;
  logic [1:0]   read_slot;
  logic [9:0]   write_index;
  logic [7:0]   write_address;
  logic [1:0]   write_slot;
  logic [127:0] write_word;

  assign read_enable = issue_valid & ~first_repeat;
  assign read_address = issue_index[9:2];
  assign read_slot = issue_index[1:0];
  assign write_address = write_index[9:2];
  assign write_slot = write_index[1:0];

  // Reads and writes take their banks from the same context register, so
  // in any one cycle they never meet on one bank, even while a replay that
  // was cut short still drains its writes.
  logic           ping_we;
  logic           pong_we;
  logic [7:0]     ping_address;
  logic [7:0]     pong_address;
  logic [3:0]     ping_ce;
  logic [3:0]     pong_ce;
  logic [3:0][127:0] ping_rdata;
  logic [3:0][127:0] pong_rdata;

  assign ping_we = ~write_bank;
  assign pong_we = write_bank;
  assign ping_address = ping_we ? write_address : read_address;
  assign pong_address = pong_we ? write_address : read_address;

  for (genvar m = 0; m < 4; m++) begin : slot
    logic read_here;
    logic write_here;

    assign read_here = read_enable & (read_slot == m);
    assign write_here = acc_write_valid & (write_slot == m);
    assign ping_ce[m] = ping_we ? write_here : read_here;
    assign pong_ce[m] = pong_we ? write_here : read_here;
  end

  sram_256x128 u_acc_ping_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ping_ce[0]),
    .we          (ping_we),
    .addr        (ping_address),
    .wdata       (write_word),
    .rdata       (ping_rdata[0])
  );

  sram_256x128 u_acc_ping_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ping_ce[1]),
    .we          (ping_we),
    .addr        (ping_address),
    .wdata       (write_word),
    .rdata       (ping_rdata[1])
  );

  sram_256x128 u_acc_ping_2 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ping_ce[2]),
    .we          (ping_we),
    .addr        (ping_address),
    .wdata       (write_word),
    .rdata       (ping_rdata[2])
  );

  sram_256x128 u_acc_ping_3 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ping_ce[3]),
    .we          (ping_we),
    .addr        (ping_address),
    .wdata       (write_word),
    .rdata       (ping_rdata[3])
  );

  sram_256x128 u_acc_pong_0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (pong_ce[0]),
    .we          (pong_we),
    .addr        (pong_address),
    .wdata       (write_word),
    .rdata       (pong_rdata[0])
  );

  sram_256x128 u_acc_pong_1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (pong_ce[1]),
    .we          (pong_we),
    .addr        (pong_address),
    .wdata       (write_word),
    .rdata       (pong_rdata[1])
  );

  sram_256x128 u_acc_pong_2 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (pong_ce[2]),
    .we          (pong_we),
    .addr        (pong_address),
    .wdata       (write_word),
    .rdata       (pong_rdata[2])
  );

  sram_256x128 u_acc_pong_3 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (pong_ce[3]),
    .we          (pong_we),
    .addr        (pong_address),
    .wdata       (write_word),
    .rdata       (pong_rdata[3])
  );

  // read data, bank mux in the channel and slot mux before the register
  logic [3:0][127:0]            pair_rdata;
  logic [127:0]                 previous_word;
  logic [9:0]                   add_index;
  logic signed [1:0][ROT_W-1:0] add_i;
  logic signed [1:0][ROT_W-1:0] add_q;
  logic [1:0][INC_W-1:0]        add_term;
  logic [1:0]                   add_term_large;

  for (genvar m = 0; m < 4; m++) begin : pair
    assign pair_rdata[m] = ping_we ? pong_rdata[m] : ping_rdata[m];
  end

  always_ff @(posedge accumulate_clk) begin
    previous_word <= pair_rdata[fetch_index[1:0]];
    add_index <= fetch_index;
    add_i <= fetch_i;
    add_q <= fetch_q;
    add_term <= fetch_term;
    add_term_large <= fetch_term_large;
  end

  // read-add-write
  logic signed [1:0][COH_W-1:0] sum_i;
  logic signed [1:0][COH_W-1:0] sum_q;
  logic [1:0][INC_W-1:0]        sum_power;
  logic [1:0]                   incoh_saturated;

  for (genvar b = 0; b < 2; b++) begin : accumulate
    logic signed [COH_W-1:0] previous_i;
    logic signed [COH_W-1:0] previous_q;
    logic [INC_W-1:0]        previous_power;
    logic [INC_W:0]          power_total;

    assign previous_i = first_repeat ? '0 : previous_word[64*b +: COH_W];
    assign previous_q = first_repeat ? '0 : previous_word[64*b+COH_W +: COH_W];
    assign previous_power = first_repeat ? '0 : previous_word[64*b+2*COH_W +: INC_W];
    assign power_total = previous_power + add_term[b];

    always_ff @(posedge accumulate_clk) begin
      sum_i[b] <= previous_i + $signed(add_i[b]);
      sum_q[b] <= previous_q + $signed(add_q[b]);
      sum_power[b] <= power_total[INC_W-1:0];
      incoh_saturated[b] <= power_total[INC_W] | add_term_large[b];
    end

    assign write_word[64*b +: 64] = {incoh_saturated[b] ? {INC_W{1'b1}} : sum_power[b], sum_q[b], sum_i[b]};
  end

  always_ff @(posedge accumulate_clk)
    write_index <= add_index;

  assign ev_incoh_sat = acc_write_valid & (|incoh_saturated);

  // 1/N in two stages, the scale split into 6-, 6- and 5-bit parts
  // A saturated incoherent sum scales above 65535 for every N, since R(N) is
  // at least 4096. The multiplier therefore takes the raw sum, and the flag
  // forces the output.
  logic signed [3:0][COH_W-1:0] coherent;
  logic signed [3:0][26:0]      coherent_low;
  logic signed [3:0][26:0]      coherent_middle;
  logic signed [3:0][25:0]      coherent_high;
  logic [1:0][27:0]             power_low;
  logic [1:0][27:0]             power_middle;
  logic [1:0][26:0]             power_high;
  logic [1:0]                   product_saturated;

  assign coherent = {sum_q[1], sum_i[1], sum_q[0], sum_i[0]};

  for (genvar k = 0; k < 4; k++) begin : coherent_product
    logic signed [6:0] scale_low;
    logic signed [6:0] scale_middle;
    logic signed [5:0] scale_high;

    assign scale_low = $signed({1'b0, scale[k][5:0]});
    assign scale_middle = $signed({1'b0, scale[k][11:6]});
    assign scale_high = $signed({1'b0, scale[k][16:12]});

    always_ff @(posedge scale_clk) begin
      coherent_low[k] <= $signed(coherent[k]) * scale_low;
      coherent_middle[k] <= $signed(coherent[k]) * scale_middle;
      coherent_high[k] <= $signed(coherent[k]) * scale_high;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : power_product
    always_ff @(posedge scale_clk) begin
      power_low[b] <= sum_power[b] * scale[4+b][5:0];
      power_middle[b] <= sum_power[b] * scale[4+b][11:6];
      power_high[b] <= sum_power[b] * scale[4+b][16:12];
    end
  end

  always_ff @(posedge scale_clk)
    product_saturated <= incoh_saturated;

  // product bits from 2^15 up
  logic signed [3:0][22:0] coherent_scaled;
  logic [1:0][22:0]        power_scaled;
  logic [1:0]              scaled_saturated;

  for (genvar k = 0; k < 4; k++) begin : coherent_sum
    logic signed [37:0] product;

    assign product = ($signed(coherent_high[k]) <<< 12) + ($signed(coherent_middle[k]) <<< 6) + $signed(coherent_low[k]);

    always_ff @(posedge scale_clk)
      coherent_scaled[k] <= product[37:15];
  end

  for (genvar b = 0; b < 2; b++) begin : power_sum
    logic [37:0] product;

    assign product = (power_high[b] << 12) + (power_middle[b] << 6) + power_low[b];

    always_ff @(posedge scale_clk)
      power_scaled[b] <= product[37:15];
  end

  always_ff @(posedge scale_clk)
    scaled_saturated <= product_saturated;

  // rounding
  logic signed [3:0][21:0] coherent_rounded;
  logic [1:0][21:0]        power_rounded;
  logic [1:0]              rounded_saturated;

  for (genvar k = 0; k < 4; k++) begin : coherent_round
    logic signed [22:0] half_up;

    assign half_up = $signed(coherent_scaled[k]) + 23'sd1;

    always_ff @(posedge scale_clk)
      coherent_rounded[k] <= half_up[22:1];
  end

  for (genvar b = 0; b < 2; b++) begin : power_round
    logic [22:0] half_up;

    assign half_up = power_scaled[b] + 23'd1;

    always_ff @(posedge scale_clk) begin
      power_rounded[b] <= half_up[22:1];
      rounded_saturated[b] <= scaled_saturated[b];
    end
  end

  // saturation and output register
  function automatic logic [15:0] clamp(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    else if (value < -22'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  for (genvar b = 0; b < 2; b++) begin : saturate
    logic [15:0] power_out;

    assign power_out = (rounded_saturated[b] | (|power_rounded[b][21:16])) ? 16'hffff : power_rounded[b][15:0];

    always_ff @(posedge scale_clk)
      out_data[48*b +: 48] <= {power_out, clamp(coherent_rounded[2*b+1]), clamp(coherent_rounded[2*b])};
  end

endmodule
