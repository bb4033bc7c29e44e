module fc_write_buffer
  import fc_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int HOLD_LEVEL = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            push,
  input  logic [1:0]                      push_way,
  input  logic [INDEX_BITS-1:0]           push_index,
  input  logic [127:0]                    push_data,

  input  logic [2*WAYS-1:0]               macro_busy,
  input  logic [2*WAYS-1:0]               hold_busy,
  output logic [1:0]                      drain_valid,
  output logic [1:0][1:0]                 drain_way,
  output logic [1:0][7:0]                 drain_address,
  output logic [1:0][127:0]               drain_data,

  output logic [DEPTH-1:0]                entry_valid,
  output logic [DEPTH-1:0][1:0]           entry_way,
  output logic [DEPTH-1:0][INDEX_BITS-1:0] entry_index,
  output logic [DEPTH-1:0][127:0]         entry_data,

  output logic                            full_next
);

  logic [1:0][DEPTH-1:0] eligible;
  logic [1:0][DEPTH-1:0] hold_eligible;
  logic [1:0][DEPTH-1:0] bank_select;
  logic [DEPTH-1:0]      drain_select;
  logic [DEPTH-1:0]      same_location;
  logic [DEPTH-1:0]      free_select;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      valid_next;
  logic                  merge;
  logic [$clog2(DEPTH+1)-1:0] level_kept;

  // drain up to one entry per bank, each to a macro that is idle this cycle
  for (genvar bank = 0; bank < 2; bank++) begin : g_drain
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
      assign eligible[bank][entry] = entry_valid[entry] & (entry_index[entry][8] == 1'(bank)) & ~macro_busy[{entry_way[entry], 1'(bank)}];
      assign hold_eligible[bank][entry] = entry_valid[entry] & (entry_index[entry][8] == 1'(bank)) & ~hold_busy[{entry_way[entry], 1'(bank)}];
    end

    always_comb begin
      bank_select[bank] = '0;
      for (int entry = DEPTH - 1; entry >= 0; entry--) begin
        if (eligible[bank][entry]) begin
          bank_select[bank] = '0;
          bank_select[bank][entry] = 1'b1;
        end
      end
    end

    always_comb begin
      drain_way[bank] = '0;
      drain_address[bank] = '0;
      drain_data[bank] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (bank_select[bank][entry]) begin
          drain_way[bank] = drain_way[bank] | entry_way[entry];
          drain_address[bank] = drain_address[bank] | entry_index[entry][7:0];
          drain_data[bank] = drain_data[bank] | entry_data[entry];
        end
      end
    end

    assign drain_valid[bank] = |eligible[bank];
  end

  assign drain_select = bank_select[0] | bank_select[1];

  // a write to a buffered location replaces that entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign same_location[entry] = entry_valid[entry] & (entry_way[entry] == push_way) & (entry_index[entry] == push_index);
  end

  assign merge = |same_location;

  always_comb begin
    free_select = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_select = '0;
        free_select[entry] = 1'b1;
      end
    end
  end

  assign write_select = push ? (merge ? same_location : free_select) : '0;
  assign valid_next = (entry_valid & ~drain_select) | write_select;

  // The hold counts a push in this cycle as certain and a drain only where hold_busy, a superset
  // of macro_busy known early in the cycle, leaves the macro free. This keeps the state read off
  // the in_ready path and can only overstate the level.
  always_comb begin
    level_kept = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      level_kept = level_kept + ($clog2(DEPTH+1))'(entry_valid[entry]);
    end
    level_kept = level_kept - ($clog2(DEPTH+1))'(|hold_eligible[0]) - ($clog2(DEPTH+1))'(|hold_eligible[1]);
  end

  assign full_next = level_kept >= ($clog2(DEPTH+1))'(HOLD_LEVEL - 1);

  // entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_select[entry]) begin
        entry_way[entry] <= push_way;
        entry_index[entry] <= push_index;
        entry_data[entry] <= push_data;
      end
    end
  end

  overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && !merge && (&entry_valid)));

endmodule
