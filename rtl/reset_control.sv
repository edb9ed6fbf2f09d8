module reset_control (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axi_aclk,
  input  logic s_axi_aresetn,
  input  logic scan_mode,
  output logic core_rst_req,
  output logic core_rst,
  output logic axi_rst
);

  logic       core_sync;
  logic       axi_sync;
  logic [4:0] core_delay;

  reset_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_sync)
  );

  reset_sync u_axi_sync (
    .clk       (s_axi_aclk),
    .rst_in_n  (s_axi_aresetn),
    .scan_mode (scan_mode),
    .rst_out   (axi_sync)
  );

  // The slave's handshake registers also clear on the first edge that sees
  // the raw AXI reset, because BVALID and RVALID must be low during reset.
  // The synchronizer still holds the slave in reset for two edges after the
  // release.
  assign axi_rst = axi_sync | ~s_axi_aresetn;

  // The AXI side sees the request four cycles before the core enters reset,
  // so that it stops accepting before the logic behind it is cleared. Both
  // fall on the same edge.
  always_ff @(posedge clk)
    core_delay <= {core_delay[3:0], 1'b1} & {5{core_sync}};

  assign core_rst_req = core_delay[0];

  // the tester drives the core reset directly
  assign core_rst = scan_mode ? core_sync : core_delay[4];

endmodule
