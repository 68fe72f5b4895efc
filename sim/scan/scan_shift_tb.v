`timescale 1ns/1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam CHAINS = 9;
`else
  localparam CHAINS = 8;
`endif
  localparam real PERIOD = 10.0;                     // both clocks in shift mode

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Every functional input is held unknown, so that the chains are seen to
  // depend on nothing but the clocks and scan_en.
`ifdef LEVEL_TOP
  mre_top dut (
    .clk(clk),
    .rst_n(1'bx),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_valid(1'bx),
    .desc_ready(),
    .desc_data({64{1'bx}}),
    .enq0_valid(),
    .enq0_ready(1'bx),
    .enq0_data(),
    .enq1_valid(),
    .enq1_ready(1'bx),
    .enq1_data(),
    .enq2_valid(),
    .enq2_ready(1'bx),
    .enq2_data(),
    .enq3_valid(),
    .enq3_ready(1'bx),
    .enq3_data(),
    .apb_pclk(apb_pclk),
    .apb_presetn(1'bx),
    .apb_psel(1'bx),
    .apb_penable(1'bx),
    .apb_pwrite(1'bx),
    .apb_paddr({16{1'bx}}),
    .apb_pwdata({32{1'bx}}),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );
`else
  mre_slice dut (
    .clk(clk),
    .rst_n(1'bx),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'bx),
    .req_flow({9{1'bx}}),
    .req_sub({7{1'bx}}),
    .req_length({14{1'bx}}),
    .req_class({4{1'bx}}),
    .res_valid(),
    .res_color(),
    .cfg_valid(1'bx),
    .cfg_write(1'bx),
    .cfg_space({2{1'bx}}),
    .cfg_addr({9{1'bx}}),
    .cfg_wdata({64{1'bx}}),
    .cfg_rvalid(),
    .cfg_rdata()
  );
`endif

  // PATTERN
  // The pattern is a random sequence of runs of 1 to 32 equal bits. Every
  // run boundary checks the alignment, and the low toggle rate keeps the
  // logic behind the flip-flops quiet, which sets the simulation time.
  function [31:0] next_word(input [31:0] word);
    reg [31:0] value;
    begin
      value = word ^ (word << 13);
      value = value ^ (value >> 17);
      next_word = value ^ (value << 5);
    end
  endfunction

  // {word, bits left in the run, bit}
  function [37:0] next_state(input [37:0] state);
    reg [31:0] word;
    reg [4:0] left;
    reg value;
    begin
      {word, left, value} = state;
      if (left == 5'd0) begin
        word = next_word(word);
        left = word[4:0];
        value = !value;
      end
      else begin
        left = left - 5'd1;
      end
      next_state = {word, left, value};
    end
  endfunction

  integer length [0:CHAINS-1];
  integer parity [0:CHAINS-1];
  reg [37:0] source [0:CHAINS-1];                    // drives scan_in
  reg [37:0] expected [0:CHAINS-1];                  // the same sequence, one chain length behind
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer early [0:CHAINS-1];                        // known before the chain is full

  integer chain;
  integer edge_count;
  integer longest;
  integer extra;
  integer value;
  integer failed;
  reg [31:0] seed;
  reg bit_out;
  reg bit_expected;
  string name;

  initial begin
    failed = 0;
    longest = 0;
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL: no +length%0d", chain);
        value = 0;
        failed = 1;
      end
      length[chain] = value;
      name = $sformatf("parity%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL: no +parity%0d", chain);
        failed = 1;
      end
      parity[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      seed = 32'h2545f491 + 32'h9e3779b9 * (chain + 1);
      source[chain] = {seed, 5'd0, 1'b0};
      expected[chain] = source[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
      early[chain] = 0;
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $finish;
    end

    // SHIFT
    // scan_in changes a quarter period before the rising edge and scan_out
    // is sampled a quarter period after it. From edge n = length on,
    // scan_out holds the bit driven before edge n - length + 1, inverted
    // when the chain has odd parity.
    for (edge_count = 1; edge_count <= longest + extra; edge_count = edge_count + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        source[chain] = next_state(source[chain]);
        scan_in[chain] = source[chain][0];
      end
      #(PERIOD / 4) clk = 1'b1;
      apb_pclk = 1'b1;
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        bit_out = scan_out[chain];
        if (edge_count < length[chain]) begin
          if (bit_out !== 1'bx) early[chain] = early[chain] + 1;
        end
        else begin
          expected[chain] = next_state(expected[chain]);
          bit_expected = expected[chain][0] ^ parity[chain][0];
          checked[chain] = checked[chain] + 1;
          if (bit_out !== bit_expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (mismatches[chain] <= 4) begin
              $display("FAIL: chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_count, bit_out,
                       bit_expected);
            end
          end
        end
      end
      #(PERIOD / 4) clk = 1'b0;
      apb_pclk = 1'b0;
      #(PERIOD / 4);
    end

    // VERDICT
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: length %0d, %s, %0d bits checked, %0d wrong, %0d known before the chain was full",
               chain, length[chain], parity[chain] ? "inverted" : "true", checked[chain], mismatches[chain],
               early[chain]);
      if (length[chain] < 1 || mismatches[chain] != 0 || early[chain] != 0 || checked[chain] < extra) failed = 1;
    end
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
