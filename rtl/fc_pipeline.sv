module fc_pipeline
  import fc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [KEY_BITS-1:0]           in_key,
  input  logic [15:0]                   in_length,
  input  logic [31:0]                   in_timestamp,

  output logic                          res_valid,
  output logic [LOCATION_BITS-1:0]      res_location,
  output logic                          res_new,
  output logic                          res_heavy,

  output logic                          offer_valid,
  output logic [KEY_BITS-1:0]           offer_key,
  output logic [47:0]                   offer_bytes,
  output logic [31:0]                   offer_packets,
  output logic [31:0]                   offer_timestamp,
  input  logic                          offer_heavy,

  output logic                          record_valid,
  output logic [RECORD_BITS-1:0]        record_data,
  input  logic                          record_room,

  input  logic [WAYS-1:0][INDEX_BITS-1:0] cfg_hash_seed,
  input  logic [15:0]                   cfg_timeout,
  input  logic [4:0]                    cfg_time_shift,
  input  logic [3:0]                    cfg_kick_limit,
  input  logic [4:0]                    cfg_internal_share,
  input  logic [15:0]                   cfg_scan_rate,
  input  logic                          cfg_aging_enable,

  output logic                          transit_busy,
  output logic [2:0]                    stash_count,

  output logic                          count_descriptor,
  output logic                          count_new,
  output logic                          count_not_tracked,
  output logic                          count_stash_insert,
  output logic                          count_eviction,
  output logic                          count_timeout,
  output logic                          count_export_drop,
  output logic                          count_kick,

  input  logic                          access_request,
  input  logic                          access_write,
  input  logic [10:0]                   access_location,
  input  logic [KEY_BITS-1:0]           access_key,
  input  logic [STATE_BITS-1:0]         access_state,
  input  logic                          access_valid,
  output logic                          access_done,
  output logic [KEY_BITS-1:0]           access_read_key,
  output logic [STATE_BITS-1:0]         access_read_state,
  output logic                          access_read_valid
);

  localparam int STAGES = 8;
  // in_ready falls at four buffered key writes or eight state writes, but operations already
  // accepted still post theirs: up to four key writes (input to P2) and eight state writes (input
  // to P6), with no drain at all when every entry waits for a macro that is read in each of those
  // cycles. The state hold sits at eight, because at four hits alone stalled about once in 5,000
  // cycles.
  localparam int KEY_BUFFER_DEPTH = 8;
  localparam int STATE_BUFFER_DEPTH = 16;
  localparam logic [2:0] TRANSIT = 3'd4;
  localparam logic [11:0] SCAN_LAST = 12'(WAYS * WAY_ENTRIES + STASH_SLOTS - 1);

  typedef struct packed {
    logic                  valid;
    op_t                   op;
    logic                  access_write;
    logic                  scan_stash;
    logic [1:0]            target_way;
    logic [INDEX_BITS-1:0] target_index;
    logic [1:0]            slot;
  } op_info_t;

  typedef struct packed {
    logic [15:0] length;
    logic [31:0] timestamp;
    logic [15:0] stored_time;
  } descriptor_t;

  typedef struct packed {
    logic                  new_flow;
    logic                  not_tracked;
    logic [1:0]            area;
    logic [1:0]            way_or_slot;
    logic                  entry_valid;
    logic                  table_touch;
    logic [1:0]            table_way;
    logic [INDEX_BITS-1:0] table_index;
    logic                  table_read;
    logic                  table_write;
    logic                  flop_read;
    logic [2:0]            flop_source;
    logic                  flop_write;
    logic [2:0]            flop_dest;
    logic                  init;
    logic                  own_in_table;
    logic                  own_in_flop;
    logic                  stash_insert;
    logic                  kick_evict;
    logic                  kick_counted;
  } decision_t;

  op_info_t           info [STAGES];
  logic [KEY_BITS-1:0] p1_key;
  logic [KEY_BITS-1:0] p2_key;
  logic [KEY_BITS-1:0] p3_key;
  logic [KEY_BITS-1:0] p4_key;
  logic [KEY_BITS-1:0] p5_key;
  logic [KEY_BITS-1:0] p6_key;
  logic [KEY_BITS-1:0] p7_key;
  descriptor_t         p1_desc;
  descriptor_t         p2_desc;
  descriptor_t         p3_desc;
  descriptor_t         p4_desc;
  descriptor_t         p5_desc;
  descriptor_t         p6_desc;
  descriptor_t         p7_desc;
  decision_t           p4_dec;
  decision_t           p5_dec;
  decision_t           p6_dec;
  decision_t           p7_dec;

  logic [KEY_BITS-1:0] desc_key_q;
  logic [15:0]         desc_length_q;
  logic [31:0]         desc_timestamp_q;

  logic [STAGES-1:1] stage_clk;
  logic in_ready_q;
  logic slot_open_q;
  logic transfer;

  // stash and transit
  logic [STASH_SLOTS-1:0]                 stash_valid;
  logic [STASH_SLOTS-1:0]                 stash_armed;
  logic [STASH_SLOTS-1:0][KEY_BITS-1:0]   stash_key;
  logic [STASH_SLOTS-1:0][STATE_BITS-1:0] stash_state;
  logic                                   transit_valid;
  logic [KEY_BITS-1:0]                    transit_key;
  logic [1:0]                             transit_origin;
  logic [3:0]                             transit_kicks;
  logic [STATE_BITS-1:0]                  transit_state;

  // write buffers
  logic                                    key_push;
  logic [2*WAYS-1:0]                       key_macro_busy;
  logic [1:0]                              key_drain_valid;
  logic [1:0][1:0]                         key_drain_way;
  logic [1:0][7:0]                         key_drain_address;
  logic [1:0][KEY_BITS-1:0]                key_drain_data;
  logic [KEY_BUFFER_DEPTH-1:0]             key_entry_valid;
  logic [KEY_BUFFER_DEPTH-1:0][1:0]        key_entry_way;
  logic [KEY_BUFFER_DEPTH-1:0][INDEX_BITS-1:0] key_entry_index;
  logic [KEY_BUFFER_DEPTH-1:0][KEY_BITS-1:0] key_entry_data;
  logic                                    key_full_next;

  logic                                    state_push;
  logic [2*WAYS-1:0]                       state_macro_busy;
  logic [1:0]                              state_drain_valid;
  logic [1:0][1:0]                         state_drain_way;
  logic [1:0][7:0]                         state_drain_address;
  logic [1:0][STATE_BITS-1:0]              state_drain_data;
  logic [STATE_BUFFER_DEPTH-1:0]           state_entry_valid;
  logic [STATE_BUFFER_DEPTH-1:0][1:0]      state_entry_way;
  logic [STATE_BUFFER_DEPTH-1:0][INDEX_BITS-1:0] state_entry_index;
  logic [STATE_BUFFER_DEPTH-1:0][STATE_BITS-1:0] state_entry_data;
  logic                                    state_full_next;

  // macro ports
  logic [WAYS-1:0][1:0]                 key_ram_enable;
  logic [WAYS-1:0][1:0]                 key_ram_write;
  logic [WAYS-1:0][1:0][7:0]            key_ram_address;
  logic [WAYS-1:0][1:0][KEY_BITS-1:0]   key_ram_data;
  logic [WAYS-1:0][1:0]                 state_ram_enable;
  logic [WAYS-1:0][1:0]                 state_ram_write;
  logic [WAYS-1:0][1:0][7:0]            state_ram_address;
  logic [WAYS-1:0][1:0][STATE_BITS-1:0] state_ram_data;

  // P0 issue
  logic        access_pending;
  logic        kick_in_flight;
  logic        retry_in_flight;
  logic        access_go;
  logic        kick_go;
  logic        retry_go;
  logic        scan_go;
  logic [STASH_SLOTS-1:0] retry_candidates;
  logic [1:0]  retry_slot;
  logic        issue_access;
  logic        issue_kick;
  logic        issue_retry;
  logic        issue_scan;
  logic [11:0] scan_pointer;
  logic [15:0] scan_gap;
  logic [4:0]  share_count;
  logic [4:0]  share_limit;
  logic        share_ready;
  logic        book_access;
  logic        book_internal;
  logic        book_scan;
  logic        slot_open_next;

  // P1 and P2
  logic [WAYS-1:0][INDEX_BITS-1:0] hash_index;
  logic [WAYS-1:0][INDEX_BITS-1:0] index2;
  logic [WAYS-1:0][INDEX_BITS-1:0] index3;
  logic [15:0]                     stored_time1;
  logic [15:0]                     current_time;
  logic [WAYS-1:0]                 key_read_way;

  // P3
  logic [WAYS-1:0][KEY_BITS-1:0]         macro_key;
  logic [WAYS-1:0][KEY_BUFFER_DEPTH-1:0] buffer_location_hit;
  logic [KEY_BUFFER_DEPTH-1:0]           buffer_key_equal;
  logic [WAYS-1:0]                       buffered;
  logic [WAYS-1:0]                       key_equal;
  logic [WAYS-1:0][KEY_BITS-1:0]         key_effective;
  logic [WAYS-1:0]                       candidate_valid;
  logic [WAYS-1:0]                       candidate_hit;
  logic [STASH_SLOTS-1:0]                stash_hit;
  logic                                  transit_hit;
  logic                                  reads_all_ways;
  logic [1:0]                            victim_way;
  logic [1:0]                            insert_way;
  logic                                  insert_advance;
  decision_t                             decision;
  logic                                  valid_write;
  logic                                  valid_value;
  logic                                  key_write;
  logic                                  stash_set;
  logic [1:0]                            stash_set_slot;
  logic                                  stash_release;
  logic                                  transit_load;
  logic [3:0]                            transit_load_kicks;
  logic                                  transit_release;
  logic                                  victim_advance;
  logic [KEY_BITS-1:0]                   key4_next;

  // P4 to P6
  logic [STATE_BUFFER_DEPTH-1:0] state_buffer_hit;
  logic [STATE_BITS-1:0]         state_buffer_word;
  logic                          match5;
  logic                          match6;
  logic                          match7;
  logic                          state_read;
  logic                          match5_q5;
  logic                          match5_q6;
  logic                          match6_q;
  logic                          match7_q;
  logic                          buffered_q;
  logic [STATE_BITS-1:0]         buffer_word_q;
  logic [STATE_BITS-1:0]         macro_state;
  logic [STATE_BITS-1:0]         raw_state;
  logic [STATE_BITS-1:0]         raw_state_q;
  logic [STATE_BITS-1:0]         commit_history;
  logic [STATE_BITS-1:0]         table_in;
  logic [STATE_BITS-1:0]         flop_in;
  logic [STATE_BITS-1:0]         flop_stored;
  logic [STATE_BITS-1:0]         table_state_next;
  logic [STATE_BITS-1:0]         flop_state_next;
  logic                          expire_next;

  // P7
  logic [STATE_BITS-1:0] table_state;
  logic [STATE_BITS-1:0] flop_state;
  logic                  expire;
  logic [STATE_BITS-1:0] committed_table_state;
  logic [STATE_BITS-1:0] committed_flop_state;
  logic [79:0]           own_counts;
  logic [111:0]          record_state;
  logic                  is_lookup7;
  logic                  is_scan7;
  logic                  is_kick7;
  logic                  is_access7;
  logic                  cancel;
  logic                  scan_remove;
  logic                  evict;
  logic                  arm_all;
  logic [WAYS-1:0]       candidate_live;
  logic                  table_removal;
  logic                  stash_removal;
  logic [3:1]            touched;

  assign in_ready = in_ready_q;
  assign transfer = in_valid & in_ready_q;

  // input registers, loaded every cycle straight from the ports
  always_ff @(posedge clk) begin
    desc_key_q <= in_key;
    desc_length_q <= in_length;
    desc_timestamp_q <= in_timestamp;
  end

  // internal operations
  always_comb begin
    kick_in_flight = 1'b0;
    retry_in_flight = 1'b0;
    for (int stage = 0; stage <= 3; stage++) begin
      kick_in_flight = kick_in_flight | (info[stage].valid & (info[stage].op == OP_KICK));
      retry_in_flight = retry_in_flight | (info[stage].valid & (info[stage].op == OP_RETRY));
    end
  end

  assign retry_candidates = stash_valid & stash_armed;

  always_comb begin
    retry_slot = '0;
    for (int slot = STASH_SLOTS - 1; slot >= 0; slot--) begin
      if (retry_candidates[slot]) begin
        retry_slot = 2'(slot);
      end
    end
  end

  assign access_go = access_pending;
  assign kick_go = transit_valid & ~kick_in_flight;
  assign retry_go = (|retry_candidates) & ~retry_in_flight;
  assign scan_go = cfg_aging_enable;

  assign issue_access = ~transfer & slot_open_q & access_go;
  assign issue_kick = ~transfer & slot_open_q & ~access_go & kick_go;
  assign issue_retry = ~transfer & slot_open_q & ~access_go & ~kick_go & retry_go;
  assign issue_scan = ~transfer & slot_open_q & ~access_go & ~kick_go & ~retry_go & scan_go;

  // P0 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[0] <= '0;
    end else begin
      info[0].valid <= transfer | issue_access | issue_kick | issue_retry | issue_scan;
      info[0].access_write <= access_write;
      info[0].scan_stash <= scan_pointer[11];
      info[0].target_way <= issue_access ? access_location[10:9] : scan_pointer[10:9];
      info[0].target_index <= issue_access ? access_location[8:0] : scan_pointer[8:0];
      info[0].slot <= issue_retry ? retry_slot : scan_pointer[1:0];
      if (transfer) begin
        info[0].op <= OP_LOOKUP;
      end else if (issue_access) begin
        info[0].op <= OP_ACCESS;
      end else if (issue_kick) begin
        info[0].op <= OP_KICK;
      end else if (issue_retry) begin
        info[0].op <= OP_RETRY;
      end else if (issue_scan) begin
        info[0].op <= OP_SCAN;
      end else begin
        info[0].op <= OP_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else if (access_request) begin
      access_pending <= 1'b1;
    end else if (issue_access) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
    end else if (issue_scan) begin
      scan_pointer <= (scan_pointer == SCAN_LAST) ? '0 : scan_pointer + 12'd1;
    end
  end

  // slot booking
  assign slot_open_next = ~key_full_next & ~state_full_next;
  assign share_limit = (cfg_internal_share < 5'd2) ? 5'd2 : cfg_internal_share;
  assign share_ready = share_count >= share_limit - 5'd1;
  assign book_access = access_request | (access_pending & ~issue_access);
  assign book_internal = in_valid & share_ready & ((kick_go & ~issue_kick) | (retry_go & ~issue_retry));
  assign book_scan = (cfg_scan_rate != 16'd0) & cfg_aging_enable & (scan_gap >= cfg_scan_rate) & ~issue_scan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      slot_open_q <= 1'b0;
      share_count <= '0;
      scan_gap <= '0;
    end else begin
      in_ready_q <= slot_open_next & ~book_access & ~book_internal & ~book_scan;
      slot_open_q <= slot_open_next;
      if (book_internal) begin
        share_count <= '0;
      end else if (share_count != 5'h1f) begin
        share_count <= share_count + 5'd1;
      end
      if (issue_scan) begin
        scan_gap <= '0;
      end else if (scan_gap != 16'hffff) begin
        scan_gap <= scan_gap + 16'd1;
      end
    end
  end

  // stage data clocks, running only behind a valid operation
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage_gate
    fc_clock_gate u_gate (
      .clk         (clk),
      .enable      (info[stage - 1].valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // operands of the operation that took the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[1] <= '0;
    end else begin
      info[1] <= info[0];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    case (info[0].op)
      OP_KICK: p1_key <= transit_key;
      OP_RETRY: p1_key <= stash_key[info[0].slot];
      OP_ACCESS: p1_key <= access_key;
      default: p1_key <= desc_key_q;
    endcase
    p1_desc.length <= desc_length_q;
    p1_desc.timestamp <= desc_timestamp_q;
    p1_desc.stored_time <= '0;
  end

  // P1 hash
  for (genvar way = 0; way < WAYS; way++) begin : g_hash
    fc_hash #(
      .WAY (way)
    ) u_hash (
      .key   (p1_key),
      .seed  (cfg_hash_seed[way]),
      .index (hash_index[way])
    );
  end

  assign stored_time1 = 16'(p1_desc.timestamp >> cfg_time_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_time <= '0;
    end else if (info[1].valid & (info[1].op == OP_LOOKUP)) begin
      current_time <= stored_time1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[2] <= '0;
    end else begin
      info[2] <= info[1];
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    p2_key <= p1_key;
    p2_desc.length <= p1_desc.length;
    p2_desc.timestamp <= p1_desc.timestamp;
    p2_desc.stored_time <= stored_time1;
    for (int way = 0; way < WAYS; way++) begin
      if ((info[1].op == OP_SCAN) | (info[1].op == OP_ACCESS)) begin
        index2[way] <= info[1].target_index;
      end else begin
        index2[way] <= hash_index[way];
      end
    end
  end

  // P2 key macro read
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      case (info[2].op)
        OP_LOOKUP, OP_KICK, OP_RETRY: key_read_way[way] = info[2].valid;
        OP_SCAN: key_read_way[way] = info[2].valid & ~info[2].scan_stash & (info[2].target_way == 2'(way));
        OP_ACCESS: key_read_way[way] = info[2].valid & ~info[2].access_write & (info[2].target_way == 2'(way));
        default: key_read_way[way] = 1'b0;
      endcase
    end
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic key_drain_here;
      logic state_drain_here;

      assign key_macro_busy[2 * way + bank] = key_read_way[way] & (index2[way][8] == 1'(bank));
      assign key_drain_here = key_drain_valid[bank] & (key_drain_way[bank] == 2'(way));
      assign key_ram_enable[way][bank] = key_macro_busy[2 * way + bank] | key_drain_here;
      assign key_ram_write[way][bank] = key_drain_here;
      assign key_ram_address[way][bank] = key_macro_busy[2 * way + bank] ? index2[way][7:0] : key_drain_address[bank];

      assign state_macro_busy[2 * way + bank] = state_read & (p4_dec.table_way == 2'(way)) & (p4_dec.table_index[8] == 1'(bank));
      assign state_drain_here = state_drain_valid[bank] & (state_drain_way[bank] == 2'(way));
      assign state_ram_enable[way][bank] = state_macro_busy[2 * way + bank] | state_drain_here;
      assign state_ram_write[way][bank] = state_drain_here;
      assign state_ram_address[way][bank] = state_macro_busy[2 * way + bank] ? p4_dec.table_index[7:0] : state_drain_address[bank];

      fc_sram_256x128 u_key_ram (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (key_ram_enable[way][bank]),
        .write_enable (key_ram_write[way][bank]),
        .address      (key_ram_address[way][bank]),
        .write_data   (key_drain_data[bank]),
        .read_data    (key_ram_data[way][bank])
      );

      fc_sram_256x128 u_state_ram (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (state_ram_enable[way][bank]),
        .write_enable (state_ram_write[way][bank]),
        .address      (state_ram_address[way][bank]),
        .write_data   (state_drain_data[bank]),
        .read_data    (state_ram_data[way][bank])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[3] <= '0;
    end else begin
      info[3] <= info[2];
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    p3_key <= p2_key;
    p3_desc <= p2_desc;
    index3 <= index2;
  end

  // P3 keys as every older operation left them
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign macro_key[way] = index3[way][8] ? key_ram_data[way][1] : key_ram_data[way][0];

    for (genvar entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin : g_entry
      assign buffer_location_hit[way][entry] = key_entry_valid[entry] & (key_entry_way[entry] == 2'(way)) & (key_entry_index[entry] == index3[way]);
    end

    assign buffered[way] = |buffer_location_hit[way];
    assign key_equal[way] = buffered[way] ? |(buffer_location_hit[way] & buffer_key_equal) : (macro_key[way] == p3_key);

    always_comb begin
      key_effective[way] = buffered[way] ? '0 : macro_key[way];
      for (int entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin
        if (buffer_location_hit[way][entry]) begin
          key_effective[way] = key_effective[way] | key_entry_data[entry];
        end
      end
    end

    assign candidate_hit[way] = reads_all_ways & candidate_live[way] & key_equal[way];
  end

  // A SCAN removal in P7 counts for the decision in P3 of the same cycle, which therefore sees
  // the entry as empty; the removal is not cancelled by that decision, so the P3 compare stays
  // off the export path.
  for (genvar way = 0; way < WAYS; way++) begin : g_live
    assign candidate_live[way] = candidate_valid[way] & ~(table_removal & (p7_dec.table_way == 2'(way)) & (p7_dec.table_index == index3[way]));
  end

  for (genvar entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin : g_buffer_equal
    assign buffer_key_equal[entry] = key_entry_data[entry] == p3_key;
  end

  for (genvar slot = 0; slot < STASH_SLOTS; slot++) begin : g_stash_compare
    assign stash_hit[slot] = stash_valid[slot] & ~(stash_removal & (info[7].slot == 2'(slot))) & (stash_key[slot] == p3_key);
  end

  assign transit_hit = transit_valid & (transit_key == p3_key);
  assign reads_all_ways = (info[3].op == OP_LOOKUP) | (info[3].op == OP_KICK) | (info[3].op == OP_RETRY);

  fc_valid_array u_valid (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_index   (index3),
    .read_valid   (candidate_valid),
    .write_enable (valid_write),
    .write_way    (decision.table_way),
    .write_index  (decision.table_index),
    .write_value  (valid_value),
    .clear_enable (table_removal),
    .clear_way    (p7_dec.table_way),
    .clear_index  (p7_dec.table_index)
  );

  // P3 decision
  fc_pipe_decide u_decide (
    .op_valid           (info[3].valid),
    .op                 (info[3].op),
    .access_write       (info[3].access_write),
    .access_value       (access_valid),
    .scan_stash         (info[3].scan_stash),
    .target_way         (info[3].target_way),
    .slot               (info[3].slot),
    .candidate_valid    (candidate_live),
    .candidate_hit      (candidate_hit),
    .stash_valid        (stash_valid),
    .stash_hit          (stash_hit),
    .transit_valid      (transit_valid),
    .transit_hit        (transit_hit),
    .transit_origin     (transit_origin),
    .transit_kicks      (transit_kicks),
    .victim_way         (victim_way),
    .insert_way         (insert_way),
    .kick_limit         (cfg_kick_limit),
    .new_flow           (decision.new_flow),
    .not_tracked        (decision.not_tracked),
    .area               (decision.area),
    .way_or_slot        (decision.way_or_slot),
    .entry_valid        (decision.entry_valid),
    .table_touch        (decision.table_touch),
    .table_way          (decision.table_way),
    .table_read         (decision.table_read),
    .table_write        (decision.table_write),
    .key_write          (key_write),
    .valid_write        (valid_write),
    .valid_value        (valid_value),
    .flop_read          (decision.flop_read),
    .flop_source        (decision.flop_source),
    .flop_write         (decision.flop_write),
    .flop_dest          (decision.flop_dest),
    .init               (decision.init),
    .own_in_table       (decision.own_in_table),
    .own_in_flop        (decision.own_in_flop),
    .stash_set          (stash_set),
    .stash_set_slot     (stash_set_slot),
    .stash_release      (stash_release),
    .transit_load       (transit_load),
    .transit_load_kicks (transit_load_kicks),
    .transit_release    (transit_release),
    .victim_advance     (victim_advance),
    .insert_advance     (insert_advance),
    .stash_insert       (decision.stash_insert),
    .kick_evict         (decision.kick_evict),
    .kick_counted       (decision.kick_counted)
  );

  assign decision.table_index = index3[decision.table_way];
  assign key_push = key_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_way <= '0;
    end else if (victim_advance) begin
      victim_way <= victim_way + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_way <= '0;
    end else if (insert_advance) begin
      insert_way <= insert_way + 2'd1;
    end
  end

  fc_write_buffer #(
    .DEPTH      (KEY_BUFFER_DEPTH),
    .FULL_LEVEL (4)
  ) u_key_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (key_push),
    .push_way    (decision.table_way),
    .push_index  (decision.table_index),
    .push_data   (p3_key),
    .macro_busy  (key_macro_busy),
    .drain_valid (key_drain_valid),
    .drain_way   (key_drain_way),
    .drain_address (key_drain_address),
    .drain_data  (key_drain_data),
    .entry_valid (key_entry_valid),
    .entry_way   (key_entry_way),
    .entry_index (key_entry_index),
    .entry_data  (key_entry_data),
    .full_next   (key_full_next)
  );

  fc_stash u_stash (
    .clk               (clk),
    .rst_n             (rst_n),
    .set_enable        (stash_set),
    .set_slot          (stash_set_slot),
    .set_key           (p3_key),
    .release_enable    (stash_release),
    .release_slot      (info[3].slot),
    .scan_clear_enable (stash_removal),
    .scan_clear_slot   (info[7].slot),
    .state_write       (info[7].valid & p7_dec.flop_write & (p7_dec.flop_dest != TRANSIT)),
    .state_slot        (p7_dec.flop_dest[1:0]),
    .state_data        (committed_flop_state),
    .arm_all           (arm_all),
    .disarm_enable     (issue_retry),
    .disarm_slot       (retry_slot),
    .valid             (stash_valid),
    .armed             (stash_armed),
    .key               (stash_key),
    .state             (stash_state)
  );

  fc_transit u_transit (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (transit_load),
    .load_key       (key_effective[decision.table_way]),
    .load_origin    (decision.table_way),
    .load_kicks     (transit_load_kicks),
    .release_enable (transit_release),
    .state_write    (info[7].valid & p7_dec.flop_write & (p7_dec.flop_dest == TRANSIT)),
    .state_data     (committed_flop_state),
    .valid          (transit_valid),
    .key            (transit_key),
    .origin         (transit_origin),
    .kicks          (transit_kicks),
    .state          (transit_state)
  );

  assign transit_busy = transit_valid;
  assign stash_count = 3'(stash_valid[0]) + 3'(stash_valid[1]) + 3'(stash_valid[2]) + 3'(stash_valid[3]);

  // scan and access reads carry the entry key on
  always_comb begin
    key4_next = p3_key;
    if ((info[3].op == OP_SCAN) & info[3].scan_stash) begin
      key4_next = stash_key[info[3].slot];
    end else if ((info[3].op == OP_SCAN) | ((info[3].op == OP_ACCESS) & ~info[3].access_write)) begin
      key4_next = key_effective[info[3].target_way];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[4] <= '0;
    end else begin
      info[4] <= info[3];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    p4_key <= key4_next;
    p4_desc <= p3_desc;
    p4_dec <= decision;
  end

  // P4 state read, skipped when a newer copy is in flight
  assign match5 = info[5].valid & p5_dec.table_write & (p5_dec.table_way == p4_dec.table_way) & (p5_dec.table_index == p4_dec.table_index);
  assign match6 = info[6].valid & p6_dec.table_write & (p6_dec.table_way == p4_dec.table_way) & (p6_dec.table_index == p4_dec.table_index);
  assign match7 = info[7].valid & p7_dec.table_write & (p7_dec.table_way == p4_dec.table_way) & (p7_dec.table_index == p4_dec.table_index);

  for (genvar entry = 0; entry < STATE_BUFFER_DEPTH; entry++) begin : g_state_match
    assign state_buffer_hit[entry] = state_entry_valid[entry] & (state_entry_way[entry] == p4_dec.table_way) & (state_entry_index[entry] == p4_dec.table_index);
  end

  always_comb begin
    state_buffer_word = '0;
    for (int entry = 0; entry < STATE_BUFFER_DEPTH; entry++) begin
      if (state_buffer_hit[entry]) begin
        state_buffer_word = state_buffer_word | state_entry_data[entry];
      end
    end
  end

  assign state_read = info[4].valid & p4_dec.table_read & ~(match5 | match6 | match7 | (|state_buffer_hit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[5] <= '0;
    end else begin
      info[5] <= info[4];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    p5_key <= p4_key;
    p5_desc <= p4_desc;
    p5_dec <= p4_dec;
    buffer_word_q <= state_buffer_word;
  end

  always_ff @(posedge clk) begin
    match5_q5 <= match5;
    match6_q <= match6;
    match7_q <= match7;
    buffered_q <= |state_buffer_hit;
  end

  // P5 newest copy of the state word
  assign macro_state = state_ram_data[p5_dec.table_way][p5_dec.table_index[8]];

  always_comb begin
    if (match6_q) begin
      raw_state = committed_table_state;
    end else if (match7_q) begin
      raw_state = commit_history;
    end else if (buffered_q) begin
      raw_state = buffer_word_q;
    end else begin
      raw_state = macro_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[6] <= '0;
    end else begin
      info[6] <= info[5];
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    p6_key <= p5_key;
    p6_desc <= p5_desc;
    p6_dec <= p5_dec;
    raw_state_q <= raw_state;
  end

  always_ff @(posedge clk) begin
    match5_q6 <= match5_q5;
  end

  // P6 forward select and update
  assign table_in = match5_q6 ? committed_table_state : raw_state_q;
  assign flop_stored = (p6_dec.flop_source == TRANSIT) ? transit_state : stash_state[p6_dec.flop_source[1:0]];
  assign flop_in = (info[7].valid & p7_dec.flop_write & (p7_dec.flop_dest == p6_dec.flop_source)) ? committed_flop_state : flop_stored;

  fc_pipe_update u_update (
    .op           (info[6].op),
    .access_write (info[6].access_write),
    .access_state (access_state),
    .init         (p6_dec.init),
    .own_in_table (p6_dec.own_in_table),
    .own_in_flop  (p6_dec.own_in_flop),
    .table_read   (p6_dec.table_read),
    .scan_stash   (info[6].scan_stash),
    .entry_valid  (p6_dec.entry_valid),
    .length       (p6_desc.length),
    .stored_time  (p6_desc.stored_time),
    .current_time (current_time),
    .timeout      (cfg_timeout),
    .table_in     (table_in),
    .flop_in      (flop_in),
    .table_state  (table_state_next),
    .flop_state   (flop_state_next),
    .expire       (expire_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[7] <= '0;
    end else begin
      info[7] <= info[6];
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    p7_key <= p6_key;
    p7_desc <= p6_desc;
    p7_dec <= p6_dec;
    table_state <= table_state_next;
    flop_state <= flop_state_next;
    expire <= expire_next;
  end

  // P7 commit
  assign is_lookup7 = info[7].valid & (info[7].op == OP_LOOKUP);
  assign is_scan7 = info[7].valid & (info[7].op == OP_SCAN);
  assign is_kick7 = info[7].valid & (info[7].op == OP_KICK);
  assign is_access7 = info[7].valid & (info[7].op == OP_ACCESS);

  assign offer_valid = is_lookup7 & ~p7_dec.not_tracked;
  assign own_counts = p7_dec.own_in_table ? table_state[79:0] : flop_state[79:0];
  assign offer_key = p7_key;
  assign offer_bytes = own_counts[STATE_BYTES_LSB +: 48];
  assign offer_packets = own_counts[STATE_PACKETS_LSB +: 32];
  assign offer_timestamp = p7_desc.timestamp;

  always_comb begin
    committed_table_state = table_state;
    committed_flop_state = flop_state;
    if (offer_valid & p7_dec.own_in_table) begin
      committed_table_state[STATE_HEAVY_BIT] = offer_heavy;
    end
    if (offer_valid & p7_dec.own_in_flop) begin
      committed_flop_state[STATE_HEAVY_BIT] = offer_heavy;
    end
  end

  assign state_push = info[7].valid & p7_dec.table_write;

  fc_write_buffer #(
    .DEPTH      (STATE_BUFFER_DEPTH),
    .FULL_LEVEL (8)
  ) u_state_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (state_push),
    .push_way    (p7_dec.table_way),
    .push_index  (p7_dec.table_index),
    .push_data   (committed_table_state),
    .macro_busy  (state_macro_busy),
    .drain_valid (state_drain_valid),
    .drain_way   (state_drain_way),
    .drain_address (state_drain_address),
    .drain_data  (state_drain_data),
    .entry_valid (state_entry_valid),
    .entry_way   (state_entry_way),
    .entry_index (state_entry_index),
    .entry_data  (state_entry_data),
    .full_next   (state_full_next)
  );

  always_ff @(posedge clk) begin
    commit_history <= committed_table_state;
  end

  // a removal is cancelled by any younger operation in P4 to P6 that used the same location
  always_comb begin
    touched = '0;
    if (info[7].scan_stash) begin
      touched[1] = (p4_dec.flop_read & (p4_dec.flop_source == {1'b0, info[7].slot})) | (p4_dec.flop_write & (p4_dec.flop_dest == {1'b0, info[7].slot}));
      touched[2] = (p5_dec.flop_read & (p5_dec.flop_source == {1'b0, info[7].slot})) | (p5_dec.flop_write & (p5_dec.flop_dest == {1'b0, info[7].slot}));
      touched[3] = (p6_dec.flop_read & (p6_dec.flop_source == {1'b0, info[7].slot})) | (p6_dec.flop_write & (p6_dec.flop_dest == {1'b0, info[7].slot}));
    end else begin
      touched[1] = p4_dec.table_touch & (p4_dec.table_way == p7_dec.table_way) & (p4_dec.table_index == p7_dec.table_index);
      touched[2] = p5_dec.table_touch & (p5_dec.table_way == p7_dec.table_way) & (p5_dec.table_index == p7_dec.table_index);
      touched[3] = p6_dec.table_touch & (p6_dec.table_way == p7_dec.table_way) & (p6_dec.table_index == p7_dec.table_index);
    end
  end

  assign cancel = |(touched[3:1] & {info[6].valid, info[5].valid, info[4].valid});


  assign scan_remove = is_scan7 & expire & ~cancel & record_room;
  assign table_removal = scan_remove & ~info[7].scan_stash;
  assign stash_removal = scan_remove & info[7].scan_stash;
  assign evict = is_kick7 & p7_dec.kick_evict;
  assign arm_all = (scan_remove & ~info[7].scan_stash) | (is_access7 & info[7].access_write & ~p7_dec.entry_valid);

  // export records
  assign record_valid = scan_remove | (evict & record_room);
  assign record_state = (is_kick7 | info[7].scan_stash) ? flop_state[111:0] : table_state[111:0];
  assign record_data = {8'd0, 6'd0, is_kick7 ? RECORD_EVICTED : RECORD_TIMEOUT,
                        record_state[STATE_LAST_LSB +: 16], record_state[STATE_FIRST_LSB +: 16],
                        record_state[STATE_BYTES_LSB +: 48], record_state[STATE_PACKETS_LSB +: 32],
                        p7_key};

  // result and event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_location <= '0;
      res_new <= 1'b0;
      res_heavy <= 1'b0;
      count_descriptor <= 1'b0;
      count_new <= 1'b0;
      count_not_tracked <= 1'b0;
      count_stash_insert <= 1'b0;
      count_eviction <= 1'b0;
      count_timeout <= 1'b0;
      count_export_drop <= 1'b0;
      count_kick <= 1'b0;
      access_done <= 1'b0;
    end else begin
      res_valid <= is_lookup7;
      if (is_lookup7) begin
        res_location <= {p7_dec.area, p7_dec.way_or_slot, (p7_dec.area == AREA_TABLE) ? p7_dec.table_index : 9'd0};
      end
      res_new <= is_lookup7 & p7_dec.new_flow;
      res_heavy <= offer_valid & offer_heavy;
      count_descriptor <= transfer;
      count_new <= is_lookup7 & p7_dec.new_flow;
      count_not_tracked <= is_lookup7 & p7_dec.not_tracked;
      count_stash_insert <= info[7].valid & p7_dec.stash_insert;
      count_eviction <= evict;
      count_timeout <= scan_remove;
      count_export_drop <= evict & ~record_room;
      count_kick <= is_kick7 & p7_dec.kick_counted;
      access_done <= is_access7;
    end
  end

  always_ff @(posedge clk) begin
    if (is_access7) begin
      access_read_key <= p7_key;
      access_read_state <= table_state;
      access_read_valid <= p7_dec.entry_valid;
    end
  end

endmodule
