`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_OFFSET = 3.7;                  // the two clocks are asynchronous
  localparam HELD = 16;                              // apb_pclk periods with both resets asserted
  localparam SETTLE = 16;                            // apb_pclk periods after a release
  localparam PULSE = 4;                              // apb_pclk periods of a single reset
  localparam MAIN_ACTED = 8;                         // clk edges from rst_n low to checked outputs
  localparam APB_ACTED = 4;                          // apb_pclk edges from apb_presetn low to checked outputs
  localparam ACCESS_LIMIT = 12;                      // apb_pclk edges for an access while both domains run
  localparam RESET_ACCESS_LIMIT = 32;                // the same while the clk domain is in reset
  localparam [15:0] CTRL = 16'h0000;

  reg clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_presetn = 1'b0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'bx;
  reg [15:0] apb_paddr = {16{1'bx}};

  wire [15:0] desc_ready;
  wire        enq0_valid;
  wire        enq1_valid;
  wire        enq2_valid;
  wire        enq3_valid;
  wire [63:0] enq0_data;
  wire [63:0] enq1_data;
  wire [63:0] enq2_data;
  wire [63:0] enq3_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [8:0]  scan_out;

  // DESIGN
  // Control inputs are idle and data inputs unknown. No register or memory
  // is initialized.
  mre_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in({9{1'bx}}),
    .scan_out(scan_out),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data({64{1'bx}}),
    .enq0_valid(enq0_valid),
    .enq0_ready(1'b1),
    .enq0_data(enq0_data),
    .enq1_valid(enq1_valid),
    .enq1_ready(1'b1),
    .enq1_data(enq1_data),
    .enq2_valid(enq2_valid),
    .enq2_ready(1'b1),
    .enq2_data(enq2_data),
    .enq3_valid(enq3_valid),
    .enq3_ready(1'b1),
    .enq3_data(enq3_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata({32{1'bx}}),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #APB_OFFSET;
    forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
  end

  // CONTROL OUTPUTS
  // desc_ready, the enqueue valids, apb_pready and apb_pslverr are checked.
  // enqK_data and apb_prdata are qualified by a valid or by the end of a
  // read, and scan_out shows flip-flops without reset, so they may be
  // unknown. Each output is sampled between the edges of its own clock,
  // from the edge count after which its reset has acted. A reduction XOR is
  // unknown when any bit is X or Z. desc_ready and the enqueue valids must
  // also be low, because the global enable is never set.
  integer main_edges = 0;
  integer apb_edges = 0;
  integer main_unknown [0:4];
  integer main_wrong [0:4];
  integer apb_unknown [0:1];
  integer main_last [0:4];                           // last edge count with the output unknown
  integer apb_last [0:1];
  integer main_samples = 0;
  integer apb_samples = 0;
  integer index;
  integer main_output;
  integer apb_output;
  integer failed = 0;
  wire [0:4] main_known = {^desc_ready !== 1'bx, ^enq0_valid !== 1'bx, ^enq1_valid !== 1'bx, ^enq2_valid !== 1'bx,
                           ^enq3_valid !== 1'bx};
  wire [0:4] main_low = {desc_ready === 16'b0, enq0_valid === 1'b0, enq1_valid === 1'b0, enq2_valid === 1'b0,
                         enq3_valid === 1'b0};
  wire [0:1] apb_known = {^apb_pready !== 1'bx, ^apb_pslverr !== 1'bx};

  initial begin
    for (index = 0; index < 5; index = index + 1) begin
      main_unknown[index] = 0;
      main_wrong[index] = 0;
      main_last[index] = -1;
    end
    for (index = 0; index < 2; index = index + 1) begin
      apb_unknown[index] = 0;
      apb_last[index] = -1;
    end
  end

  always @(posedge clk) main_edges <= main_edges + 1;
  always @(posedge apb_pclk) apb_edges <= apb_edges + 1;

  function [8*16-1:0] main_name(input integer which);
    case (which)
      0: main_name = "desc_ready";
      1: main_name = "enq0_valid";
      2: main_name = "enq1_valid";
      3: main_name = "enq2_valid";
      default: main_name = "enq3_valid";
    endcase
  endfunction

  always @(negedge clk) begin
    for (main_output = 0; main_output < 5; main_output = main_output + 1) begin
      if (!main_known[main_output]) main_last[main_output] = main_edges;
    end
    if (main_edges >= MAIN_ACTED) begin
      main_samples = main_samples + 1;
      for (main_output = 0; main_output < 5; main_output = main_output + 1) begin
        if (!main_known[main_output]) begin
          main_unknown[main_output] = main_unknown[main_output] + 1;
          if (main_unknown[main_output] == 1) begin
            $display("FAIL: %0s unknown at %0.3f ns, after clk edge %0d", main_name(main_output), $realtime,
                     main_edges);
          end
        end
        else if (!main_low[main_output]) begin
          main_wrong[main_output] = main_wrong[main_output] + 1;
          if (main_wrong[main_output] == 1) begin
            $display("FAIL: %0s high at %0.3f ns, after clk edge %0d", main_name(main_output), $realtime,
                     main_edges);
          end
        end
      end
    end
  end

  always @(negedge apb_pclk) begin
    for (apb_output = 0; apb_output < 2; apb_output = apb_output + 1) begin
      if (!apb_known[apb_output]) apb_last[apb_output] = apb_edges;
    end
    if (apb_edges >= APB_ACTED) begin
      apb_samples = apb_samples + 1;
      for (apb_output = 0; apb_output < 2; apb_output = apb_output + 1) begin
        if (!apb_known[apb_output]) begin
          apb_unknown[apb_output] = apb_unknown[apb_output] + 1;
          if (apb_unknown[apb_output] == 1) begin
            $display("FAIL: %0s unknown at %0.3f ns, after apb_pclk edge %0d", apb_output ? "apb_pslverr" : "apb_pready",
                     $realtime, apb_edges);
          end
        end
      end
    end
  end

  task show(input [8*32-1:0] phase);
    begin
      $display("%0s at %0.3f ns (clk edge %0d, apb_pclk edge %0d):", phase, $realtime, main_edges, apb_edges);
      $display("  desc_ready   %b", desc_ready);
      $display("  enqK_valid   %b%b%b%b", enq3_valid, enq2_valid, enq1_valid, enq0_valid);
      $display("  apb_pready   %b", apb_pready);
      $display("  apb_pslverr  %b", apb_pslverr);
      $display("  not checked: enqK_data %0s, apb_prdata %0s, scan_out %b",
               (^{enq0_data, enq1_data, enq2_data, enq3_data} === 1'bx) ? "has unknown bits" : "known",
               (^apb_prdata === 1'bx) ? "has unknown bits" : "known", scan_out);
    end
  endtask

  // APB READ
  // Signals change a quarter period after a rising edge of apb_pclk, and
  // apb_pready is sampled at the falling edge before the rising edge that
  // ends the access.
  task apb_read(input [15:0] address, input integer limit, input expected_error, input [31:0] expected_data,
                input check_data);
    integer waited;
    begin
      @(posedge apb_pclk);
      #(APB_PERIOD / 4);
      apb_psel = 1'b1;
      apb_pwrite = 1'b0;
      apb_paddr = address;
      @(posedge apb_pclk);
      #(APB_PERIOD / 4);
      apb_penable = 1'b1;
      waited = 0;
      @(negedge apb_pclk);
      while (apb_pready !== 1'b1 && waited < limit) begin
        waited = waited + 1;
        @(negedge apb_pclk);
      end
      if (apb_pready !== 1'b1) begin
        $display("FAIL: read of 0x%h not ended after %0d apb_pclk edges (apb_pready %b)", address, limit, apb_pready);
        failed = 1;
      end
      else begin
        $display("read of 0x%h ended after %0d wait states: apb_pslverr %b, apb_prdata %h", address, waited,
                 apb_pslverr, apb_prdata);
        if (apb_pslverr !== expected_error) begin
          $display("FAIL: apb_pslverr %b, expected %b", apb_pslverr, expected_error);
          failed = 1;
        end
        if (check_data && apb_prdata !== expected_data) begin
          $display("FAIL: apb_prdata %h, expected %h", apb_prdata, expected_data);
          failed = 1;
        end
      end
      @(posedge apb_pclk);
      #(APB_PERIOD / 4);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'bx;
      apb_paddr = {16{1'bx}};
    end
  endtask

  // SEQUENCE
  // Both resets are asserted from power-on. apb_presetn is released first,
  // and a read while the clk domain is still in reset must end with an
  // error. rst_n is released between clk edges, CTRL is read back as 0,
  // and each reset is then pulsed alone.
  initial begin
    #(HELD * APB_PERIOD + APB_OFFSET - APB_PERIOD / 4);
    show("in reset");
    apb_presetn = 1'b1;
    repeat (8) @(posedge apb_pclk);
    apb_read(CTRL, RESET_ACCESS_LIMIT, 1'b1, 32'h0, 1'b0);
    @(negedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    repeat (SETTLE) @(posedge apb_pclk);
    show("after release");
    apb_read(CTRL, ACCESS_LIMIT, 1'b0, 32'h0, 1'b1);

    @(negedge clk);
    rst_n = 1'b0;
    repeat (PULSE) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE) @(posedge apb_pclk);
    show("after rst_n alone");

    #(APB_PERIOD / 2);
    apb_presetn = 1'b0;
    repeat (PULSE) @(posedge apb_pclk);
    #(APB_PERIOD / 2);
    apb_presetn = 1'b1;
    repeat (SETTLE) @(posedge apb_pclk);
    show("after apb_presetn alone");
    apb_read(CTRL, ACCESS_LIMIT, 1'b0, 32'h0, 1'b1);

    // VERDICT
    for (index = 0; index < 5; index = index + 1) begin
      $display("%0s: last unknown at clk edge %0d, unknown in %0d and high in %0d of %0d samples from edge %0d",
               main_name(index), main_last[index], main_unknown[index], main_wrong[index], main_samples,
               MAIN_ACTED);
      if (main_unknown[index] != 0 || main_wrong[index] != 0) failed = 1;
    end
    for (index = 0; index < 2; index = index + 1) begin
      $display("%0s: last unknown at apb_pclk edge %0d, unknown in %0d of %0d samples from edge %0d",
               index ? "apb_pslverr" : "apb_pready", apb_last[index], apb_unknown[index], apb_samples,
               APB_ACTED);
      if (apb_unknown[index] != 0) failed = 1;
    end
    if (main_samples == 0 || apb_samples == 0) failed = 1;
    if (failed) $display("RESET SIM FAIL");
    else $display("RESET SIM PASS");
    $finish;
  end

endmodule
