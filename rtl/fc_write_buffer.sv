module fc_write_buffer
  import fc_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int HOLD_LEVEL = 4,
  parameter int DRAINS = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            push,
  input  logic [1:0]                      push_way,
  input  logic [INDEX_BITS-1:0]           push_index,
  input  logic [127:0]                    push_data,
  input  logic [DEPTH-1:0]                push_match,

  input  logic [2*WAYS-1:0]               macro_busy,
  output logic [1:0][DRAINS-1:0]          drain_valid,
  output logic [1:0][DRAINS-1:0][1:0]     drain_way,
  output logic [1:0][DRAINS-1:0][7:0]     drain_address,
  output logic [1:0][DRAINS-1:0][127:0]   drain_data,
  output logic [DEPTH-1:0]                drain_done,
  output logic [DEPTH-1:0]                write_entry,

  output logic [DEPTH-1:0]                entry_valid,
  output logic [DEPTH-1:0][1:0]           entry_way,
  output logic [DEPTH-1:0][INDEX_BITS-1:0] entry_index,
  output logic [DEPTH-1:0][127:0]         entry_data,

  output logic                            full_next
);

  logic [1:0][DRAINS-1:0]            staged_valid;
  logic [1:0][DRAINS-1:0][DEPTH-1:0] staged_entry;
  logic [1:0][DRAINS-1:0][1:0]       staged_way;
  logic [1:0][DRAINS-1:0][7:0]       staged_address;
  logic [1:0][DRAINS-1:0][DEPTH-1:0] eligible;
  logic [1:0][DRAINS-1:0][DEPTH-1:0] drain_select;
  logic [DEPTH-1:0]      same_location;
  logic [DEPTH-1:0]      free_select;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      valid_next;
  logic                  merge;

  localparam int COUNT_BITS = $clog2(DEPTH + 2 * DRAINS + 1);
  logic [COUNT_BITS-1:0] valid_count;
  logic [COUNT_BITS-1:0] drain_count;

  // Each bank half has DRAINS drain ports, and port p serves the ways whose number modulo DRAINS
  // is p, so the drains of one half always aim at different macros. A drain is staged one cycle
  // ahead, from registers and the push of that cycle, and its write goes to the macro only if the
  // macro is not read in the drain cycle. Address and enable come from flops, and the data from
  // the entry itself through a one-hot select that is also a register, so a write that replaced
  // the entry meanwhile is the one drained. The entry stays valid, and visible to every compare,
  // until its write is done.
  for (genvar bank = 0; bank < 2; bank++) begin : g_drain
    for (genvar port = 0; port < DRAINS; port++) begin : g_port
      assign drain_way[bank][port] = (staged_way[bank][port] & ~2'(DRAINS - 1)) | 2'(port);
      assign drain_valid[bank][port] = staged_valid[bank][port] & ~macro_busy[{drain_way[bank][port], 1'(bank)}];
      assign drain_address[bank][port] = staged_address[bank][port];

      always_comb begin
        drain_data[bank][port] = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (staged_entry[bank][port][entry]) begin
            drain_data[bank][port] = drain_data[bank][port] | entry_data[entry];
          end
        end
      end
    end
  end

  always_comb begin
    drain_done = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int port = 0; port < DRAINS; port++) begin
        if (drain_valid[bank][port]) begin
          drain_done = drain_done | staged_entry[bank][port];
        end
      end
    end
  end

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

  // Next drain of each port, the lowest waiting entry of its macros. The push of this cycle is
  // staged only when no entry waits, so that a lone write drains in the cycle after its push while
  // waiting entries still go first. A port of one macro keeps a write that met a read of that
  // macro and tries it again, while a shared port moves on, so that one busy macro does not hold
  // back the others. The keep acts only on the register enables, because the drain is late.
  for (genvar bank = 0; bank < 2; bank++) begin : g_stage
    for (genvar port = 0; port < DRAINS; port++) begin : g_port
      logic push_here;
      logic take_push;
      logic retry;

      for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
        assign eligible[bank][port][entry] = entry_valid[entry] & (entry_index[entry][8] == 1'(bank))
          & (2'(entry_way[entry] % DRAINS) == 2'(port)) & ~staged_entry[bank][port][entry];
      end

      assign push_here = push & (push_index[8] == 1'(bank)) & (2'(push_way % DRAINS) == 2'(port));
      assign take_push = push_here & ~|eligible[bank][port];
      assign retry = (DRAINS == WAYS) & staged_valid[bank][port] & ~drain_valid[bank][port];

      always_comb begin
        drain_select[bank][port] = '0;
        for (int entry = DEPTH - 1; entry >= 0; entry--) begin
          if (eligible[bank][port][entry]) begin
            drain_select[bank][port] = '0;
            drain_select[bank][port][entry] = 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          staged_valid[bank][port] <= 1'b0;
        end else begin
          staged_valid[bank][port] <= retry | |eligible[bank][port] | push_here;
        end
      end

      always_ff @(posedge clk) begin
        if (take_push & ~retry) begin
          staged_entry[bank][port] <= write_select;
          staged_way[bank][port] <= push_way;
          staged_address[bank][port] <= push_index[7:0];
        end else if (~retry) begin
          staged_entry[bank][port] <= drain_select[bank][port];
          staged_way[bank][port] <= '0;
          staged_address[bank][port] <= '0;
          for (int entry = 0; entry < DEPTH; entry++) begin
            if (drain_select[bank][port][entry]) begin
              staged_way[bank][port] <= entry_way[entry];
              staged_address[bank][port] <= entry_index[entry][7:0];
            end
          end
        end
      end
    end
  end

  // The hold counts a push in this cycle as certain and only the drains that are done. Every
  // drain empties an entry of its own, so the level is the valid count from registers less the
  // count of drain enables, and only the few drain enables are late.
  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      valid_count = valid_count + COUNT_BITS'(entry_valid[entry]);
    end
  end

  always_comb begin
    drain_count = '0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int port = 0; port < DRAINS; port++) begin
        drain_count = drain_count + COUNT_BITS'(drain_valid[bank][port]);
      end
    end
  end

  assign full_next = valid_count >= drain_count + COUNT_BITS'(HOLD_LEVEL - 1);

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
  level_exact : assert property (@(posedge clk) disable iff (!rst_n) (valid_count - drain_count) == COUNT_BITS'($countones(entry_valid & ~drain_done)));

  // a drain writes the location of the entry whose data it carries
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    for (genvar port = 0; port < DRAINS; port++) begin : g_port
      drain_one_entry : assert property (@(posedge clk) disable iff (!rst_n) drain_valid[bank][port] |-> $onehot(staged_entry[bank][port]));

      for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        drain_location : assert property (@(posedge clk) disable iff (!rst_n) (drain_valid[bank][port] && staged_entry[bank][port][entry])
          |-> (entry_valid[entry] && (entry_way[entry] == drain_way[bank][port]) && (entry_index[entry] == {1'(bank), drain_address[bank][port]})));
      end

      for (genvar other = port + 1; other < DRAINS; other++) begin : g_other
        distinct_macros : assert property (@(posedge clk) disable iff (!rst_n)
          !(drain_valid[bank][port] && drain_valid[bank][other] && (drain_way[bank][port] == drain_way[bank][other])));
      end
    end
  end

endmodule
