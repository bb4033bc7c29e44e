module fc_hash
  import fc_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic [KEY_BITS-1:0]   key,
  input  logic [INDEX_BITS-1:0] seed,
  output logic [INDEX_BITS-1:0] index
);

  // row b selects the key bits whose column has bit b set
  function automatic logic [INDEX_BITS-1:0][KEY_BITS-1:0] hash_rows(input int way);
    logic [INDEX_BITS-1:0][KEY_BITS-1:0] rows;
    logic [INDEX_BITS-1:0]               column;
    rows = '0;
    for (int bit_index = 0; bit_index < KEY_BITS; bit_index++) begin
      column = hash_column(way, bit_index);
      for (int row = 0; row < INDEX_BITS; row++) begin
        rows[row][bit_index] = column[row];
      end
    end
    return rows;
  endfunction

  localparam logic [INDEX_BITS-1:0][KEY_BITS-1:0] ROWS = hash_rows(WAY);

  for (genvar row = 0; row < INDEX_BITS; row++) begin : g_row
    assign index[row] = seed[row] ^ (^(key & ROWS[row]));
  end

endmodule
