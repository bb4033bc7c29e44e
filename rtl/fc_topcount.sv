module fc_topcount
  import fc_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           next_valid,
  input  logic [KEY_BITS-1:0]            next_key,
  input  logic                           offer_valid,
  input  logic [INTERVAL_COUNT_BITS-1:0] offer_bytes,
  output logic                           offer_heavy,
  input  logic                           close_valid,
  input  logic                           interval_end,

  output logic                           report_valid,
  output logic [RECORD_BITS-1:0]         report_data,
  input  logic                           report_ready,

  output logic                           count_interval
);

  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    result = bits;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      for (int index = DEPTH - 1; index >= span; index--) begin
        result[index] = result[index] | result[index - span];
      end
    end
    return result;
  endfunction

  // generate and propagate scan from the last row upward
  function automatic logic [DEPTH-1:0] suffix_scan(input logic [DEPTH-1:0] generate_bits, input logic [DEPTH-1:0] propagate_bits);
    logic [DEPTH-1:0] carry;
    logic [DEPTH-1:0] pass;
    carry = generate_bits;
    pass = propagate_bits;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      for (int index = 0; index < DEPTH - span; index++) begin
        carry[index] = carry[index] | (pass[index] & carry[index + span]);
        pass[index] = pass[index] & pass[index + span];
      end
    end
    return carry;
  endfunction

  logic [DEPTH-1:0]                          valid;
  logic [DEPTH-1:0][KEY_BITS-1:0]            row_key;
  logic [DEPTH-1:0][INTERVAL_COUNT_BITS-1:0] row_bytes;
  logic [DEPTH-1:0]                          row_closed;
  logic [DEPTH-1:0]                          next_equal;
  logic [DEPTH-1:0]                          offer_greater;

  logic                                      key_clk;
  logic [KEY_BITS-1:0]                       offer_key;
  logic [DEPTH-1:0]                          early_equal;
  logic                                      written_equal;
  logic [DEPTH-1:1]                          row_moved;
  logic [DEPTH-1:0]                          row_written;
  logic [DEPTH-1:0]                          key_equal;

  logic [DEPTH-1:0] member_hit;
  logic [DEPTH-1:0] member_through;
  logic [DEPTH-1:0] stays_above;
  logic [DEPTH-1:0] above_insert;
  logic [DEPTH-1:0] take_new;
  logic [DEPTH-1:0] take_above;
  logic [DEPTH-1:0] row_load;
  logic [DEPTH-1:0] close_row;
  logic             member;
  logic             enters;
  logic             update;

  logic [7:0]       interval_number;

  // interval count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_number <= '0;
      count_interval <= 1'b0;
    end else begin
      count_interval <= interval_end;
      if (interval_end) begin
        interval_number <= interval_number + 8'd1;
      end
    end
  end

  // offer key, one stage behind next_key
  fc_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    offer_key <= next_key;
  end

  // The key of the operation in P7 is compared with the rows as they stand and with the key the
  // offer in P8 may write, and the row moves of that offer are registered beside the result. P8
  // applies the moves to the registered compare, which keeps the 128-bit compare out of its loop.
  always_ff @(posedge clk) begin
    early_equal <= next_equal;
    written_equal <= (next_key == offer_key);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_moved <= '0;
      row_written <= '0;
    end else begin
      row_moved <= row_load[DEPTH-1:1] & take_above[DEPTH-1:1];
      row_written <= row_load & ~take_above;
    end
  end

  assign key_equal[0] = row_written[0] ? written_equal : early_equal[0];
  for (genvar row = 1; row < DEPTH; row++) begin : g_equal
    assign key_equal[row] = row_written[row] ? written_equal : (row_moved[row] ? early_equal[row - 1] : early_equal[row]);
  end

  // match and position vectors
  assign member_hit = valid & ~row_closed & key_equal;

  // the offer goes in just below the lowest row that keeps its place above it, searching
  // up from the member's own row or from the last row, which also holds when a flow came
  // back with smaller counts and left the list out of order
  assign stays_above = valid & ~offer_greater & ~member_hit;

  assign member_through = prefix_or(member_hit);
  assign above_insert = suffix_scan(stays_above, ~member_hit);

  assign member = member_through[DEPTH-1];
  assign enters = ~stays_above[DEPTH-1];
  assign update = offer_valid & (member | enters);

  // row selects
  assign take_new[0] = ~above_insert[0];
  assign take_above[0] = 1'b0;
  for (genvar row = 1; row < DEPTH; row++) begin : g_select
    assign take_new[row] = ~above_insert[row] & above_insert[row - 1] & ~member_through[row - 1];
    assign take_above[row] = ~above_insert[row - 1] & ~member_through[row - 1];
  end

  assign row_load[0] = offer_valid & (interval_end | (update & take_new[0]));
  for (genvar row = 1; row < DEPTH; row++) begin : g_load
    assign row_load[row] = update & ~interval_end & (take_new[row] | (take_above[row] & valid[row - 1]));
  end

  assign offer_heavy = offer_valid & (interval_end | member | enters);

  // closes leave every row in place
  assign close_row = {DEPTH{close_valid}} & member_hit;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (interval_end) begin
      valid <= {{(DEPTH - 1){1'b0}}, offer_valid};
    end else if (update) begin
      if (take_new[0]) begin
        valid[0] <= 1'b1;
      end
      for (int row = 1; row < DEPTH; row++) begin
        if (take_new[row]) begin
          valid[row] <= 1'b1;
        end else if (take_above[row]) begin
          valid[row] <= valid[row - 1];
        end
      end
    end
  end

  // list rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [KEY_BITS-1:0]            above_key;
    logic [INTERVAL_COUNT_BITS-1:0] above_bytes;
    logic                           above_closed;

    if (row == 0) begin : g_first
      assign above_key = offer_key;
      assign above_bytes = offer_bytes;
      assign above_closed = 1'b0;
    end else begin : g_next
      assign above_key = row_key[row - 1];
      assign above_bytes = row_bytes[row - 1];
      assign above_closed = row_closed[row - 1];
    end

    fc_topcount_row u_row (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (row_load[row]),
      .take_above    (take_above[row]),
      .close         (close_row[row]),
      .offer_key     (offer_key),
      .offer_bytes   (offer_bytes),
      .next_key      (next_key),
      .above_key     (above_key),
      .above_bytes   (above_bytes),
      .above_closed  (above_closed),
      .key           (row_key[row]),
      .bytes         (row_bytes[row]),
      .closed        (row_closed[row]),
      .next_equal    (next_equal[row]),
      .offer_greater (offer_greater[row])
    );
  end

  // report buffer
  fc_topcount_report #(
    .DEPTH (DEPTH)
  ) u_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .copy            (interval_end),
    .list_valid      (valid),
    .list_key        (row_key),
    .list_bytes      (row_bytes),
    .interval_number (interval_number),
    .report_valid    (report_valid),
    .report_data     (report_data),
    .report_ready    (report_ready)
  );

endmodule
