// Class shaper: guaranteed-share credits and the grant at each descriptor boundary.
module mre_shaper
  import mre_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          reset_pin_n,    // the rst_n pin, read by assertions only
  input  logic [NUM_CLASSES-1:0]        queued,
  input  logic [NUM_CLASSES-1:0]        landed,
  input  logic [NUM_CLASSES-1:0]        nonempty,
  input  logic [NUM_CLASSES-1:0][8:0]   share,       // 1/256 word a cycle
  input  logic [NUM_CLASSES-1:0][15:0]  limit,       // 1/256 word
  input  logic                          commit,
  input  logic                          issue,
  output logic [NUM_CLASSES-1:0]        grant,
  output logic [CLASS_WIDTH-1:0]        grant_class
);

  localparam int CREDIT_WIDTH = 17;
  localparam int SUM_WIDTH = 20;
  localparam int SHARE_SUM_WIDTH = 9 + $clog2(NUM_CLASSES + 1);
  localparam int RESIDUAL_WIDTH = SHARE_SUM_WIDTH + 2;

  logic signed [CREDIT_WIDTH-1:0] credit [NUM_CLASSES];
  logic [NUM_CLASSES-1:0]         candidate;         // previous-cycle choice, one-hot or zero
  logic [NUM_CLASSES-1:0]         walked;            // class of the descriptor being walked

  // GRANT
  logic [NUM_CLASSES-1:0] lowest_nonempty;

  assign lowest_nonempty = nonempty & ~(nonempty - NUM_CLASSES'(1));
  assign grant = ((candidate & nonempty) != '0) ? candidate : lowest_nonempty;

  always_comb begin
    grant_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      grant_class |= grant[c] ? CLASS_WIDTH'(c) : '0;
    end
  end

  // CANDIDATE
  // Every pair of credits is compared straight from the registers, so only the final AND
  // terms wait for the queue state.
  logic [NUM_CLASSES*NUM_CLASSES-1:0] ahead;           // bit i*N+j, i < j: class i wins over j
  logic [NUM_CLASSES-1:0]             winner;

  for (genvar i = 0; i < NUM_CLASSES; i++) begin : g_row
    for (genvar j = 0; j < NUM_CLASSES; j++) begin : g_pair
      if (i < j) begin : g_compare
        assign ahead[i*NUM_CLASSES+j] = (credit[i] >= credit[j]);
      end
      else begin : g_unused
        assign ahead[i*NUM_CLASSES+j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      winner[c] = nonempty[c];
      for (int i = 0; i < NUM_CLASSES; i++) begin
        if (i < c) begin
          winner[c] &= !(nonempty[i] && ahead[i*NUM_CLASSES+c]);
        end
        else if (i > c) begin
          winner[c] &= !(nonempty[i] && !ahead[c*NUM_CLASSES+i]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate <= '0;
      walked <= '0;
    end
    else begin
      candidate <= winner;
      if (commit) begin
        walked <= grant;
      end
    end
  end

  // RESIDUAL BASE
  // A class is active in a cycle that issues a word if it had a descriptor in the previous
  // cycle (a class popped there is the one being walked now), if it is still being walked,
  // or if a descriptor of it has just landed. All but the last are known a cycle ahead, so
  // the base set and 256 less its shares are registered, and the residual for each possible
  // landed class is prepared from them.
  logic [NUM_CLASSES-1:0]           base;
  logic signed [RESIDUAL_WIDTH-1:0] base_residual;
  logic [NUM_CLASSES-1:0]           held;              // base set if the walk goes on
  logic [SHARE_SUM_WIDTH-1:0]       queued_sum;
  logic [SHARE_SUM_WIDTH-1:0]       held_sum;
  logic [8:0]                       queued_landed_share;
  logic [8:0]                       held_landed_share;
  logic [8:0]                       walked_share;

  assign held = queued | walked;

  always_comb begin
    queued_sum = '0;
    walked_share = '0;
    queued_landed_share = '0;
    held_landed_share = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      queued_sum += queued[c] ? SHARE_SUM_WIDTH'(share[c]) : '0;
      walked_share |= (walked[c] && !queued[c]) ? share[c] : '0;
      queued_landed_share |= (landed[c] && !queued[c]) ? share[c] : '0;
      held_landed_share |= (landed[c] && !held[c]) ? share[c] : '0;
    end
  end

  assign held_sum = queued_sum + SHARE_SUM_WIDTH'(walked_share);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      base <= '0;
      base_residual <= RESIDUAL_WIDTH'(256);
    end
    else if (commit) begin
      base <= nonempty;
      base_residual <= RESIDUAL_WIDTH'(256) - signed'(RESIDUAL_WIDTH'(queued_sum)) - signed'(RESIDUAL_WIDTH'(queued_landed_share));
    end
    else begin
      base <= nonempty | walked;
      base_residual <= RESIDUAL_WIDTH'(256) - signed'(RESIDUAL_WIDTH'(held_sum)) - signed'(RESIDUAL_WIDTH'(held_landed_share));
    end
  end

  // RESIDUAL
  logic [NUM_CLASSES-1:0]                     active;
  logic [NUM_CLASSES-1:0]                     lowest_active;
  logic [NUM_CLASSES-1:0]                     landed_new;
  logic [NUM_CLASSES-1:0][RESIDUAL_WIDTH-1:0] residual_less;
  logic signed [RESIDUAL_WIDTH-1:0]           residual;
  logic                                       residual_positive;

  assign active = base | landed;
  assign lowest_active = active & ~(active - NUM_CLASSES'(1));
  assign landed_new = landed & ~base;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      residual_less[c] = base_residual - signed'(RESIDUAL_WIDTH'(share[c]));
    end
    residual = (landed_new == '0) ? base_residual : '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      residual |= landed_new[c] ? residual_less[c] : '0;
    end
  end

  assign residual_positive = (residual > 0);

  // CREDIT UPDATE
  // The residual reaches only the lowest active class and arrives late, so the saturated
  // credit is formed without it and with it, and each limit is compared on a sum of its own
  // rather than after the credit carry chain.
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_credit
    logic signed [SUM_WIDTH-1:0]    bound;
    logic signed [CREDIT_WIDTH-1:0] early;
    logic signed [SUM_WIDTH-1:0]    early_above;
    logic signed [SUM_WIDTH-1:0]    early_below;
    logic signed [CREDIT_WIDTH-1:0] late;
    logic signed [SUM_WIDTH-1:0]    late_above;
    logic signed [SUM_WIDTH-1:0]    late_below;
    logic signed [SUM_WIDTH-1:0]    idle_above;
    logic signed [SUM_WIDTH-1:0]    idle_below;
    logic signed [CREDIT_WIDTH-1:0] idle;
    logic signed [CREDIT_WIDTH-1:0] without_residual;
    logic signed [CREDIT_WIDTH-1:0] with_residual;

    logic signed [SUM_WIDTH-1:0]    held_credit;
    logic signed [SUM_WIDTH-1:0]    gain;
    logic signed [SUM_WIDTH-1:0]    extra;

    assign bound = signed'(SUM_WIDTH'(limit[c]));
    assign held_credit = SUM_WIDTH'(credit[c]);
    assign gain = signed'(SUM_WIDTH'(share[c])) - (walked[c] ? SUM_WIDTH'(256) : '0);
    assign extra = SUM_WIDTH'(residual);
    assign idle_above = held_credit - bound;
    assign idle_below = held_credit + bound;
    assign early = CREDIT_WIDTH'(held_credit + gain);
    assign early_above = held_credit + gain - bound;
    assign early_below = held_credit + gain + bound;
    assign late = CREDIT_WIDTH'(held_credit + gain + extra);
    assign late_above = held_credit + gain - bound + extra;
    assign late_below = held_credit + gain + bound + extra;

    always_comb begin
      if (idle_above > 0) begin
        idle = CREDIT_WIDTH'(bound);
      end
      else if (idle_below < 0) begin
        idle = CREDIT_WIDTH'(-bound);
      end
      else begin
        idle = credit[c];
      end

      if (early_above > 0) begin
        without_residual = CREDIT_WIDTH'(bound);
      end
      else if (early_below < 0) begin
        without_residual = CREDIT_WIDTH'(-bound);
      end
      else begin
        without_residual = early;
      end

      if (late_above > 0) begin
        with_residual = CREDIT_WIDTH'(bound);
      end
      else if (late_below < 0) begin
        with_residual = CREDIT_WIDTH'(-bound);
      end
      else begin
        with_residual = late;
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit[c] <= '0;
      end
      else if (issue && !active[c]) begin
        credit[c] <= idle;
      end
      else if (issue) begin
        credit[c] <= (lowest_active[c] && residual_positive) ? with_residual : without_residual;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pin_n && !core_reset) begin
      assert (!(issue && (walked == '0)));
      assert (!(issue && ((walked & ~active) != '0)));
      assert (((grant & (grant - NUM_CLASSES'(1))) == '0));
    end
  end

endmodule
