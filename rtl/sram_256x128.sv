module sram_256x128 (
  input  logic           clk,
  input  logic           test_enable,
  input  logic           ce,
  input  logic           we,
  input  logic [7:0]     addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro draws its clock energy on every edge, chip enable or not, so
  // it is clocked only in its access cycles. It holds nothing that a reset
  // must clear, so the reset does not open the gate.
  logic ram_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
