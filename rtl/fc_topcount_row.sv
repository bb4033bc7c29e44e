module fc_topcount_row
  import fc_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  input  logic                load,
  input  logic                take_above,

  input  logic [KEY_BITS-1:0] offer_key,
  input  logic [47:0]         offer_bytes,
  input  logic [31:0]         offer_packets,

  input  logic [KEY_BITS-1:0] above_key,
  input  logic [47:0]         above_bytes,
  input  logic [31:0]         above_packets,

  output logic [KEY_BITS-1:0] key,
  output logic [47:0]         bytes,
  output logic [31:0]         packets,

  output logic                key_equal,
  output logic                offer_greater
);

  logic row_clk;

  fc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // row contents
  always_ff @(posedge row_clk) begin
    if (take_above) begin
      key <= above_key;
      bytes <= above_bytes;
      packets <= above_packets;
    end else begin
      key <= offer_key;
      bytes <= offer_bytes;
      packets <= offer_packets;
    end
  end

  // compares against the offer
  assign key_equal = (offer_key == key);
  assign offer_greater = (offer_bytes > bytes);

endmodule
