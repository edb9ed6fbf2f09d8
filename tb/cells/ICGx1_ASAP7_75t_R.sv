// Model of the kit's integrated clock gate for the project's own simulations.
// The enable is latched while the clock is low, so a change of ENA or SE in
// the high phase reaches GCLK only at the next rising edge.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latch;

  always_latch
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule
