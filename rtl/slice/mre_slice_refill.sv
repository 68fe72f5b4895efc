// Refill and burst of one bucket, from the elapsed time to the update stage.
module mre_slice_refill (
  input  logic            clk,
  input  logic            copy,                      // slot between edges 7 and 8 is a copy
  input  logic [6:0]      select,                    // forwarding select, bit 0 memory
  input  logic [7:0]      stamp_now,
  input  logic [7:0]      stamp_memory,
  input  logic [6:1][7:0] stamp_ahead,               // stamps written by the slots 1 to 6 ahead
  input  logic            full_memory,
  input  logic [15:0]     rate,
  input  logic [10:0]     burst,                     // exponent [10:7], mantissa [6:0]
  input  logic [13:0]     length,
  output logic [7:0]      stamp_source,
  output logic [19:0]     refill,
  output logic            full,
  output logic [19:0]     burst_bytes,
  output logic [19:0]     burst_less_length,
  output logic            burst_covers_length
);

  localparam logic [19:0] TOKENS_MAX = 20'hFFFFF;

  logic [7:0]  elapsed;
  logic [23:0] product_sum;
  logic [23:0] product_carry;

  logic        copy_q;
  logic        full_q;
  logic [23:0] product_sum_q;
  logic [23:0] product_carry_q;
  logic [10:0] burst_q;
  logic [13:0] length_q;

  logic [23:0] refill_wide;
  logic [21:0] burst_shifted;
  logic [19:0] burst_limit;
  logic [20:0] burst_margin;

  // ELAPSED UNITS
  always_comb begin
    stamp_source = {8{select[0]}} & stamp_memory;
    for (int distance = 1; distance <= 6; distance++) begin
      stamp_source = stamp_source | ({8{select[distance]}} & stamp_ahead[distance]);
    end
  end

  // Only copies refill, so every other slot passes its tokens through unchanged.
  assign elapsed = copy ? (stamp_now - stamp_source) : 8'd0;

  // PRODUCT, CARRY-SAVE AT EDGE 8
  mre_slice_product u_product (
    .elapsed(elapsed),
    .rate(rate),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  always_ff @(posedge clk) begin
    copy_q <= copy;
    full_q <= copy && select[0] && full_memory;
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    burst_q <= burst;
    length_q <= length;
  end

  // REFILL RESOLVED AND CLAMPED
  // A refill of 2^20 or more fills any bucket, so it is clamped to the token range.
  assign refill_wide = product_sum_q + product_carry_q;

  // BURST AND ITS MARGIN OVER THE LENGTH
  assign burst_shifted = 22'(burst_q[6:0]) << burst_q[10:7];

  // Other slots get the largest burst, so that their tokens never saturate.
  always_comb begin
    burst_limit = TOKENS_MAX;
    if (copy_q && (burst_shifted[21:20] == 2'd0)) begin
      burst_limit = burst_shifted[19:0];
    end
  end

  assign burst_margin = {1'b0, burst_limit} - 21'(length_q);

  // EDGE 9
  always_ff @(posedge clk) begin
    refill <= (refill_wide[23:20] != 4'd0) ? TOKENS_MAX : refill_wide[19:0];
    full <= full_q;
    burst_bytes <= burst_limit;
    burst_less_length <= burst_margin[19:0];
    burst_covers_length <= !burst_margin[20];
  end

endmodule
