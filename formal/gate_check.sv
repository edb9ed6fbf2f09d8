module gate_check (
  input logic step,
  input logic checking,
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic macro_clk
);

  // values in the step before, the last one the gate's latch sees before a
  // rising edge
  logic clk_before;
  logic open_before;
  logic macro_clk_before;

  always @(posedge step) begin
    clk_before <= clk;
    open_before <= enable || test_enable;
    macro_clk_before <= macro_clk;
  end

  // the macro clock rises with clk exactly when the gate was open, and at no other time
  always_comb
    if (checking) begin
      if (clk && !clk_before)
        assert ((macro_clk && !macro_clk_before) == open_before);
      else
        assert (!(macro_clk && !macro_clk_before));
    end

endmodule
