// Main-clock half of the configuration crossing.
module mre_apb_crossing (
  input  logic        clk,
  input  logic        sync_reset,
  input  logic        reset_pin_n,    // the rst_n pin, read by assertions only

  // APB HALF
  input  logic        request_toggle,
  input  logic        apb_hold,
  output logic        response_toggle,
  output logic        main_hold,                // this half is blocked, toggle cleared
  output logic        main_reset,               // crossing reset request after a main reset
  output logic        response_error,
  output logic [31:0] response_data,

  // CONFIGURATION ENGINE
  output logic        start,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_data
);

  // SYNCHRONIZERS
  logic request_seen;
  logic hold_seen;

  mre_sync u_request_sync (
    .clk(clk),
    .d(request_toggle),
    .q(request_seen)
  );

  mre_sync u_hold_sync (
    .clk(clk),
    .d(apb_hold),
    .q(hold_seen)
  );

  // ACCESS
  // Every request seen here while the APB half does not hold gets exactly one response, and
  // its error bit tells the APB half whether the access was made. While the main domain is
  // in reset a request is refused, and so is the access that the reset aborted (owed),
  // because it may already have reached a memory. A request that arrives after the reset
  // has ended is served normally.
  logic busy;
  logic owed;
  logic pending;
  logic refuse;
  logic finish;
  logic enter_hold;
  logic leave_hold;
  logic reset_seen;

  assign pending = (request_seen != response_toggle);
  assign start = pending && !busy && !main_hold && !hold_seen && !sync_reset && !owed;
  assign refuse = pending && !busy && (sync_reset || owed) && !main_hold && !hold_seen;
  assign finish = busy && done;

  always_ff @(posedge clk) begin
    if (sync_reset) begin
      busy <= 1'b0;
    end
    else begin
      busy <= start || (busy && !done);
    end
  end

  always_ff @(posedge clk) begin
    if (enter_hold) begin
      owed <= 1'b0;
    end
    else begin
      owed <= (sync_reset && busy && !done) || (owed && !refuse);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      response_error <= done_error;
      response_data <= done_data;
    end
    else if (refuse) begin
      response_error <= 1'b1;
    end
  end

  // CROSSING RESET
  // Hazard: a toggle cleared by a reset while the other half still compares it reads as a
  // new request or as a false response. Neither toggle is reset by its own domain. Instead,
  // after a main reset ends, main_reset asks the APB half to hold and stays set until the
  // hold is seen here, so a short rst_n pulse between two apb_pclk edges is not missed.
  // This half holds once the APB half does and no access runs here, and clears its toggle at
  // that point, because the APB half ignores the toggle while it holds. It is released only
  // when the APB half has released and its toggle reads 0 here, so a toggle still in its
  // synchronizer never reads as a new request, whichever synchronizer arrives first.
  assign enter_hold = hold_seen && !busy;
  assign leave_hold = main_hold && !hold_seen && !request_seen && !main_reset && !sync_reset;

  always_ff @(posedge clk) begin
    reset_seen <= sync_reset;
  end

  always_ff @(posedge clk) begin
    if (sync_reset) begin
      main_reset <= 1'b0;
    end
    else if (reset_seen) begin
      main_reset <= 1'b1;
    end
    else if (main_hold && hold_seen) begin
      main_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_hold) begin
      main_hold <= 1'b1;
    end
    else if (leave_hold) begin
      main_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_hold) begin
      response_toggle <= 1'b0;
    end
    else if (finish || refuse) begin
      response_toggle <= !response_toggle;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (reset_pin_n && !sync_reset && !reset_seen) begin
      assert (!(busy && main_hold));
      assert (!(finish && refuse));
      assert (!((finish || refuse) && !pending));
      assert (!(start && (main_hold || hold_seen || owed)));
      assert (!(leave_hold && response_toggle));
      assert (!(done && !busy));
    end
  end

endmodule
