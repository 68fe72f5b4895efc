// Time counter of the slice and the step events of the age rings.
module mre_slice_time (
  input  logic        clk,
  input  logic        reset,
  output logic [8:0]  rotation,                      // T[8:0], where the age rings stand
  output logic [40:0] slot_time,                     // time t of the slot between edges 6 and 7
  output logic        epoch,                         // toggles at every step event
  output logic        epoch_next,
  output logic [4:0]  step_limit                     // ages below this step at the latest event
);

  // The slice leaves reset two cycles after T restarts at 0 (one register at
  // the top, one at the slice input), so T is 2 in its first cycle.
  localparam logic [40:0] TIME_AT_RELEASE = 41'd2;

  // A slot reaches the profile stage five cycles after its list word was read.
  localparam logic [40:0] SLOT_TIME_LAG = 41'd5;

  logic [40:0] time_now;                             // T
  logic        step_event;
  logic [4:0]  event_limit;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      time_now <= TIME_AT_RELEASE;
      slot_time <= TIME_AT_RELEASE - SLOT_TIME_LAG;
    end
    else begin
      time_now <= time_now + 41'd1;
      slot_time <= slot_time + 41'd1;
    end
  end

  // STEP EVENTS
  // An age a steps when T[a+8:0] is zero, so an event every 512 cycles steps
  // the ages below one plus the trailing zeros of T[40:9].
  assign step_event = (time_now[8:0] == 9'd0);

  always_comb begin
    event_limit = 5'd31;
    for (int position = 29; position >= 0; position--) begin
      if (time_now[position + 9]) begin
        event_limit = 5'(position + 1);
      end
    end
  end

  assign rotation = time_now[8:0];
  assign epoch_next = epoch ^ step_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      step_limit <= 5'd0;
    end
    else begin
      epoch <= epoch_next;
      if (step_event) begin
        step_limit <= event_limit;
      end
    end
  end

endmodule
