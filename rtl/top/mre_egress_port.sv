// Egress queue and enqueue output register of one port.
module mre_egress_port
  import mre_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          reset_pin_n,    // the rst_n pin, read by assertions only
  input  logic                          scan_en,

  // slice result and delay line, same cycle
  input  logic                          res_valid,
  input  logic [1:0]                    res_color,
  input  logic [FLOW_WIDTH-1:0]         flow,
  input  logic [CLASS_WIDTH-1:0]        traffic_class,
  input  logic [DESC_LENGTH_WIDTH-1:0]  length,
  input  logic [DESC_POINTER_WIDTH-1:0] pointer,

  output logic                          enq_valid,
  input  logic                          enq_ready,
  output logic [63:0]                   enq_data,

  output logic                          credit_taken,
  output logic                          credit_red
);

  localparam int DEPTH = 16;
  localparam int WORD_WIDTH = FLOW_WIDTH + 1 + CLASS_WIDTH + DESC_LENGTH_WIDTH + DESC_POINTER_WIDTH;

  // The buffer keeps every queued copy, including the one shown on the port, so that only
  // the output register looks at enq_ready. Pointers and count catch up a cycle later from
  // the registered ready.
  logic [DEPTH-1:0][WORD_WIDTH-1:0] buffer;
  logic [3:0]                       write_index;
  logic [3:0]                       read_index;
  logic [4:0]                       count;
  logic                             ready_seen;
  logic                             valid_seen;
  logic                             red_seen;
  logic [WORD_WIDTH-1:0]            out_word;

  logic                             arriving;
  logic [WORD_WIDTH-1:0]            arriving_word;
  logic                             taken;
  logic [3:0]                       head_index;
  logic [4:0]                       waiting;
  logic [WORD_WIDTH-1:0]            following_word;

  assign arriving = res_valid && !res_color[1];
  assign arriving_word = {flow, res_color[0], traffic_class, length, pointer};

  assign credit_taken = ready_seen && valid_seen;
  assign credit_red = red_seen;
  assign head_index = read_index + 4'(credit_taken);
  assign waiting = count - 5'(credit_taken);
  assign following_word = buffer[head_index + 4'd1];
  assign taken = enq_valid && enq_ready;

  // BUFFER
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  gated_clk;
    logic [WORD_WIDTH-1:0] stored;

    mre_clock_gate u_gate (
      .clk(clk),
      .enable(arriving && (write_index == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= arriving_word;
    end

    assign buffer[i] = stored;
  end

  // BOOKKEEPING
  always_ff @(posedge clk) begin
    ready_seen <= enq_ready;
    if (core_reset) begin
      valid_seen <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      red_seen <= 1'b0;
    end
    else begin
      valid_seen <= enq_valid;
      write_index <= write_index + 4'(arriving);
      read_index <= head_index;
      count <= waiting + 5'(arriving);
      red_seen <= res_valid && res_color[1];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enq_valid <= 1'b0;
    end
    else if (taken) begin
      enq_valid <= (waiting >= 5'd2) || arriving;
    end
    else begin
      enq_valid <= enq_valid || arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      out_word <= (waiting >= 5'd2) ? following_word : arriving_word;
    end
    else if (!enq_valid && arriving) begin
      out_word <= arriving_word;
    end
  end

  assign enq_data = {3'd0, out_word[WORD_WIDTH-1 -: FLOW_WIDTH], 1'b0, out_word[WORD_WIDTH-FLOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (reset_pin_n && !core_reset) begin
      assert (count <= 5'(DEPTH));
      assert (enq_valid == (waiting != 5'd0));
      assert (!(res_valid && res_color == 2'd3));
    end
  end

endmodule
