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
  input  logic [DEPTH-1:0]                push_match,

  input  logic [2*WAYS-1:0]               macro_busy,
  input  logic [2*WAYS-1:0]               busy_next,
  output logic [1:0]                      drain_valid,
  output logic [1:0][1:0]                 drain_way,
  output logic [1:0][7:0]                 drain_address,
  output logic [1:0][127:0]               drain_data,
  output logic [DEPTH-1:0]                drain_done,
  output logic [DEPTH-1:0]                write_entry,

  output logic [DEPTH-1:0]                entry_valid,
  output logic [DEPTH-1:0][1:0]           entry_way,
  output logic [DEPTH-1:0][INDEX_BITS-1:0] entry_index,
  output logic [DEPTH-1:0][127:0]         entry_data,

  output logic                            full_next
);

  logic [1:0]            staged_valid;
  logic [1:0][DEPTH-1:0] staged_entry;
  logic [1:0][1:0]       staged_way;
  logic [1:0][7:0]       staged_address;
  logic [1:0][DEPTH-1:0] eligible;
  logic [1:0][DEPTH-1:0] preferred;
  logic [1:0][DEPTH-1:0] bank_select;
  logic [DEPTH-1:0]      same_location;
  logic [DEPTH-1:0]      free_select;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      valid_next;
  logic                  merge;
  logic [$clog2(DEPTH+1)-1:0] level_kept;

  // The drain is staged: an entry is chosen one cycle ahead, from registers and the push of that
  // cycle, and its write goes to the macro only if the macro is not read in the drain cycle.
  // Address and enable come from flops, and the data from the entry itself through a one-hot
  // select that is also a register, so a write that replaced the entry meanwhile is the one
  // drained. The entry stays valid, and visible to every compare, until its write is done.
  for (genvar bank = 0; bank < 2; bank++) begin : g_drain
    assign drain_valid[bank] = staged_valid[bank] & ~macro_busy[{staged_way[bank], 1'(bank)}];
    assign drain_way[bank] = staged_way[bank];
    assign drain_address[bank] = staged_address[bank];

    always_comb begin
      drain_data[bank] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (staged_entry[bank][entry]) begin
          drain_data[bank] = drain_data[bank] | entry_data[entry];
        end
      end
    end
  end

  assign drain_done = (drain_valid[0] ? staged_entry[0] : '0) | (drain_valid[1] ? staged_entry[1] : '0);

  // A write to a buffered location replaces that entry. The match is compared a stage earlier
  // and comes in as push_match, so the data enables do not wait for a location compare.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign same_location[entry] = entry_valid[entry] & (entry_way[entry] == push_way) & (entry_index[entry] == push_index);
  end

  assign merge = |push_match;

  always_comb begin
    free_select = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_select = '0;
        free_select[entry] = 1'b1;
      end
    end
  end

  assign write_select = push ? (merge ? push_match : free_select) : '0;
  assign write_entry = write_select;
  assign valid_next = (entry_valid & ~drain_done) | write_select;

  // Next drain of each bank half, preferring a macro that the next cycle is not expected to read.
  // The push of this cycle is staged only when no waiting entry is preferred, so that a lone write
  // drains in the cycle after its push while waiting entries still go first.
  for (genvar bank = 0; bank < 2; bank++) begin : g_stage
    logic push_here;
    logic push_preferred;
    logic take_push;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
      assign eligible[bank][entry] = entry_valid[entry] & (entry_index[entry][8] == 1'(bank)) & ~staged_entry[bank][entry];
      assign preferred[bank][entry] = eligible[bank][entry] & ~busy_next[{entry_way[entry], 1'(bank)}];
    end

    assign push_here = push & (push_index[8] == 1'(bank));
    assign push_preferred = push_here & ~busy_next[{push_way, 1'(bank)}];
    assign take_push = push_here & ~|preferred[bank] & (push_preferred | ~|eligible[bank]);

    always_comb begin
      bank_select[bank] = '0;
      for (int entry = DEPTH - 1; entry >= 0; entry--) begin
        if (|preferred[bank] ? preferred[bank][entry] : eligible[bank][entry]) begin
          bank_select[bank] = '0;
          bank_select[bank][entry] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged_valid[bank] <= 1'b0;
      end else begin
        staged_valid[bank] <= |eligible[bank] | push_here;
      end
    end

    always_ff @(posedge clk) begin
      if (take_push) begin
        staged_entry[bank] <= write_select;
        staged_way[bank] <= push_way;
        staged_address[bank] <= push_index[7:0];
      end else begin
        staged_entry[bank] <= bank_select[bank];
        staged_way[bank] <= '0;
        staged_address[bank] <= '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (bank_select[bank][entry]) begin
            staged_way[bank] <= entry_way[entry];
            staged_address[bank] <= entry_index[entry][7:0];
          end
        end
      end
    end
  end

  // the hold counts a push in this cycle as certain and only the drains that are done
  always_comb begin
    level_kept = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      level_kept = level_kept + ($clog2(DEPTH+1))'(entry_valid[entry] && !drain_done[entry]);
    end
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
  early_match : assert property (@(posedge clk) disable iff (!rst_n) push |-> (push_match == same_location));

endmodule
