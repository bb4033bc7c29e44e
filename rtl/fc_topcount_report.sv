module fc_topcount_report
  import fc_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  input  logic                                      copy,
  input  logic [DEPTH-1:0]                          list_valid,
  input  logic [DEPTH-1:0][KEY_BITS-1:0]            list_key,
  input  logic [DEPTH-1:0][INTERVAL_COUNT_BITS-1:0] list_bytes,
  input  logic [7:0]                                interval_number,

  output logic                                      report_valid,
  output logic [RECORD_BITS-1:0]                    report_data,
  input  logic                                      report_ready
);

  logic [DEPTH-1:0]                          held;
  logic [DEPTH-1:0][KEY_BITS-1:0]            held_key;
  logic [DEPTH-1:0][INTERVAL_COUNT_BITS-1:0] held_bytes;
  logic [5:0]                                rank;
  logic [7:0]                                number;
  logic [DEPTH-1:0]                          select;
  logic [KEY_BITS-1:0]                       picked_key;
  logic [INTERVAL_COUNT_BITS-1:0]            picked_bytes;

  // record order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      rank <= '0;
      number <= '0;
    end else if (copy) begin
      held <= list_valid;
      rank <= '0;
      number <= interval_number;
    end else if (report_valid & report_ready) begin
      rank <= rank + 6'd1;
    end
  end

  for (genvar row = 0; row < DEPTH; row++) begin : g_select
    assign select[row] = (rank == 6'(row));
  end

  assign report_valid = |(select & held);

  // buffer rows, loaded only at the copy
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic                           row_clk;
    logic [KEY_BITS-1:0]            row_key;
    logic [INTERVAL_COUNT_BITS-1:0] row_bytes;

    fc_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy & list_valid[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_key <= list_key[row];
      row_bytes <= list_bytes[row];
    end

    assign held_key[row] = row_key;
    assign held_bytes[row] = row_bytes;
  end

  // record select
  always_comb begin
    picked_key = '0;
    picked_bytes = '0;
    for (int row = 0; row < DEPTH; row++) begin
      picked_key = picked_key | (held_key[row] & {KEY_BITS{select[row]}});
      picked_bytes = picked_bytes | (held_bytes[row] & {INTERVAL_COUNT_BITS{select[row]}});
    end
  end

  assign report_data = {number, rank, RECORD_INTERVAL, 16'd0, 16'd0, 48'(picked_bytes), 32'd0, picked_key};

endmodule
