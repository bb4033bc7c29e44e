module fc_topcount_row
  import fc_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,

  input  logic                           load,
  input  logic                           take_above,
  input  logic                           close,

  input  logic [KEY_BITS-1:0]            offer_key,
  input  logic [INTERVAL_COUNT_BITS-1:0] offer_bytes,
  input  logic [KEY_BITS-1:0]            next_key,

  input  logic [KEY_BITS-1:0]            above_key,
  input  logic [INTERVAL_COUNT_BITS-1:0] above_bytes,
  input  logic                           above_closed,

  output logic [KEY_BITS-1:0]            key,
  output logic [INTERVAL_COUNT_BITS-1:0] bytes,
  output logic                           closed,

  output logic                           next_equal,
  output logic                           offer_greater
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
    end else begin
      key <= offer_key;
      bytes <= offer_bytes;
    end
  end

  // a closed entry moves with its row and an offer always enters open
  always_ff @(posedge clk) begin
    if (load) begin
      closed <= take_above & above_closed;
    end else if (close) begin
      closed <= 1'b1;
    end
  end

  // compares
  assign next_equal = (next_key == key);
  assign offer_greater = (offer_bytes > bytes);

endmodule
