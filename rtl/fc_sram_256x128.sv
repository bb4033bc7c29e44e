module fc_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_read_data;

  fakeram_256x128 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable & ~test_mode)
  );

  assign read_data = test_mode ? '0 : macro_read_data;

endmodule
