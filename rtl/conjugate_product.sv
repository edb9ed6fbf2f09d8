module conjugate_product (
  input  logic               clk,
  input  logic [31:0]        x,
  input  logic [31:0]        y,
  output logic signed [32:0] re,
  output logic signed [32:0] im
);

  localparam int WIDTH = 33;

  // Each row's sign extension is replaced by its inverted sign bit plus
  // -2^16 at the row's weight. Those weights add up to 0x5555_0000 for one
  // product, and every heap holds two products.
  localparam logic [WIDTH-1:0] SIGN_OFFSET = 33'h0 - 33'h0_AAAA_0000;

  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } pair_t;

  // radix-4 digits of a, one of -2 .. 2 each, as one, two and negate flags
  function automatic logic [23:0] booth_encode(logic [15:0] a);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  negate;
    bits = {a, 1'b0};
    for (int j = 0; j < 8; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j]) | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      negate[j] = bits[2*j+2];
    end
    return {one, two, negate};
  endfunction

  // partial product of digit j and c, without its negation bit
  function automatic logic [WIDTH-1:0] booth_row(logic [15:0] c, logic one, logic two, logic negate, int j);
    logic [16:0] magnitude;
    logic [16:0] row;
    magnitude = ({17{one}} & {c[15], c}) | ({17{two}} & {c, 1'b0});
    row = magnitude ^ {17{negate}};
    return WIDTH'({~row[16], row[15:0]}) << (2 * j);
  endfunction

  function automatic logic [WIDTH-1:0] negation_bits(logic [7:0] negate);
    logic [WIDTH-1:0] bits;
    bits = '0;
    for (int j = 0; j < 8; j++)
      bits[2*j] = negate[j];
    return bits;
  endfunction

  function automatic pair_t compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    pair_t pair;
    pair.sum = a ^ b ^ c;
    pair.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return pair;
  endfunction

  // digits of the current bin, formed while it waits for the previous bin
  logic [7:0] i_one;
  logic [7:0] i_two;
  logic [7:0] i_negate;
  logic [7:0] q_one;
  logic [7:0] q_two;
  logic [7:0] q_negate;

  always_ff @(posedge clk) begin
    {i_one, i_two, i_negate} <= booth_encode(x[15:0]);
    {q_one, q_two, q_negate} <= booth_encode(x[31:16]);
  end

  // Partial products: re = xI*yI + xQ*yQ and im = xQ*yI - xI*yQ. The
  // subtracted product takes its digits with the opposite sign.
  logic [15:0]            y_i;
  logic [15:0]            y_q;
  logic [17:0][WIDTH-1:0] re_heap;
  logic [17:0][WIDTH-1:0] im_heap;

  assign y_i = y[15:0];
  assign y_q = y[31:16];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      re_heap[j] = booth_row(y_i, i_one[j], i_two[j], i_negate[j], j);
      re_heap[8+j] = booth_row(y_q, q_one[j], q_two[j], q_negate[j], j);
      im_heap[j] = booth_row(y_i, q_one[j], q_two[j], q_negate[j], j);
      im_heap[8+j] = booth_row(y_q, i_one[j], i_two[j], ~i_negate[j], j);
    end
    re_heap[16] = SIGN_OFFSET | negation_bits(i_negate);
    re_heap[17] = negation_bits(q_negate);
    im_heap[16] = SIGN_OFFSET | negation_bits(q_negate);
    im_heap[17] = negation_bits(~i_negate);
  end

  // first stage: 18 rows to 3 in five levels of 3:2 compressors
  function automatic logic [2:0][WIDTH-1:0] reduce(logic [17:0][WIDTH-1:0] heap);
    logic [11:0][WIDTH-1:0] level1;
    logic [7:0][WIDTH-1:0]  level2;
    logic [5:0][WIDTH-1:0]  level3;
    logic [3:0][WIDTH-1:0]  level4;
    logic [2:0][WIDTH-1:0]  rows;
    pair_t pair;
    for (int k = 0; k < 6; k++) begin
      pair = compress(heap[3*k], heap[3*k+1], heap[3*k+2]);
      level1[2*k] = pair.sum;
      level1[2*k+1] = pair.carry;
    end
    for (int k = 0; k < 4; k++) begin
      pair = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
      level2[2*k] = pair.sum;
      level2[2*k+1] = pair.carry;
    end
    for (int k = 0; k < 2; k++) begin
      pair = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
      level3[2*k] = pair.sum;
      level3[2*k+1] = pair.carry;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int k = 0; k < 2; k++) begin
      pair = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
      level4[2*k] = pair.sum;
      level4[2*k+1] = pair.carry;
    end
    pair = compress(level4[0], level4[1], level4[2]);
    rows[0] = pair.sum;
    rows[1] = pair.carry;
    rows[2] = level4[3];
    return rows;
  endfunction

  logic [2:0][WIDTH-1:0] re_rows;
  logic [2:0][WIDTH-1:0] im_rows;

  always_ff @(posedge clk) begin
    re_rows <= reduce(re_heap);
    im_rows <= reduce(im_heap);
  end

  // second stage: the last level and the carry-propagate add
  function automatic logic [WIDTH-1:0] resolve(logic [2:0][WIDTH-1:0] rows);
    pair_t pair;
    pair = compress(rows[0], rows[1], rows[2]);
    return pair.sum + pair.carry;
  endfunction

  always_ff @(posedge clk) begin
    re <= resolve(re_rows);
    im <= resolve(im_rows);
  end

endmodule
