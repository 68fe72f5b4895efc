// Lane register beside one slice: drives the slice's request pins.
module mre_lane_register
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,
  input  logic                         lane_valid,
  input  logic [15:0]                  lane_entry,      // {subscriber, flow}
  input  logic [DESC_LENGTH_WIDTH-1:0] length,
  input  logic [CLASS_WIDTH-1:0]       traffic_class,
  output logic                         req_valid,
  output logic [FLOW_WIDTH-1:0]        req_flow,
  output logic [SUB_WIDTH-1:0]         req_sub,
  output logic [DESC_LENGTH_WIDTH-1:0] req_length,
  output logic [CLASS_WIDTH-1:0]       req_class
);

  logic gated_clk;

  mre_clock_gate u_gate (
    .clk(clk),
    .enable(lane_valid),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    req_flow <= lane_entry[FLOW_WIDTH-1:0];
    req_sub <= lane_entry[FLOW_WIDTH +: SUB_WIDTH];
    req_length <= length;
    req_class <= traffic_class;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_valid <= 1'b0;
    end
    else begin
      req_valid <= lane_valid;
    end
  end

endmodule
