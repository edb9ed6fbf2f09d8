module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out
);

  logic [1:0] stage;

  always_ff @(posedge clk)
    stage <= {stage[0], rst_in_n};

  // the tester drives the reset directly while scan_mode is high
  assign rst_out = scan_mode ? ~rst_in_n : ~stage[1];

endmodule
