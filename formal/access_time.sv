module access_time #(
  parameter int LIMIT = 12
) (
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic out,
  output logic late
);

  // cycles since the last request, while an access is out
  logic [4:0] count = '0;

  always_ff @(posedge clk)
    if (rst || request || !out)
      count <= '0;
    else if (count != 5'd31)
      count <= count + 5'd1;

  assign late = count >= 5'(LIMIT);

endmodule
