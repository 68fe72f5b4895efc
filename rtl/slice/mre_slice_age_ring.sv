// Bucket ages held in a ring that rotates one place a cycle through a shared step stage.
module mre_slice_age_ring #(
  parameter int ENTRIES = 512,
  parameter int INDEX_WIDTH = 9
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [INDEX_WIDTH-1:0] rotation,           // T modulo ENTRIES
  input  logic                   epoch,
  input  logic                   epoch_next,
  input  logic [4:0]             step_limit,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [4:0]             read_age,           // three edges after read_index
  input  logic                   clear,              // a cycle ahead of the edge that clears
  input  logic [INDEX_WIDTH-1:0] clear_index
);

  // Entry i sits at position (i + T) mod ENTRIES. Step events come every 512
  // cycles and every entry passes the step stage once in that time, so the
  // step of the latest event is applied there and not in every entry. An entry
  // whose epoch bit differs from the current epoch still owes that step, and
  // the read port adds it. A clear stamps the entry with the epoch after the
  // clear, so it never takes the step of an event that came before the clear.

  // The read gives the age as it stands in the cycle of read_index and takes
  // three edges. The position and the epoch of that cycle are registered
  // first, then sixteen groups are narrowed by the low position bits, and last
  // one group is picked and the owed step added. The ring moves on meanwhile.
  // The one entry that the step stage changes in that time then carries the
  // registered epoch, so it owes nothing and reads right.
  localparam int GROUP_BITS = INDEX_WIDTH - 4;

  logic [ENTRIES-1:0][4:0] age;
  logic [ENTRIES-1:0]      age_epoch;
  logic [ENTRIES-1:0][4:0] shifted_age;
  logic [ENTRIES-1:0]      shifted_epoch;
  logic [INDEX_WIDTH-1:0] read_position;          // where the entry stands one edge on
  logic                   read_epoch;
  logic [4:0]             read_step_limit;
  logic                   clear_q;
  logic [INDEX_WIDTH-1:0] clear_position;
  logic [(1 << GROUP_BITS)-1:0] read_offset;      // one-hot position within a group
  logic [15:0][4:0]       group_age_next;
  logic [15:0]            group_epoch_next;
  logic [15:0][4:0]       group_age;
  logic [15:0]            group_epoch;
  logic [3:0]             read_group;
  logic                   group_read_epoch;
  logic [4:0]             group_step_limit;

  function automatic logic [4:0] stepped(input logic [4:0] value, input logic owed, input logic [4:0] limit);
    if (owed && (value < limit)) begin
      return value + 5'd1;
    end
    return value;
  endfunction

  // READ PORT
  always_ff @(posedge clk) begin
    read_position <= read_index + rotation + INDEX_WIDTH'(1);
    read_epoch <= epoch;
    read_step_limit <= step_limit;
  end

  // One decoded offset is shared by all groups, so each group reads with a
  // plain AND-OR.
  assign read_offset = (1 << GROUP_BITS)'(1) << read_position[GROUP_BITS-1:0];

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_age_next[group] = 5'd0;
      group_epoch_next[group] = 1'b0;
      for (int offset = 0; offset < (1 << GROUP_BITS); offset++) begin
        group_age_next[group] = group_age_next[group] | ({5{read_offset[offset]}} & age[group * (1 << GROUP_BITS) + offset]);
        group_epoch_next[group] = group_epoch_next[group] | (read_offset[offset] & age_epoch[group * (1 << GROUP_BITS) + offset]);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_age <= group_age_next;
    group_epoch <= group_epoch_next;
    read_group <= read_position[INDEX_WIDTH-1:GROUP_BITS];
    group_read_epoch <= read_epoch;
    group_step_limit <= read_step_limit;
  end

  always_ff @(posedge clk) begin
    read_age <= stepped(group_age[read_group], group_epoch[read_group] != group_read_epoch, group_step_limit);
  end

  // STEP STAGE
  assign shifted_age[0] = stepped(age[ENTRIES-1], age_epoch[ENTRIES-1] != epoch, step_limit);
  assign shifted_epoch[0] = epoch;

  for (genvar position = 1; position < ENTRIES; position++) begin : gen_shift
    assign shifted_age[position] = age[position-1];
    assign shifted_epoch[position] = age_epoch[position-1];
  end

  // ROTATE AND CLEAR
  // A cleared entry is written where it rotates to at the clearing edge, two
  // places on from where it stands when the clear is announced. A clear taken
  // at a reset edge is dropped, because the slot that announced it is lost and
  // its place is counted from the time base before the reset.
  always_ff @(posedge clk) begin
    clear_q <= clear && !reset;
    clear_position <= clear_index + rotation + INDEX_WIDTH'(2);
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < ENTRIES; position++) begin
      // The epoch resets to 0 too, so no step is owed after a reset.
      if (reset) begin
        age[position] <= 5'd31;
        age_epoch[position] <= 1'b0;
      end
      else if (clear_q && (clear_position == INDEX_WIDTH'(position))) begin
        age[position] <= 5'd0;
        age_epoch[position] <= epoch_next;
      end
      else begin
        age[position] <= shifted_age[position];
        age_epoch[position] <= shifted_epoch[position];
      end
    end
  end

endmodule
