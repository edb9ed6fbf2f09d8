module start_window #(
  parameter int PLACES = 4,
  parameter int HOLD = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  output logic room
);

  // Places are taken in turn, as in the context queue, and each one is held
  // for HOLD cycles.
  logic [$clog2(PLACES)-1:0]          tail = '0;
  logic [PLACES-1:0][$clog2(HOLD)-1:0] left = '0;

  assign room = left[tail] == '0;

  always_ff @(posedge clk)
    if (rst)
      tail <= '0;
    else if (start && room)
      tail <= tail + 1'b1;

  for (genvar p = 0; p < PLACES; p++) begin : g_place
    always_ff @(posedge clk)
      if (rst)
        left[p] <= '0;
      else if (start && room && tail == p)
        left[p] <= ($clog2(HOLD))'(HOLD - 1);
      else if (left[p] != '0)
        left[p] <= left[p] - 1'b1;
  end

endmodule
