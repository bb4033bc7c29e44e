module fc_topcount_report
  import fc_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             copy,
  input  logic [DEPTH-1:0]                 list_valid,
  input  logic [DEPTH-1:0][KEY_BITS-1:0]   list_key,
  input  logic [DEPTH-1:0][47:0]           list_bytes,
  input  logic [DEPTH-1:0][31:0]           list_packets,
  input  logic [7:0]                       interval_number,

  output logic                             report_valid,
  output logic [RECORD_BITS-1:0]           report_data,
  input  logic                             report_ready
);

  logic [DEPTH-1:0]               held;
  logic [DEPTH-1:0][KEY_BITS-1:0] held_key;
  logic [DEPTH-1:0][47:0]         held_bytes;
  logic [DEPTH-1:0][31:0]         held_packets;
  logic [5:0]                     rank;
  logic [7:0]                     number;
  logic                           advance;

  assign report_valid = held[0];
  assign advance = held[0] & report_ready;

  // occupancy and record fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      rank <= '0;
      number <= '0;
    end else if (copy) begin
      held <= list_valid;
      rank <= '0;
      number <= interval_number;
    end else if (advance) begin
      held <= held >> 1;
      rank <= rank + 6'd1;
    end
  end

  // buffer rows, shifted toward row 0 as records leave
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_load;
    logic row_clk;
    logic [KEY_BITS-1:0] row_key;
    logic [47:0]         row_bytes;
    logic [31:0]         row_packets;

    if (row == DEPTH - 1) begin : g_last
      assign row_load = copy;
    end else begin : g_inner
      assign row_load = copy | (advance & held[row + 1]);
    end

    fc_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    if (row == DEPTH - 1) begin : g_last_data
      always_ff @(posedge row_clk) begin
        row_key <= list_key[row];
        row_bytes <= list_bytes[row];
        row_packets <= list_packets[row];
      end
    end else begin : g_inner_data
      always_ff @(posedge row_clk) begin
        if (copy) begin
          row_key <= list_key[row];
          row_bytes <= list_bytes[row];
          row_packets <= list_packets[row];
        end else begin
          row_key <= held_key[row + 1];
          row_bytes <= held_bytes[row + 1];
          row_packets <= held_packets[row + 1];
        end
      end
    end

    assign held_key[row] = row_key;
    assign held_bytes[row] = row_bytes;
    assign held_packets[row] = row_packets;
  end

  assign report_data = {number, rank, RECORD_INTERVAL, 16'd0, 16'd0, held_bytes[0], held_packets[0], held_key[0]};

endmodule
