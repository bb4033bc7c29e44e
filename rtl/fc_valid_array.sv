module fc_valid_array
  import fc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [WAYS-1:0][INDEX_BITS-1:0]  read_index,
  output logic [WAYS-1:0]                  read_valid,

  input  logic [WAYS-1:0]                  write_enable,
  input  logic [INDEX_BITS-1:0]            write_index,
  input  logic                             write_value,

  input  logic                             clear_enable,
  input  logic [1:0]                       clear_way,
  input  logic [INDEX_BITS-1:0]            clear_index
);

  logic [WAYS-1:0][WAY_ENTRIES-1:0] valid;
  logic [WAY_ENTRIES-1:0]           write_row;
  logic [WAY_ENTRIES-1:0]           clear_row;

  // shared row decoders
  assign write_row = WAY_ENTRIES'(1) << write_index;
  assign clear_row = WAY_ENTRIES'(1) << clear_index;

  // reads
  for (genvar way = 0; way < WAYS; way++) begin : g_read
    assign read_valid[way] = valid[way][read_index[way]];
  end

  // decision writes win over a scan clear of the same entry
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar entry = 0; entry < WAY_ENTRIES; entry++) begin : g_entry
      logic write_here;
      logic clear_here;

      assign write_here = write_enable[way] & write_row[entry];
      assign clear_here = clear_enable & (clear_way == 2'(way)) & clear_row[entry];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[way][entry] <= 1'b0;
        end else if (write_here) begin
          valid[way][entry] <= write_value;
        end else if (clear_here) begin
          valid[way][entry] <= 1'b0;
        end
      end
    end
  end

endmodule
