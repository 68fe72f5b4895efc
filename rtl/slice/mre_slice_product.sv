// Product of an elapsed time and a rate, left in carry-save form.
module mre_slice_product (
  input  logic [7:0]  elapsed,
  input  logic [15:0] rate,
  output logic [23:0] product_sum,
  output logic [23:0] product_carry
);

  logic [23:0] partial [8];
  logic [23:0] level1_sum [2];
  logic [23:0] level1_carry [2];
  logic [23:0] level2_sum [2];
  logic [23:0] level2_carry [2];
  logic [23:0] level3_sum;
  logic [23:0] level3_carry;

  function automatic logic [23:0] half_sum(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] carry_out(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [22:0] majority;
    majority = (a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]);
    return {majority, 1'b0};
  endfunction

  // PARTIAL PRODUCTS
  for (genvar row = 0; row < 8; row++) begin : gen_partial
    assign partial[row] = elapsed[row] ? (24'(rate) << row) : 24'd0;
  end

  // REDUCTION, EIGHT ROWS TO TWO
  // The product stays below 2^24, so every row can drop what carries past bit 23.
  assign level1_sum[0] = half_sum(partial[0], partial[1], partial[2]);
  assign level1_carry[0] = carry_out(partial[0], partial[1], partial[2]);
  assign level1_sum[1] = half_sum(partial[3], partial[4], partial[5]);
  assign level1_carry[1] = carry_out(partial[3], partial[4], partial[5]);

  assign level2_sum[0] = half_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = carry_out(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = half_sum(level1_carry[1], partial[6], partial[7]);
  assign level2_carry[1] = carry_out(level1_carry[1], partial[6], partial[7]);

  assign level3_sum = half_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry = carry_out(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign product_sum = half_sum(level3_sum, level3_carry, level2_carry[1]);
  assign product_carry = carry_out(level3_sum, level3_carry, level2_carry[1]);

endmodule
