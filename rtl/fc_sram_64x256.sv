module fc_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_read_data;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable & ~test_mode)
  );

  assign read_data = test_mode ? '0 : macro_read_data;

endmodule
