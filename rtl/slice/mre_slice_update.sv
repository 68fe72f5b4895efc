// Bucket update loop, fed back from the update register and the write-back pipeline.
module mre_slice_update
  import mre_pkg::*;
(
  input  logic             clk,
  input  logic [6:0]       flow_select,              // one-hot by distance, bit 0 memory, a cycle ahead
  input  logic [6:0]       sub_select,               // a cycle ahead
  input  logic [2:0][19:0] memory_tokens,            // a cycle ahead
  input  logic             copy,
  input  logic [13:0]      length,
  input  logic [2:0][19:0] refill,
  input  logic [2:0]       full,
  input  logic [2:0][19:0] burst_bytes,
  input  logic [2:0][19:0] burst_less_length,
  input  logic [2:0]       burst_covers_length,
  output logic [1:0]       color,
  output logic [2:0][19:0] tokens
);

  localparam int COMMITTED = 0;
  localparam int PEAK = 1;
  localparam int SUBSCRIBER = 2;

  logic [2:0][19:0] written [1:6];                   // tokens written by the slots 1 to 6 ahead
  logic [2:0][19:0] earlier;
  logic [2:0][19:0] earlier_q;
  logic [2:0]       last_q;
  logic [2:0][19:0] forwarded;
  logic [2:0]       conform;
  logic [2:0][19:0] kept;
  logic [2:0][19:0] debited;
  logic             red;
  logic             green;
  logic [2:0]       debit;
  logic [2:0][19:0] tokens_next;
  logic [1:0]       color_next;

  // FORWARDED TOKENS
  // Every source but the update register is known a cycle ahead, so it is
  // chosen and registered then. The loop itself only picks between the update
  // register and that choice.
  always_comb begin
    for (int bucket = 0; bucket < 3; bucket++) begin
      logic [6:0] select;
      select = (bucket == SUBSCRIBER) ? sub_select : flow_select;
      earlier[bucket] = {20{select[0]}} & memory_tokens[bucket];
      for (int distance = 2; distance <= 6; distance++) begin
        earlier[bucket] = earlier[bucket] | ({20{select[distance]}} & written[distance-1][bucket]);
      end
    end
  end

  always_ff @(posedge clk) begin
    earlier_q <= earlier;
    last_q <= {sub_select[1], flow_select[1], flow_select[1]};
  end

  always_comb begin
    for (int bucket = 0; bucket < 3; bucket++) begin
      forwarded[bucket] = last_q[bucket] ? written[1][bucket] : earlier_q[bucket];
    end
  end

  // BUCKETS
  for (genvar bucket = 0; bucket < 3; bucket++) begin : gen_bucket
    mre_slice_bucket u_bucket (
      .tokens(forwarded[bucket]),
      .refill(refill[bucket]),
      .burst_bytes(burst_bytes[bucket]),
      .burst_less_length(burst_less_length[bucket]),
      .burst_covers_length(burst_covers_length[bucket]),
      .full(full[bucket]),
      .length(length),
      .conform(conform[bucket]),
      .kept(kept[bucket]),
      .debited(debited[bucket])
    );
  end

  // COLOR AND DEBIT
  assign red = !(conform[PEAK] && conform[SUBSCRIBER]);
  assign green = !red && conform[COMMITTED];
  assign debit[COMMITTED] = copy && green;
  assign debit[PEAK] = copy && !red;
  assign debit[SUBSCRIBER] = copy && !red;

  always_comb begin
    for (int bucket = 0; bucket < 3; bucket++) begin
      tokens_next[bucket] = debit[bucket] ? debited[bucket] : kept[bucket];
    end
  end

  always_comb begin
    color_next = COLOR_YELLOW;
    if (red) begin
      color_next = COLOR_RED;
    end
    else if (green) begin
      color_next = COLOR_GREEN;
    end
  end

  // UPDATE REGISTER AND WRITE-BACK PIPELINE
  always_ff @(posedge clk) begin
    written[1] <= tokens_next;
    for (int distance = 2; distance <= 6; distance++) begin
      written[distance] <= written[distance-1];
    end
    color <= color_next;
  end

  assign tokens = written[1];

endmodule
