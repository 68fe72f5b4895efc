// Sizes and field positions shared by the top and the policing slice.
package mre_pkg;

  // SIZING
  localparam int NUM_CLASSES = 4;                    // traffic classes, 4 to 16, set from the cell count
  localparam int NUM_SLICES = 4;
  localparam int CLASS_WIDTH = 4;

  // DESCRIPTOR FIELDS
  localparam int DESC_GROUP_LSB = 0;
  localparam int DESC_GROUP_WIDTH = 9;
  localparam int DESC_POINTER_LSB = 9;
  localparam int DESC_POINTER_WIDTH = 32;
  localparam int DESC_LENGTH_LSB = 41;
  localparam int DESC_LENGTH_WIDTH = 14;
  localparam int DESC_CLASS_LSB = 55;

  // LIST ENTRY
  localparam int FLOW_WIDTH = 9;
  localparam int SUB_WIDTH = 7;

  // COLORS
  localparam logic [1:0] COLOR_GREEN = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_RED = 2'd2;

  // SLICE CONFIGURATION SPACES
  localparam logic [1:0] SPACE_FLOW = 2'd0;
  localparam logic [1:0] SPACE_SUB = 2'd1;
  localparam logic [1:0] SPACE_PROFILE = 2'd2;
  localparam logic [1:0] SPACE_COUNTER = 2'd3;

  // PIPELINE
  localparam int SLICE_LATENCY = 8;                  // req_valid to res_valid, in cycles

endpackage
