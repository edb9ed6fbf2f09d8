module cordic_vectoring (
  input  logic [16:0]        stage_clk,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic signed [19:0] x_out,
  output logic [17:0]        z_out
);

  localparam int ITERATIONS = 16;

  // atan(2^-i) in 2^18 units a turn
  function automatic logic [17:0] angle(int i);
    case (i)
      0: angle = 18'd32768;
      1: angle = 18'd19344;
      2: angle = 18'd10221;
      3: angle = 18'd5188;
      4: angle = 18'd2604;
      5: angle = 18'd1303;
      6: angle = 18'd652;
      7: angle = 18'd326;
      8: angle = 18'd163;
      9: angle = 18'd81;
      10: angle = 18'd41;
      11: angle = 18'd20;
      12: angle = 18'd10;
      13: angle = 18'd5;
      14: angle = 18'd3;
      default: angle = 18'd1;
    endcase
  endfunction

  // fold the left half-plane over by half a turn
  logic signed [19:0] x_wide;
  logic signed [19:0] y_wide;
  logic signed [19:0] x_folded;
  logic signed [19:0] y_folded;
  logic               half_turn;

  assign x_wide = {{2{x_in[15]}}, x_in, 2'b00};
  assign y_wide = {{2{y_in[15]}}, y_in, 2'b00};

  always_ff @(posedge stage_clk[0]) begin
    x_folded <= x_in[15] ? -x_wide : x_wide;
    y_folded <= x_in[15] ? -y_wide : y_wide;
    half_turn <= x_in[15];
  end

  // z of the first iterations is the half turn plus a sum of fixed angles,
  // whose bits are often constant or repeat one another. Those iterations
  // keep their turn directions instead, and the next one forms z from them.
  localparam int TURN_ITERATIONS = 4;

  // z after the given turns, the half turn in the highest bit and the first
  // turn below it
  function automatic logic [17:0] turned_angle(int count, logic [TURN_ITERATIONS:0] turn);
    logic [17:0] z;

    z = {turn[count], 17'd0};
    for (int j = 0; j < count; j++)
      if (!turn[count-1-j])
        z = z + angle(j);
      else
        z = z - angle(j);
    return z;
  endfunction

  for (genvar i = 0; i < TURN_ITERATIONS; i++) begin : g_turn
    logic [i+1:0] turn;

    if (i == 0) begin : g_in
      always_ff @(posedge stage_clk[i+1])
        turn <= {half_turn, y_folded[19]};
    end else begin : g_in
      always_ff @(posedge stage_clk[i+1])
        turn <= {g_turn[i-1].turn, g_iteration[i-1].g_y.y[19]};
    end
  end

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic signed [19:0] x;
    logic signed [19:0] x_prev;
    logic signed [19:0] y_prev;

    if (i == 0) begin : g_in
      assign x_prev = x_folded;
      assign y_prev = y_folded;
    end else begin : g_in
      assign x_prev = g_iteration[i-1].x;
      assign y_prev = g_iteration[i-1].g_y.y;
    end

    always_ff @(posedge stage_clk[i+1])
      if (!y_prev[19])
        x <= x_prev + (y_prev >>> i);
      else
        x <= x_prev - (y_prev >>> i);

    // the turn directions stand in for z up to here
    if (i >= TURN_ITERATIONS) begin : g_z
      logic [17:0] z;
      logic [17:0] z_prev;

      if (i == TURN_ITERATIONS) begin : g_in
        assign z_prev = turned_angle(i, g_turn[i-1].turn);
      end else begin : g_in
        assign z_prev = g_iteration[i-1].g_z.z;
      end

      always_ff @(posedge stage_clk[i+1])
        if (!y_prev[19])
          z <= z_prev + angle(i);
        else
          z <= z_prev - angle(i);
    end

    // the last iteration leaves y unused
    if (i < ITERATIONS - 1) begin : g_y
      logic signed [19:0] y;

      always_ff @(posedge stage_clk[i+1]) begin
        if (!y_prev[19])
          y <= y_prev - (x_prev >>> i);
        else
          y <= y_prev + (x_prev >>> i);
      end
    end
  end

  assign x_out = g_iteration[ITERATIONS-1].x;
  assign z_out = g_iteration[ITERATIONS-1].g_z.z;

endmodule
