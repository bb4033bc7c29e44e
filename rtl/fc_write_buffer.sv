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
  input  logic [2*WAYS-1:0]               busy_next,
  output logic [2*WAYS-1:0]               macro_write,
  output logic [2*WAYS-1:0][7:0]          macro_address,
  output logic [2*WAYS-1:0][127:0]        macro_data,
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
  logic [1:0][DRAINS-1:0]            drain_valid;
  logic [1:0][DRAINS-1:0][127:0]     drain_data;

  // copies of the entry select, one for each quarter of the data word
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 128 / SLICES;
  logic [1:0][DRAINS-1:0][SLICES-1:0][DEPTH-1:0] slice_entry;
  logic [DEPTH-1:0]      same_location;
  logic [DEPTH-1:0]      free_select;
  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      valid_next;
  logic                  merge;

  localparam int COUNT_BITS = $clog2(DEPTH + 2 * DRAINS + 1);
  logic [COUNT_BITS-1:0] valid_count;
  logic [COUNT_BITS-1:0] drain_count;

  function automatic logic [DEPTH-1:0] parity_mask(input int parity);
    for (int entry = 0; entry < DEPTH; entry++) parity_mask[entry] = (entry % 2 == parity);
  endfunction

  localparam logic [1:0][DEPTH-1:0] ENTRY_PARITY = {parity_mask(1), parity_mask(0)};

  if (DRAINS != 1 && DRAINS != 2) begin : g_drains_unsupported
    $error("fc_write_buffer takes one or two drains per bank half");
  end

  // A drain is staged one cycle ahead, from registers and the push of that cycle, and its write
  // goes to the macro only if the macro is not read in the drain cycle. Address and enable come
  // from flops, and the data from the entry itself through a one-hot select that is also a
  // register, so a write that replaced the entry meanwhile is the one drained. The entry stays
  // valid, and visible to every compare, until its write is done.
  for (genvar bank = 0; bank < 2; bank++) begin : g_drain
    for (genvar port = 0; port < DRAINS; port++) begin : g_port
      assign drain_valid[bank][port] = staged_valid[bank][port] & ~macro_busy[{staged_way[bank][port], 1'(bank)}];

      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        always_comb begin
          drain_data[bank][port][slice*SLICE_BITS +: SLICE_BITS] = '0;
          for (int entry = port; entry < DEPTH; entry += DRAINS) begin
            if (slice_entry[bank][port][slice][entry]) begin
              drain_data[bank][port][slice*SLICE_BITS +: SLICE_BITS] = drain_data[bank][port][slice*SLICE_BITS +: SLICE_BITS]
                | entry_data[entry][slice*SLICE_BITS +: SLICE_BITS];
            end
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

  // lowest offered way, among the ways expected idle when there are any
  function automatic logic [WAYS-1:0] first_way(input logic [WAYS-1:0] offered, input logic [WAYS-1:0] idle);
    logic [WAYS-1:0] pool;
    pool = |(offered & idle) ? offered & idle : offered;
    return pool & (~pool + WAYS'(1));
  endfunction

  // One port per bank half stages the lowest waiting entry of the half, and the push of this cycle
  // only when no entry waits, so that a lone write drains in the cycle after its push while
  // waiting entries still go first. A drain that meets a read is dropped and the entry waits again.
  if (DRAINS == 1) begin : g_single
    for (genvar bank = 0; bank < 2; bank++) begin : g_stage
      logic [DEPTH-1:0] eligible;
      logic [DEPTH-1:0] drain_select;
      logic             push_here;
      logic             take_push;

      for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
        assign eligible[entry] = entry_valid[entry] & (entry_index[entry][8] == 1'(bank)) & ~staged_entry[bank][0][entry];
      end

      assign push_here = push & (push_index[8] == 1'(bank));
      assign take_push = push_here & ~|eligible;

      always_comb begin
        drain_select = '0;
        for (int entry = DEPTH - 1; entry >= 0; entry--) begin
          if (eligible[entry]) begin
            drain_select = '0;
            drain_select[entry] = 1'b1;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          staged_valid[bank][0] <= 1'b0;
        end else begin
          staged_valid[bank][0] <= |eligible | push_here;
        end
      end

      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        assign slice_entry[bank][0][slice] = staged_entry[bank][0];
      end

      always_ff @(posedge clk) begin
        if (take_push) begin
          staged_entry[bank][0] <= write_select;
          staged_way[bank][0] <= push_way;
          staged_address[bank][0] <= push_index[7:0];
        end else begin
          staged_entry[bank][0] <= drain_select;
          staged_way[bank][0] <= '0;
          staged_address[bank][0] <= '0;
          for (int entry = 0; entry < DEPTH; entry++) begin
            if (drain_select[entry]) begin
              staged_way[bank][0] <= entry_way[entry];
              staged_address[bank][0] <= entry_index[entry][7:0];
            end
          end
        end
      end

      for (genvar way = 0; way < WAYS; way++) begin : g_macro
        assign macro_write[2 * way + bank] = drain_valid[bank][0] & (staged_way[bank][0] == 2'(way));
        assign macro_address[2 * way + bank] = staged_address[bank][0];
        assign macro_data[2 * way + bank] = drain_data[bank][0];
      end
    end

  end else begin : g_dual
    // Two ports per bank half aim at two different ways. Port 0 drains only even entries and
    // port 1 only odd ones, so each data select spans half the buffer. For each port, every way
    // offers its lowest waiting entry of the port's parity, or the push of this cycle when it lands
    // in such an entry and none of them waits. Port 0 takes the first offered way in way order,
    // those that the next state read is expected to leave idle first, and port 1 takes the first
    // of its other offered ways. A port whose drain met a read keeps its entry and tries it again,
    // and the other port then picks among the remaining ways. When the next read is expected in
    // the same macro, the port lets the entry wait and picks again instead. The drains are late,
    // so the keep only selects between choices made in parallel and drives the register enables.
    for (genvar bank = 0; bank < 2; bank++) begin : g_stage
      logic [1:0][WAYS-1:0][DEPTH-1:0] eligible;
      logic [1:0][WAYS-1:0][DEPTH-1:0] way_entry;
      logic [1:0][WAYS-1:0][7:0]       way_address;
      logic [1:0][WAYS-1:0]            offered;
      logic [WAYS-1:0]            idle_next;
      logic [WAYS-1:0]            lead;
      logic [WAYS-1:0]            follow;
      logic [1:0][WAYS-1:0]       held;
      logic [1:0][WAYS-1:0]       beside;
      logic [1:0][WAYS-1:0]       choice;
      logic [1:0][WAYS-1:0]       aim;
      logic [1:0]                 retry;

      for (genvar port = 0; port < 2; port++) begin : g_port_way
        for (genvar way = 0; way < WAYS; way++) begin : g_way
          logic [DEPTH-1:0] lowest;
          logic             push_here;

          for (genvar entry = 0; entry < DEPTH; entry++) begin : g_eligible
            if (entry % 2 == port) begin : g_own
              assign eligible[port][way][entry] = entry_valid[entry] & (entry_index[entry][8] == 1'(bank)) & (entry_way[entry] == 2'(way))
                & ~staged_entry[bank][port][entry];
            end else begin : g_other
              assign eligible[port][way][entry] = 1'b0;
            end
          end

          always_comb begin
            lowest = '0;
            for (int entry = DEPTH - 1; entry >= 0; entry--) begin
              if (eligible[port][way][entry]) begin
                lowest = '0;
                lowest[entry] = 1'b1;
              end
            end
          end

          always_comb begin
            way_address[port][way] = push_index[7:0];
            if (|eligible[port][way]) begin
              way_address[port][way] = '0;
              for (int entry = 0; entry < DEPTH; entry++) begin
                if (lowest[entry]) begin
                  way_address[port][way] = way_address[port][way] | entry_index[entry][7:0];
                end
              end
            end
          end

          assign push_here = push & (push_index[8] == 1'(bank)) & (push_way == 2'(way)) & |(write_select & ENTRY_PARITY[port]);
          assign offered[port][way] = |eligible[port][way] | push_here;
          assign way_entry[port][way] = |eligible[port][way] ? lowest : write_select;
        end
      end

      for (genvar way = 0; way < WAYS; way++) begin : g_idle
        assign idle_next[way] = ~busy_next[2 * way + bank];
      end

      for (genvar port = 0; port < 2; port++) begin : g_port
        assign held[port] = staged_valid[bank][port] ? WAYS'(1) << staged_way[bank][port] : '0;
        assign retry[port] = staged_valid[bank][port] & ~drain_valid[bank][port] & ~busy_next[{staged_way[bank][port], 1'(bank)}];
      end

      assign lead = first_way(offered[0], idle_next);
      assign follow = first_way(offered[1] & ~lead, idle_next);
      assign beside[0] = first_way(offered[0] & ~held[1], idle_next);
      assign beside[1] = first_way(offered[1] & ~held[0], idle_next);
      assign choice[0] = retry[1] ? beside[0] : lead;
      assign choice[1] = retry[0] ? beside[1] : follow;

      for (genvar port = 0; port < 2; port++) begin : g_register
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            staged_valid[bank][port] <= 1'b0;
            aim[port] <= '0;
          end else if (!retry[port]) begin
            staged_valid[bank][port] <= |choice[port];
            aim[port] <= choice[port];
          end
        end

        logic [DEPTH-1:0] entry_next;

        always_comb begin
          entry_next = staged_entry[bank][port];
          if (!retry[port]) begin
            entry_next = '0;
            for (int way = 0; way < WAYS; way++) begin
              if (choice[port][way]) begin
                entry_next = way_entry[port][way];
              end
            end
          end
        end

        always_ff @(posedge clk) begin
          staged_entry[bank][port] <= entry_next;
          if (!retry[port]) begin
            staged_way[bank][port] <= '0;
            staged_address[bank][port] <= '0;
            for (int way = 0; way < WAYS; way++) begin
              if (choice[port][way]) begin
                staged_way[bank][port] <= 2'(way);
                staged_address[bank][port] <= way_address[port][way];
              end
            end
          end
        end

        // Each select bit drives a quarter of the 128 data bits from a register of its own, since
        // one register for all 128 took four buffer levels to the macros (run r36's tree stage).
        for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
          fc_key_copy #(.BITS(DEPTH)) u_select (
            .clk (clk),
            .d   (entry_next),
            .q   (slice_entry[bank][port][slice])
          );

          select_copy : assert property (@(posedge clk) disable iff (!rst_n) slice_entry[bank][port][slice] == staged_entry[bank][port]);
        end
      end

      for (genvar way = 0; way < WAYS; way++) begin : g_macro
        assign macro_write[2 * way + bank] = (aim[0][way] | aim[1][way]) & ~macro_busy[2 * way + bank];
        assign macro_address[2 * way + bank] = aim[1][way] ? staged_address[bank][1] : staged_address[bank][0];
        assign macro_data[2 * way + bank] = aim[1][way] ? drain_data[bank][1] : drain_data[bank][0];
      end

      ports_apart : assert property (@(posedge clk) disable iff (!rst_n) !(|(aim[0] & aim[1])));
      aim_matches : assert property (@(posedge clk) disable iff (!rst_n)
        (aim[0] == held[0]) && (aim[1] == held[1]));
      entry_parity : assert property (@(posedge clk) disable iff (!rst_n)
        !(|(staged_entry[bank][0] & ~ENTRY_PARITY[0]) || |(staged_entry[bank][1] & ~ENTRY_PARITY[1])));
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
          |-> (entry_valid[entry] && (entry_way[entry] == staged_way[bank][port]) && (entry_index[entry] == {1'(bank), staged_address[bank][port]})));
      end

      for (genvar other = port + 1; other < DRAINS; other++) begin : g_other
        distinct_macros : assert property (@(posedge clk) disable iff (!rst_n)
          !(drain_valid[bank][port] && drain_valid[bank][other] && (staged_way[bank][port] == staged_way[bank][other])));
      end
    end
  end

endmodule
