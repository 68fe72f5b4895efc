// Packet and byte counters per class and color, each counter behind its own clock gate.
module mre_slice_counters
  import mre_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        increment,
  input  logic [3:0]  increment_class,
  input  logic [1:0]  increment_color,
  input  logic [13:0] increment_length,
  input  logic        access,
  input  logic        access_write,
  input  logic [8:0]  access_index,                  // {2'b00, class, color, kind}
  input  logic [47:0] access_data,
  output logic [63:0] read_data
);

  localparam int COLORS = 3;

  logic [NUM_CLASSES*COLORS-1:0]      increment_hit;  // pair class * 3 + color
  logic [13:0]                        increment_length_q;
  logic [31:0]                        packets [NUM_CLASSES][COLORS];
  logic [47:0]                        bytes [NUM_CLASSES][COLORS];
  logic [31:0]                        selected_packets;
  logic [47:0]                        selected_bytes;
  logic [31:0]                        packets_next;
  logic [47:0]                        bytes_next;
  logic [47:0]                        write_data;

  // INCREMENT SELECT
  // Decoded a cycle ahead, so the counters take the copy one cycle after its color. A copy
  // decoded in a reset cycle is dropped, or it would count after a one-cycle reset has
  // cleared the counters.
  always_ff @(posedge clk) begin
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      for (int color_index = 0; color_index < COLORS; color_index++) begin
        increment_hit[class_index * COLORS + color_index] <= !reset && increment && (increment_class == 4'(class_index)) && (increment_color == 2'(color_index));
      end
    end
    increment_length_q <= increment_length;
  end

  // SHARED INCREMENT
  // One copy a cycle at most, so a single pair of adders serves every counter.
  always_comb begin
    selected_packets = 32'd0;
    selected_bytes = 48'd0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      for (int color_index = 0; color_index < COLORS; color_index++) begin
        selected_packets = selected_packets | ({32{increment_hit[class_index * COLORS + color_index]}} & packets[class_index][color_index]);
        selected_bytes = selected_bytes | ({48{increment_hit[class_index * COLORS + color_index]}} & bytes[class_index][color_index]);
      end
    end
  end

  assign packets_next = selected_packets + 32'd1;
  assign bytes_next = selected_bytes + 48'(increment_length_q);

  // COUNTER PAIRS
  // The packet and the byte counter of a pair each have a clock gate, so a
  // counter that neither counts nor is written keeps its value without a hold
  // path. An enabled counter loads either the shared increment or the write
  // data, and reset loads zero through the write path.
  assign write_data = reset ? 48'd0 : access_data;

  for (genvar class_index = 0; class_index < NUM_CLASSES; class_index++) begin : gen_class
    for (genvar color_index = 0; color_index < COLORS; color_index++) begin : gen_color
      logic        hit;
      logic        load_packets;
      logic        load_bytes;
      logic        packets_clk;
      logic        bytes_clk;
      logic [31:0] packet_count;
      logic [47:0] byte_count;

      assign hit = increment_hit[class_index * COLORS + color_index];
      assign load_packets = reset || (access && access_write && (access_index == {2'b00, 4'(class_index), 2'(color_index), 1'b0}));
      assign load_bytes = reset || (access && access_write && (access_index == {2'b00, 4'(class_index), 2'(color_index), 1'b1}));

      mre_clock_gate u_packets_gate (
        .clk(clk),
        .enable(hit || load_packets),
        .test_enable(scan_en),
        .gated_clk(packets_clk)
      );

      mre_clock_gate u_bytes_gate (
        .clk(clk),
        .enable(hit || load_bytes),
        .test_enable(scan_en),
        .gated_clk(bytes_clk)
      );

      // A write wins over an increment of the same counter in the same cycle.
      always_ff @(posedge packets_clk) begin
        packet_count <= load_packets ? write_data[31:0] : packets_next;
      end

      always_ff @(posedge bytes_clk) begin
        byte_count <= load_bytes ? write_data : bytes_next;
      end

      assign packets[class_index][color_index] = packet_count;
      assign bytes[class_index][color_index] = byte_count;
    end
  end

  // READ PORT
  // Color 3, classes of NUM_CLASSES or more and indices of 128 or more match
  // no counter and read zero.
  always_comb begin
    read_data = 64'd0;
    for (int class_index = 0; class_index < NUM_CLASSES; class_index++) begin
      for (int color_index = 0; color_index < COLORS; color_index++) begin
        if (access_index[8:1] == {2'b00, 4'(class_index), 2'(color_index)}) begin
          if (access_index[0]) begin
            read_data = read_data | 64'(bytes[class_index][color_index]);
          end
          else begin
            read_data = read_data | 64'(packets[class_index][color_index]);
          end
        end
      end
    end
  end

endmodule
