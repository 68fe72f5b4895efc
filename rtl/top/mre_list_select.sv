// Bank select of the fan-out list: picks the word of the bank read in the previous cycle.
module mre_list_select (
  input  logic [7:0]       bank,                  // one-hot
  input  logic [7:0][63:0] bank_rdata,
  output logic [63:0]      word
);

  // An AND-OR select, so the unread banks, whose outputs are unknown, never reach the word.
  always_comb begin
    word = '0;
    for (int b = 0; b < 8; b++) begin
      word |= bank[b] ? bank_rdata[b] : 64'd0;
    end
  end

endmodule
