// Time stamp of a bucket, T[u+7:u] with the unit u = code + 4.
module mre_slice_stamp (
  input  logic [36:0] time_units,                    // T[40:4]
  input  logic [4:0]  code,
  output logic [7:0]  stamp
);

  // Right shift by the code in five steps, each keeping only the bits that
  // can still reach the stamp. Bits above T[40] read as zero.
  logic [38:0] extended;
  logic [22:0] shifted16;
  logic [14:0] shifted8;
  logic [10:0] shifted4;
  logic [8:0]  shifted2;

  assign extended = {2'b00, time_units};
  assign shifted16 = code[4] ? extended[38:16] : extended[22:0];
  assign shifted8 = code[3] ? shifted16[22:8] : shifted16[14:0];
  assign shifted4 = code[2] ? shifted8[14:4] : shifted8[10:0];
  assign shifted2 = code[1] ? shifted4[10:2] : shifted4[8:0];
  assign stamp = code[0] ? shifted2[8:1] : shifted2[7:0];

endmodule
