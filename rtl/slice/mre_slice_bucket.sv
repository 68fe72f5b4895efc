// Saturation, conform test and both debit results of one bucket in the update stage.
module mre_slice_bucket (
  input  logic [19:0] tokens,
  input  logic [19:0] refill,
  input  logic [19:0] burst_bytes,
  input  logic [19:0] burst_less_length,
  input  logic        burst_covers_length,
  input  logic        full,
  input  logic [13:0] length,
  output logic        conform,
  output logic [19:0] kept,                          // tokens if the copy takes nothing
  output logic [19:0] debited                        // tokens if the copy takes its length
);

  logic [21:0] tokens_wide;
  logic [21:0] refill_wide;
  logic [21:0] burst_inverted;
  logic [21:0] length_inverted;

  logic [19:0] filled;
  logic [21:0] over_half;
  logic [20:0] over_majority;
  logic [21:0] over_carry;
  logic [21:0] over_burst;
  logic [21:0] short_half;
  logic [20:0] short_majority;
  logic [21:0] short_carry;
  logic [21:0] remainder;

  logic        saturate;
  logic        capped;

  function automatic logic [20:0] majority(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  assign tokens_wide = 22'(tokens);
  assign refill_wide = 22'(refill);
  assign burst_inverted = ~22'(burst_bytes);
  assign length_inverted = ~22'(length);

  // TOKENS PLUS REFILL
  // Only used below the burst, so 20 bits hold it.
  assign filled = tokens + refill;

  // TOKENS PLUS REFILL LESS BURST
  // Carry-save, with the +1 of the two's complement in the free carry bit.
  assign over_half = tokens_wide ^ refill_wide ^ burst_inverted;
  assign over_majority = majority(tokens_wide[20:0], refill_wide[20:0], burst_inverted[20:0]);
  assign over_carry = {over_majority, 1'b1};
  assign over_burst = over_half + over_carry;

  // TOKENS PLUS REFILL LESS LENGTH
  assign short_half = tokens_wide ^ refill_wide ^ length_inverted;
  assign short_majority = majority(tokens_wide[20:0], refill_wide[20:0], length_inverted[20:0]);
  assign short_carry = {short_majority, 1'b1};
  assign remainder = short_half + short_carry;

  // SELECTS
  assign saturate = !over_burst[21];
  assign capped = full || saturate;
  assign conform = capped ? burst_covers_length : !remainder[21];
  assign kept = capped ? burst_bytes : filled[19:0];
  assign debited = capped ? burst_less_length : remainder[19:0];

endmodule
