// Main reset synchronizer and the registered resets of the top and the slices.
module mre_reset_sync
  import mre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  sync_reset,        // in reset, as the synchronizer sees it
  output logic                  core_reset,        // one cycle behind sync_reset
  output logic                  egress_reset,      // core_reset, one cycle longer
  output logic [NUM_SLICES-1:0] slice_rst_n
);

  logic released;

  mre_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  assign sync_reset = !released;

  // Ingress and the rest of the core reset one cycle after the synchronizer, so desc_ready,
  // which is cleared by sync_reset, is already low at the edge where the queues reset.
  // The slices reset one cycle after the top, so a result already in their output registers
  // can still appear in the first cycle after a short core reset. Egress ignores it by
  // leaving reset one cycle later.
  always_ff @(posedge clk) begin
    core_reset <= !released;
    egress_reset <= !released || core_reset;
    slice_rst_n <= {NUM_SLICES{released}};
  end

endmodule
