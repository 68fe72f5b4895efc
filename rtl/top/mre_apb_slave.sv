// APB slave and the apb_pclk half of the configuration crossing.
module mre_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,                // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CROSSING
  output logic        request_toggle,
  output logic        apb_hold,                 // this half is blocked
  output logic [15:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic        main_hold,                // main half is blocked, toggle cleared
  input  logic        main_reset,               // crossing reset request after a main reset
  input  logic        main_in_reset,            // main domain in reset
  input  logic        response_error,
  input  logic [31:0] response_data
);

  // SYNCHRONIZERS
  logic released;
  logic response_seen;
  logic main_hold_seen;
  logic main_reset_seen;
  logic main_in_reset_seen;

  mre_sync u_reset_sync (
    .clk(apb_pclk),
    .d(apb_presetn),
    .q(released)
  );

  mre_sync u_response_sync (
    .clk(apb_pclk),
    .d(response_toggle),
    .q(response_seen)
  );

  mre_sync u_hold_sync (
    .clk(apb_pclk),
    .d(main_hold),
    .q(main_hold_seen)
  );

  mre_sync u_main_reset_sync (
    .clk(apb_pclk),
    .d(main_reset),
    .q(main_reset_seen)
  );

  mre_sync u_main_in_reset_sync (
    .clk(apb_pclk),
    .d(main_in_reset),
    .q(main_in_reset_seen)
  );

  // ACCESS
  // An access completes on the response toggle, whose error bit the main half sets when it
  // refused the access because the main domain was in reset. The outcome therefore comes
  // from one synchronized status. Only while the crossing holds, and the main domain is seen
  // in reset, is an access refused here, because no toggle may cross then.
  logic in_reset;
  logic busy;
  logic access;
  logic idle;
  logic start;
  logic refuse;
  logic finish;
  logic release_ready;

  assign in_reset = !released;
  assign access = apb_psel && apb_penable && !apb_pready;
  assign idle = (response_seen == request_toggle);
  assign start = access && !busy && !in_reset && !apb_hold && !main_hold_seen && !main_reset_seen && idle;
  assign refuse = access && !busy && !in_reset && (apb_hold || main_hold_seen) && main_in_reset_seen;
  assign finish = busy && idle;

  always_ff @(posedge apb_pclk) begin
    if (in_reset) begin
      busy <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
    else begin
      busy <= start || (busy && !finish);
      apb_pready <= finish || refuse;
      apb_pslverr <= (finish && response_error) || refuse;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (finish) begin
      apb_prdata <= response_data;
    end
  end

  // Held for the main half until the response returns, and never reset.
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_addr <= apb_paddr[15:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // CROSSING RESET
  // Either reset holds both halves. This half raises apb_hold on its own reset, which drops
  // an access not yet started on the main side, or on a main reset request once its own
  // access has been answered. The toggle is cleared only after main_hold shows that the main
  // half ignores it, and apb_hold is released only when both toggles read 0 and the request
  // is gone. Accesses start again only after main_hold falls, so nothing is replayed.
  assign release_ready = !in_reset && main_hold_seen && !main_reset_seen && !request_toggle && !response_seen;

  always_ff @(posedge apb_pclk) begin
    if (in_reset) begin
      apb_hold <= 1'b1;
    end
    else if (apb_hold) begin
      apb_hold <= !release_ready;
    end
    else begin
      apb_hold <= main_reset_seen && !busy;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_hold && main_hold_seen) begin
      request_toggle <= 1'b0;
    end
    else if (start) begin
      request_toggle <= !request_toggle;
    end
  end

  // INVARIANTS
  always_ff @(posedge apb_pclk) begin
    if (apb_presetn && !in_reset) begin
      assert (!(start && busy));
      assert (!(start && refuse));
      assert (!(apb_hold && busy));
      assert (!(finish && (apb_hold || refuse)));
    end
  end

endmodule
