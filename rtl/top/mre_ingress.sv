// Descriptor landing register, per-class queues and the per-class ready bits.
module mre_ingress
  import mre_pkg::*;
(
  input  logic                          clk,
  input  logic                          sync_reset,
  input  logic                          core_reset,
  input  logic                          reset_pin_n,    // the rst_n pin, read by assertions only
  input  logic                          scan_en,
  input  logic                          enable,

  input  logic                          desc_valid,
  output logic [15:0]                   desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   desc_data,        // bits 63:59 are reserved
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NUM_CLASSES-1:0]        grant,
  input  logic                          commit,
  output logic [NUM_CLASSES-1:0]        queued,          // a descriptor waits in the class queue
  output logic [NUM_CLASSES-1:0]        landed,          // a descriptor of the class landed
  output logic [NUM_CLASSES-1:0]        nonempty,
  output logic [DESC_GROUP_WIDTH-1:0]   head_group,
  output logic [DESC_POINTER_WIDTH-1:0] head_pointer,
  output logic [DESC_LENGTH_WIDTH-1:0]  head_length,
  output logic                          drop_class
);

  localparam int ENTRY_WIDTH = DESC_LENGTH_WIDTH + DESC_POINTER_WIDTH + DESC_GROUP_WIDTH;

  // LANDING REGISTER
  // The transfer decode sits in front of its register, because the ready bits of the next
  // cycle depend on it. The descriptor fields go straight into the landing register.
  logic [15:0]            transfer;
  logic [15:0]            landed_code;               // one-hot class code of a landed descriptor
  logic [ENTRY_WIDTH-1:0] land_entry;                // {length, pointer, group}

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      transfer[c] = desc_valid && desc_ready[c] && (desc_data[DESC_CLASS_LSB +: CLASS_WIDTH] == CLASS_WIDTH'(c));
    end
  end

  always_ff @(posedge clk) begin
    landed_code <= transfer;
    land_entry <= desc_data[ENTRY_WIDTH-1:0];
  end

  assign landed = landed_code[NUM_CLASSES-1:0];

  // CLASS QUEUES
  logic [NUM_CLASSES-1:0][1:0]             count;
  logic [NUM_CLASSES-1:0][1:0]             count_next;
  logic [NUM_CLASSES-1:0][ENTRY_WIDTH-1:0] head_entry;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic [1:0][ENTRY_WIDTH-1:0] entry;
    logic                        head;
    logic                        tail;
    logic                        popped;
    logic                        pushed;

    assign queued[c] = (count[c] != 2'd0);
    assign tail = head ^ count[c][0];
    assign nonempty[c] = queued[c] || landed[c];
    assign head_entry[c] = queued[c] ? entry[head] : land_entry;

    // A landed descriptor granted in its landing cycle never enters the queue.
    assign popped = commit && grant[c] && queued[c];
    assign pushed = landed[c] && !(commit && grant[c] && !queued[c]);
    assign count_next[c] = count[c] + 2'(pushed) - 2'(popped);

    // The landed descriptor is written whether or not it is granted at once, which keeps
    // the late grant out of the clock-gate enable. The ready rule leaves the tail free.
    for (genvar i = 0; i < 2; i++) begin : g_entry
      logic                   gated_clk;
      logic [ENTRY_WIDTH-1:0] stored;

      mre_clock_gate u_gate (
        .clk(clk),
        .enable(landed[c] && (tail == 1'(i))),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= land_entry;
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        head <= 1'b0;
        count[c] <= 2'd0;
      end
      else begin
        head <= head ^ popped;
        count[c] <= count_next[c];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_pin_n && !core_reset) begin
        assert (!(landed[c] && count[c] == 2'd2));
        assert (count[c] != 2'd3);
        assert (!(commit && grant[c] && !nonempty[c]));
      end
    end
  end

  // READY BITS
  // The queue occupancy counts a descriptor still in the landing register. The bits are also
  // held low through core_reset, because after a reset that the synchronizer sees at one edge
  // only, sync_reset ends before core_reset has cleared the enable.
  for (genvar c = 0; c < 16; c++) begin : g_ready
    if (c < NUM_CLASSES) begin : g_queue
      always_ff @(posedge clk) begin
        if (sync_reset || core_reset) begin
          desc_ready[c] <= 1'b0;
        end
        else begin
          desc_ready[c] <= enable && (count_next[c] == 2'd0 || (count_next[c] == 2'd1 && !transfer[c]));
        end
      end
    end
    else begin : g_drop
      always_ff @(posedge clk) begin
        if (sync_reset || core_reset) begin
          desc_ready[c] <= 1'b0;
        end
        else begin
          desc_ready[c] <= enable;
        end
      end
    end
  end

  if (NUM_CLASSES < 16) begin : g_drop_class
    assign drop_class = (landed_code[15:NUM_CLASSES] != '0);
  end
  else begin : g_no_drop_class
    assign drop_class = 1'b0;
  end

  // GRANTED HEAD
  logic [ENTRY_WIDTH-1:0] granted_entry;

  always_comb begin
    granted_entry = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      granted_entry |= grant[c] ? head_entry[c] : '0;
    end
  end

  assign {head_length, head_pointer, head_group} = granted_entry;

endmodule
