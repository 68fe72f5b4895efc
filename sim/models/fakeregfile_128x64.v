// Behavioural model of the 128x64 register file, with the ports of its LEF and Liberty.
module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input       [6:0]  raddr_in,
  input              ren_in,
  input              rclk,
  input       [6:0]  waddr_in,
  input              wen_in,
  input       [63:0] wdata_in,
  input       [63:0] wmask_in,
  input              wclk
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read data is held until the next read.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
