// Replication walker: group entry lookup, list walk, lane masks and egress credits.
module mre_walker
  import mre_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          reset_pin_n,    // the rst_n pin, read by assertions only

  // GRANT
  input  logic                          grant_valid,
  input  logic [DESC_GROUP_WIDTH-1:0]   head_group,
  input  logic [DESC_POINTER_WIDTH-1:0] head_pointer,
  input  logic [DESC_LENGTH_WIDTH-1:0]  head_length,
  input  logic [CLASS_WIDTH-1:0]        grant_class,
  output logic                          commit,
  output logic                          issue,

  // SOFTWARE SLOT
  input  logic                          pause,
  input  logic                          slot_group,
  input  logic                          slot_list,
  input  logic                          slot_write,
  input  logic [10:0]                   slot_index,
  input  logic [31:0]                   slot_group_wdata,
  input  logic [63:0]                   slot_list_wdata,

  // GROUP TABLE
  output logic [1:0]                    group_ce,
  output logic                          group_we,
  output logic [7:0]                    group_addr,
  output logic [31:0]                   group_wdata,
  input  logic [1:0][31:0]              group_rdata,

  // LIST BANKS
  output logic [7:0]                    list_ce,
  output logic                          list_we,
  output logic [7:0]                    list_addr,
  output logic [63:0]                   list_wdata,

  // EGRESS CREDITS
  input  logic [NUM_SLICES-1:0]         credit_taken,
  input  logic [NUM_SLICES-1:0]         credit_red,

  // ISSUED WORD
  output logic [NUM_SLICES-1:0]         word_lane_valid,
  output logic [7:0]                    word_bank,        // one-hot bank of the word read last cycle
  output logic [DESC_POINTER_WIDTH-1:0] word_pointer,
  output logic [DESC_LENGTH_WIDTH-1:0]  word_length,
  output logic [CLASS_WIDTH-1:0]        word_class,

  // STATUS
  output logic                          walk_busy,
  output logic                          drop_group
);

  localparam int EGRESS_DEPTH = 16;

  // DESCRIPTOR UNDER WALK
  logic                          pending;             // group entry arrives this cycle
  logic                          pending_ram;
  logic [DESC_POINTER_WIDTH-1:0] desc_pointer;
  logic [DESC_LENGTH_WIDTH-1:0]  desc_length;
  logic [CLASS_WIDTH-1:0]        desc_class;

  // REGISTERED WORD
  logic                          walking;
  logic                          word_drop;
  logic [10:0]                   word_address;
  logic [NUM_SLICES-1:0][4:0]    word_count;          // copies left in each lane
  logic [NUM_SLICES-1:0]         word_lanes;
  logic                          word_last;

  // GROUP ENTRY
  logic [31:0]                   entry;
  logic [NUM_SLICES-1:0][4:0]    first_count;
  logic [NUM_SLICES-1:0]         first_lanes;
  logic                          first_last;
  logic                          first_drop;

  assign entry = pending_ram ? group_rdata[1] : group_rdata[0];

  always_comb begin
    first_last = 1'b1;
    for (int k = 0; k < NUM_SLICES; k++) begin
      first_count[k] = entry[11 + 5*k +: 5];
      first_lanes[k] = (first_count[k] != 5'd0);
      first_last &= (first_count[k] <= 5'd1);
    end
  end

  assign first_drop = !entry[31] || (first_lanes == '0);

  // CURRENT WORD
  // In the cycle after a grant the word comes straight from the group table output.
  logic                       current_valid;
  logic                       current_drop;
  logic                       current_last;
  logic [NUM_SLICES-1:0]      current_lanes;
  logic [10:0]                current_address;
  logic [NUM_SLICES-1:0][4:0] current_count;
  logic [NUM_SLICES-1:0][4:0] credit;
  logic [NUM_SLICES-1:0]      has_credit;
  logic                       finish;

  assign current_valid = pending ? !first_drop : (walking && !word_drop);
  assign current_drop = pending ? first_drop : (walking && word_drop);
  assign current_last = pending ? first_last : word_last;
  assign current_lanes = pending ? first_lanes : word_lanes;
  assign current_address = pending ? entry[10:0] : word_address;
  assign current_count = pending ? first_count : word_count;

  // A copy sent or dropped as red in the previous cycle has freed its place already, so it
  // is counted here before it reaches the credit counter.
  always_comb begin
    for (int k = 0; k < NUM_SLICES; k++) begin
      has_credit[k] = (credit[k] != 5'd0) || credit_taken[k] || credit_red[k];
    end
  end

  assign issue = current_valid && !pause && ((current_lanes & ~has_credit) == '0);
  assign drop_group = current_drop && !pause;
  assign finish = drop_group || (issue && current_last);
  assign commit = grant_valid && !pause && (!(pending || walking) || finish);

  // NEXT WORD
  logic [NUM_SLICES-1:0][4:0] next_count;
  logic [NUM_SLICES-1:0]      next_lanes;
  logic                       next_last;

  always_comb begin
    next_last = 1'b1;
    for (int k = 0; k < NUM_SLICES; k++) begin
      next_count[k] = current_count[k] - 5'(current_count[k] != 5'd0);
      next_lanes[k] = (next_count[k] != 5'd0);
      next_last &= (next_count[k] <= 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= 1'b0;
      walking <= 1'b0;
    end
    else begin
      pending <= commit;
      walking <= (pending || walking) && !finish;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      pending_ram <= head_group[8];
      desc_pointer <= head_pointer;
      desc_length <= head_length;
      desc_class <= grant_class;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      word_drop <= 1'b0;
      word_address <= current_address + 11'd1;
      word_count <= next_count;
      word_lanes <= next_lanes;
      word_last <= next_last;
    end
    else if (pending) begin
      word_drop <= first_drop;
      word_address <= entry[10:0];
      word_count <= first_count;
      word_lanes <= first_lanes;
      word_last <= first_last;
    end
  end

  // EGRESS CREDITS
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_credit
    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit[k] <= 5'(EGRESS_DEPTH);
      end
      else begin
        credit[k] <= credit[k] - 5'(issue && current_lanes[k]) + 5'(credit_taken[k]) + 5'(credit_red[k]);
      end
    end
  end

  // GROUP TABLE PORT
  // The granted head is read on every cycle in which a grant is possible, and the data is
  // used only after a commit.
  assign group_addr = slot_group ? slot_index[7:0] : head_group[7:0];
  assign group_ce[0] = slot_group ? !slot_index[8] : (grant_valid && !pause && !head_group[8]);
  assign group_ce[1] = slot_group ? slot_index[8] : (grant_valid && !pause && head_group[8]);
  assign group_we = slot_group && slot_write;
  assign group_wdata = slot_group_wdata;

  // LIST PORT
  logic [2:0] read_bank;

  assign read_bank = slot_list ? slot_index[10:8] : current_address[10:8];
  assign list_addr = slot_list ? slot_index[7:0] : current_address[7:0];
  assign list_we = slot_list && slot_write;
  assign list_wdata = slot_list_wdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      list_ce[b] = (slot_list || current_valid) && (read_bank == 3'(b));
    end
  end

  // ISSUED WORD REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_lane_valid <= '0;
    end
    else begin
      word_lane_valid <= issue ? current_lanes : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      word_bank[b] <= (read_bank == 3'(b));
    end
    word_pointer <= desc_pointer;
    word_length <= desc_length;
    word_class <= desc_class;
  end

  // WALK STATUS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_busy <= 1'b0;
    end
    else if (slot_group && slot_write && (pending || walking)) begin
      walk_busy <= 1'b1;
    end
    else if (finish) begin
      walk_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_pin_n && !core_reset) begin
      assert (!(pending && walking));
      assert (!(slot_group && slot_list));
      assert (!((slot_group || slot_list) && !pause));
      assert (!(slot_group && slot_write && finish));
      for (int k = 0; k < NUM_SLICES; k++) begin
        assert (credit[k] <= 5'(EGRESS_DEPTH));
      end
    end
  end

endmodule
