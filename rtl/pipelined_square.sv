module pipelined_square (
  input  logic               clk,
  input  logic signed [15:0] value,
  output logic        [30:0] square
);

  // A negative value is squared as its ones' complement c, which fits in 15
  // bits, with 2c + 1 added back. This keeps an incrementer out of the
  // multiplier stage.
  logic        negative;
  logic [14:0] magnitude;

  assign negative = value[15];
  assign magnitude = value[14:0] ^ {15{negative}};

  // squares of a byte from its symmetric partial products
  function automatic logic [15:0] byte_square(logic [7:0] operand);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + (16'(operand[i]) << (2 * i));
      for (int j = i + 1; j < 8; j++)
        sum = sum + (16'(operand[i] & operand[j]) << (i + j + 1));
    end
    return sum;
  endfunction

  // byte products of magnitude = 256 * high + low
  logic [6:0]  high;
  logic [7:0]  low;
  logic [15:0] high_product;
  logic [14:0] cross_product;

  assign high = magnitude[14:8];
  assign low = magnitude[7:0];
  assign high_product = byte_square({1'b0, high});
  assign cross_product = high * low;

  logic [13:0] high_square;
  logic [14:0] cross_term;
  logic [15:0] low_square;
  logic [15:0] correction;

  always_ff @(posedge clk) begin
    high_square <= high_product[13:0];
    cross_term <= cross_product;
    low_square <= byte_square(low);
    correction <= negative ? {magnitude, 1'b1} : 16'd0;
  end

  // The two squares do not overlap, so they join by concatenation.
  always_ff @(posedge clk)
    square <= {1'b0, high_square, low_square} + {7'd0, cross_term, 9'd0} + {15'd0, correction};

endmodule
