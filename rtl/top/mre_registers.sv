// Control and status registers, drop counters and the shaper table.
module mre_registers
  import mre_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         register_write,
  input  logic [5:0]                   register_index,
  input  logic [31:0]                  register_wdata,
  output logic [31:0]                  register_rdata,
  input  logic                         drop_class,
  input  logic                         drop_group,
  input  logic                         walk_busy,
  output logic                         enable,
  output logic [NUM_CLASSES-1:0][8:0]  share,
  output logic [NUM_CLASSES-1:0][15:0] limit
);

  localparam logic [5:0] INDEX_CTRL = 6'd0;
  localparam logic [5:0] INDEX_STATUS = 6'd1;
  localparam logic [5:0] INDEX_DROP_CLASS = 6'd2;
  localparam logic [5:0] INDEX_DROP_GROUP = 6'd3;
  localparam logic [5:0] INDEX_PARAMS = 6'd4;
  localparam logic [5:0] INDEX_SHAPER = 6'd16;

  logic [31:0] drop_class_count;
  logic [31:0] drop_group_count;
  logic        drop_class_seen;
  logic        drop_group_seen;

  // WRITES
  // The drop pulses come late from the walker and ingress and are counted a cycle later.
  // A software write to a drop counter wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drop_class_seen <= 1'b0;
      drop_group_seen <= 1'b0;
    end
    else begin
      drop_class_seen <= drop_class;
      drop_group_seen <= drop_group;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      drop_class_count <= '0;
      drop_group_count <= '0;
    end
    else begin
      if (register_write && register_index == INDEX_CTRL) begin
        enable <= register_wdata[0];
      end

      if (register_write && register_index == INDEX_DROP_CLASS) begin
        drop_class_count <= register_wdata;
      end
      else if (drop_class_seen) begin
        drop_class_count <= drop_class_count + 32'd1;
      end

      if (register_write && register_index == INDEX_DROP_GROUP) begin
        drop_group_count <= register_wdata;
      end
      else if (drop_group_seen) begin
        drop_group_count <= drop_group_count + 32'd1;
      end
    end
  end

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_shaper
    always_ff @(posedge clk) begin
      if (core_reset) begin
        share[c] <= '0;
        limit[c] <= '0;
      end
      else if (register_write && register_index == INDEX_SHAPER + 6'(c)) begin
        share[c] <= register_wdata[8:0];
        limit[c] <= register_wdata[31:16];
      end
    end
  end

  // READS
  always_comb begin
    register_rdata = '0;
    case (register_index)
      INDEX_CTRL: register_rdata[0] = enable;
      INDEX_STATUS: register_rdata[0] = walk_busy;
      INDEX_DROP_CLASS: register_rdata = drop_class_count;
      INDEX_DROP_GROUP: register_rdata = drop_group_count;
      INDEX_PARAMS: register_rdata[4:0] = 5'(NUM_CLASSES);
      default: begin
        for (int c = 0; c < NUM_CLASSES; c++) begin
          if (register_index == INDEX_SHAPER + 6'(c)) begin
            register_rdata = {limit[c], 7'd0, share[c]};
          end
        end
      end
    endcase
  end

endmodule
