// Picks the nearest earlier write of a state entry that has not reached the memory.
module mre_slice_forward #(
  parameter int INDEX_WIDTH = 9
) (
  input  logic                        reader,        // the slot reads this space
  input  logic [INDEX_WIDTH-1:0]      index,
  input  logic [6:1]                  writer,        // slots 1 to 6 ahead write this space
  input  logic [6:1][INDEX_WIDTH-1:0] writer_index,
  output logic [6:0]                  select         // one-hot, bit 0 takes the memory word
);

  logic [6:1] match;
  logic       found;

  always_comb begin
    found = 1'b0;
    select = 7'd0;
    for (int distance = 1; distance <= 6; distance++) begin
      match[distance] = reader && writer[distance] && (writer_index[distance] == index);
      select[distance] = match[distance] && !found;
      found = found || match[distance];
    end
    select[0] = !found;
  end

endmodule
