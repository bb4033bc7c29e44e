module fc_transit
  import fc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  load,
  input  logic [KEY_BITS-1:0]   load_key,
  input  logic [1:0]            load_origin,
  input  logic [3:0]            load_kicks,
  input  logic                  release_enable,

  input  logic                  state_write,
  input  logic [STATE_BITS-1:0] state_data,

  output logic                  valid,
  output logic [KEY_BITS-1:0]   key,
  output logic [1:0]            origin,
  output logic [3:0]            kicks,
  output logic [STATE_BITS-1:0] state
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end else if (release_enable) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      key <= load_key;
      origin <= load_origin;
      kicks <= load_kicks;
    end
  end

  always_ff @(posedge clk) begin
    if (state_write) begin
      state <= state_data;
    end
  end

endmodule
