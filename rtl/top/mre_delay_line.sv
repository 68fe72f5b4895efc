// Delay line that carries each copy's enqueue fields past the slices to egress.
module mre_delay_line
  import mre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  // issued word, one cycle before the lane registers
  input  logic                                  word_valid,
  input  logic [DESC_POINTER_WIDTH-1:0]         word_pointer,
  input  logic [DESC_LENGTH_WIDTH-1:0]          word_length,
  input  logic [CLASS_WIDTH-1:0]                word_class,

  // lane registers, aligned with the slice request pins
  input  logic [NUM_SLICES-1:0][FLOW_WIDTH-1:0] lane_flow,

  // aligned with the slice result pins
  output logic                                  out_valid,
  output logic [DESC_POINTER_WIDTH-1:0]         out_pointer,
  output logic [DESC_LENGTH_WIDTH-1:0]          out_length,
  output logic [CLASS_WIDTH-1:0]                out_class,
  output logic [NUM_SLICES-1:0][FLOW_WIDTH-1:0] out_flow
);

  localparam int COMMON_WIDTH = DESC_POINTER_WIDTH + DESC_LENGTH_WIDTH + CLASS_WIDTH;
  localparam int FLOW_BITS = NUM_SLICES * FLOW_WIDTH;

  // Stage s holds a copy s cycles after the lane registers, so the result pins line up with
  // stage SLICE_LATENCY. The common fields enter at stage 0, the flows at stage 1.
  logic [SLICE_LATENCY:0]                   stage_valid;
  logic [SLICE_LATENCY:0][COMMON_WIDTH-1:0] common;
  logic [SLICE_LATENCY:0][FLOW_BITS-1:0]    flow;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[SLICE_LATENCY-1:0], word_valid};
    end
  end

  assign flow[0] = lane_flow;

  // FIRST STAGE
  logic                    first_clk;
  logic [COMMON_WIDTH-1:0] first_common;

  mre_clock_gate u_gate_first (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_common <= {word_pointer, word_length, word_class};
  end

  assign common[0] = first_common;

  // LATER STAGES
  // Each stage is clocked only when the stage before it holds a copy.
  for (genvar s = 1; s <= SLICE_LATENCY; s++) begin : g_stage
    logic                    stage_clk;
    logic [COMMON_WIDTH-1:0] stage_common;
    logic [FLOW_BITS-1:0]    stage_flow;

    mre_clock_gate u_gate (
      .clk(clk),
      .enable(stage_valid[s-1]),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_common <= common[s-1];
      stage_flow <= flow[s-1];
    end

    assign common[s] = stage_common;
    assign flow[s] = stage_flow;
  end

  assign out_valid = stage_valid[SLICE_LATENCY];
  assign {out_pointer, out_length, out_class} = common[SLICE_LATENCY];
  assign out_flow = flow[SLICE_LATENCY];

endmodule
