module cordic_rotation (
  input  logic [16:0]        stage_clk,
  input  logic [15:0]        phase,
  output logic signed [17:0] cosine,
  output logic signed [17:0] sine
);

  localparam int ITERATIONS = 16;

  // atan(2^-i) in 2^18 units a turn
  function automatic logic signed [16:0] angle(int i);
    case (i)
      0: angle = 17'sd32768;
      1: angle = 17'sd19344;
      2: angle = 17'sd10221;
      3: angle = 17'sd5188;
      4: angle = 17'sd2604;
      5: angle = 17'sd1303;
      6: angle = 17'sd652;
      7: angle = 17'sd326;
      8: angle = 17'sd163;
      9: angle = 17'sd81;
      10: angle = 17'sd41;
      11: angle = 17'sd20;
      12: angle = 17'sd10;
      13: angle = 17'sd5;
      14: angle = 17'sd3;
      default: angle = 17'sd1;
    endcase
  endfunction

  // 2^16 over the gain of 16 iterations
  localparam logic signed [17:0] X_START = 18'sd39797;

  // t, the offset from the nearest axis, is phase[13:0] read as signed
  logic signed [16:0] z_start;
  logic [1:0]         quadrant_start;

  assign z_start = {phase[13], phase[13:0], 2'b00};
  assign quadrant_start = phase[15:14] + {1'b0, phase[13]};

  // The start vector is constant and the first two turns depend on the sign
  // of t alone, so those iterations keep their turn directions and not x and
  // y, which would be constant or copies of one bit.
  localparam int TURN_ITERATIONS = 2;

  // x and y after the given turns, the first turn in the highest bit
  function automatic logic signed [35:0] turned_start(int count, logic [TURN_ITERATIONS-1:0] turn);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;

    x = X_START;
    y = '0;
    for (int j = 0; j < count; j++) begin
      x_shifted = x >>> j;
      y_shifted = y >>> j;
      if (!turn[count-1-j]) begin
        x = x - y_shifted;
        y = y + x_shifted;
      end else begin
        x = x + y_shifted;
        y = y - x_shifted;
      end
    end
    return {x, y};
  endfunction

  for (genvar i = 0; i < TURN_ITERATIONS; i++) begin : g_turn
    logic [i:0] turn;

    if (i == 0) begin : g_in
      always_ff @(posedge stage_clk[i])
        turn <= z_start[16];
    end else begin : g_in
      always_ff @(posedge stage_clk[i])
        turn <= {g_turn[i-1].turn, g_iteration[i-1].g_z.z[16]};
    end
  end

  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic [1:0]         quadrant;
    logic signed [16:0] z_prev;
    logic [1:0]         quadrant_prev;

    if (i == 0) begin : g_in
      assign z_prev = z_start;
      assign quadrant_prev = quadrant_start;
    end else begin : g_in
      assign z_prev = g_iteration[i-1].g_z.z;
      assign quadrant_prev = g_iteration[i-1].quadrant;
    end

    always_ff @(posedge stage_clk[i])
      quadrant <= quadrant_prev;

    // the turn directions stand in for x and y up to here
    if (i >= TURN_ITERATIONS) begin : g_xy
      logic signed [17:0] x;
      logic signed [17:0] y;
      logic signed [17:0] x_prev;
      logic signed [17:0] y_prev;

      if (i == TURN_ITERATIONS) begin : g_in
        assign {x_prev, y_prev} = turned_start(i, g_turn[i-1].turn);
      end else begin : g_in
        assign x_prev = g_iteration[i-1].g_xy.x;
        assign y_prev = g_iteration[i-1].g_xy.y;
      end

      always_ff @(posedge stage_clk[i])
        if (!z_prev[16]) begin
          x <= x_prev - (y_prev >>> i);
          y <= y_prev + (x_prev >>> i);
        end else begin
          x <= x_prev + (y_prev >>> i);
          y <= y_prev - (x_prev >>> i);
        end
    end

    // The first z lies within an eighth of a turn of zero, so its top two
    // bits are equal and only the lower one is kept. The last iteration
    // leaves z unused.
    if (i == 0) begin : g_z
      logic signed [16:0] z;
      logic signed [15:0] z_kept;

      always_ff @(posedge stage_clk[i])
        if (!z_prev[16])
          z_kept <= 16'(z_prev - angle(i));
        else
          z_kept <= 16'(z_prev + angle(i));

      assign z = {z_kept[15], z_kept};
    end else if (i < ITERATIONS - 1) begin : g_z
      logic signed [16:0] z;

      always_ff @(posedge stage_clk[i]) begin
        if (!z_prev[16])
          z <= z_prev - angle(i);
        else
          z <= z_prev + angle(i);
      end
    end
  end

  // quadrant map
  logic signed [17:0] x_last;
  logic signed [17:0] y_last;

  assign x_last = g_iteration[ITERATIONS-1].g_xy.x;
  assign y_last = g_iteration[ITERATIONS-1].g_xy.y;

  always_ff @(posedge stage_clk[ITERATIONS]) begin
    case (g_iteration[ITERATIONS-1].quadrant)
      2'd0: begin
        cosine <= x_last;
        sine <= y_last;
      end
      2'd1: begin
        cosine <= -y_last;
        sine <= x_last;
      end
      2'd2: begin
        cosine <= -x_last;
        sine <= -y_last;
      end
      default: begin
        cosine <= y_last;
        sine <= -x_last;
      end
    endcase
  end

endmodule
