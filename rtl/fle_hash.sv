// Four H3 bucket indices of a flow key, one per way.
module fle_hash (
  input  logic [103:0]    key,
  output logic [3:0][8:0] index
);

  import fle_h3_pkg::*;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      for (int bit_index = 0; bit_index < 9; bit_index++) begin
        index[way][bit_index] = ^(key & H3_ROW[way][bit_index]);
      end
    end
  end

endmodule
