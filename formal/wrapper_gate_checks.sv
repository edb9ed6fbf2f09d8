module wrapper_gate_checks (
  input logic         step,
  input logic         ce_128,
  input logic         test_enable_128,
  input logic         we_128,
  input logic [7:0]   addr_128,
  input logic [127:0] wdata_128,
  input logic         ce_64,
  input logic         test_enable_64,
  input logic         we_64,
  input logic [7:0]   addr_64,
  input logic [63:0]  wdata_64
);

  // clk toggles in every formal step. The step is a port so that the script
  // can give the registers on it the global clock.
  logic clk = 1'b0;
  logic checking = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
    checking <= 1'b1;
  end

  // The wrapper inputs are free in every step, in the high phase of clk too,
  // so the gate must hold its enable through that phase.
  logic [127:0] rdata_128;
  logic [63:0]  rdata_64;

  sram_256x128 u_sram_128 (
    .clk         (clk),
    .test_enable (test_enable_128),
    .ce          (ce_128),
    .we          (we_128),
    .addr        (addr_128),
    .wdata       (wdata_128),
    .rdata       (rdata_128)
  );

  sram_256x64 u_sram_64 (
    .clk         (clk),
    .test_enable (test_enable_64),
    .ce          (ce_64),
    .we          (we_64),
    .addr        (addr_64),
    .wdata       (wdata_64),
    .rdata       (rdata_64)
  );

  gate_check u_check_128 (
    .step        (step),
    .checking    (checking),
    .clk         (clk),
    .enable      (ce_128),
    .test_enable (test_enable_128),
    .macro_clk   (u_sram_128.u_ram.clk)
  );

  gate_check u_check_64 (
    .step        (step),
    .checking    (checking),
    .clk         (clk),
    .enable      (ce_64),
    .test_enable (test_enable_64),
    .macro_clk   (u_sram_64.u_ram.clk)
  );

endmodule
