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

  output logic                          next_valid,
  output logic [KEY_BITS-1:0]           next_key,
  output logic                          offer_valid,
  output logic [INTERVAL_COUNT_BITS-1:0] offer_bytes,
  input  logic                          offer_heavy,
  output logic                          close_valid,
  output logic                          interval_end,
  input  logic                          report_pending,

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
  input  logic [31:0]                   cfg_interval,
  input  logic                          cfg_report_enable,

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

  localparam int STAGES = 9;
  // in_ready and the internal slot fall when a buffer, less its drains and with a push assumed,
  // reaches its hold level. Operations already in P0 to P5, and one transferred in the cycle the
  // hold registers, still post up to seven key writes, with no drain when every entry waits for a
  // key read. Those in P0 to P8 with the same one post up to ten state writes, but their state
  // reads end after the seventh, and from then on each bank half with a waiting state write drains
  // at least one per cycle, so the last three writes are met by drains and the state buffer needs
  // its hold level plus seven entries. With two state drains per half, random hits over flows
  // crowded into one bank half run without a stall at a hold of eleven.
  localparam int KEY_BUFFER_DEPTH = 10;
  localparam int KEY_HOLD_LEVEL = 4;
  localparam int STATE_BUFFER_DEPTH = 18;
  localparam int STATE_HOLD_LEVEL = 11;
  // drain ports per bank half
  localparam int KEY_DRAINS = 1;
  localparam int STATE_DRAINS = 2;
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
    logic [15:0] stored_time;
    logic        parity;
    logic        boundary;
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
    logic                  key_write;
    logic                  valid_write;
    logic                  valid_value;
    logic                  stash_set;
    logic [1:0]            stash_set_slot;
    logic                  stash_release;
    logic                  transit_load;
    logic [3:0]            transit_load_kicks;
    logic                  transit_release;
  } decision_t;

  op_info_t           info [STAGES];
  logic [KEY_BITS-1:0] p1_key;
  logic [KEY_BITS-1:0] p2_key;
  logic [KEY_BITS-1:0] p3_key;
  logic [KEY_BITS-1:0] p3_way_key [WAYS];
  logic [KEY_BITS-1:0] p3_buffer_key;
  logic [KEY_BITS-1:0] p3_flop_key;
  logic [KEY_BITS-1:0] p4_key;
  logic [KEY_BITS-1:0] p5_key;
  logic [KEY_BITS-1:0] p6_key;
  logic [KEY_BITS-1:0] p7_key;
  logic [KEY_BITS-1:0] p8_key;
  descriptor_t         p1_desc;
  descriptor_t         p2_desc;
  descriptor_t         p3_desc;
  descriptor_t         p4_desc;
  descriptor_t         p5_desc;
  descriptor_t         p6_desc;
  descriptor_t         p7_desc;
  descriptor_t         p8_desc;
  decision_t           p5_dec;
  decision_t           p6_dec;
  decision_t           p7_dec;
  decision_t           p8_dec;
  logic [KEY_BITS-1:0] desc_key_q;
  logic [15:0]         desc_length_q;
  logic [31:0]         desc_timestamp_q;
  logic [31:0]         p1_timestamp;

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
  logic [2*WAYS-1:0]                       key_macro_write;
  logic [2*WAYS-1:0][7:0]                  key_macro_address;
  logic [2*WAYS-1:0][KEY_BITS-1:0]         key_macro_data;
  logic [KEY_BUFFER_DEPTH-1:0]             key_entry_valid;
  logic [KEY_BUFFER_DEPTH-1:0][1:0]        key_entry_way;
  logic [KEY_BUFFER_DEPTH-1:0][INDEX_BITS-1:0] key_entry_index;
  logic [KEY_BUFFER_DEPTH-1:0][KEY_BITS-1:0] key_entry_data;
  logic                                    key_full_next;

  logic                                    state_push;
  logic [2*WAYS-1:0]                       state_macro_busy;
  logic [2*WAYS-1:0]                       state_busy_next;
  logic [WAYS-1:0]                         expected_read;
  logic [STATE_BUFFER_DEPTH-1:0]           state_drain_done;
  logic [WAYS-1:0]                         state_in_flight4;
  logic                                    p5_read_skip;
  logic [1:0]                              load_way;
  logic [KEY_BUFFER_DEPTH-1:0]             key_write_entry;
  logic [KEY_BUFFER_DEPTH-1:0]             key_drain_done;
  logic [WAYS-1:0][1:0]                    bank_equal;
  logic [WAYS-1:0]                         macro_equal;
  logic [WAYS-1:0][KEY_BUFFER_DEPTH-1:0]   key_match4;
  logic [WAYS-1:0][KEY_BUFFER_DEPTH-1:0]   key_match5;
  logic [STATE_BUFFER_DEPTH-1:0]           state_write_entry;
  logic [STATE_BUFFER_DEPTH-1:0]           state_match7;
  logic [STATE_BUFFER_DEPTH-1:0]           state_match8;
  logic [WAYS-1:0][KEY_BUFFER_DEPTH-1:0]   buffer_hit2;
  logic [WAYS-1:0][KEY_BUFFER_DEPTH-1:0]   buffer_hit3;
  logic [2*WAYS-1:0]                       state_macro_write;
  logic [2*WAYS-1:0][7:0]                  state_macro_address;
  logic [2*WAYS-1:0][STATE_BITS-1:0]       state_macro_data;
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
  logic [11:0] scan_pointer_next;
  logic [11:0] scan_location;
  logic        scan_issued;
  logic [15:0] scan_gap;
  logic [4:0]  share_count;
  logic [4:0]  share_limit;
  logic        share_ready;
  logic        book_access;
  logic        book_internal;
  logic        book_scan;
  logic        slot_open_next;

  // interval boundary
  logic        p0_lookup;
  logic        interval_started;
  logic [31:0] interval_start;
  logic [31:0] interval_elapsed;
  logic        interval_parity;
  logic        boundary_in_flight;
  logic        boundary;
  logic        opens_interval;
  logic        start_tick_load;
  logic [1:0][15:0] start_tick;

  // P1 and P2
  logic [WAYS-1:0][INDEX_BITS-1:0] hash_index;
  logic [WAYS-1:0][INDEX_BITS-1:0] index2;
  logic [WAYS-1:0][INDEX_BITS-1:0] index3;
  logic [15:0]                     stored_time1;
  logic [15:0]                     current_time;
  logic [WAYS-1:0]                 key_read_way;

  // P3 compare
  logic [WAYS-1:0][KEY_BITS-1:0]         macro_key;
  logic [WAYS-1:0][KEY_BUFFER_DEPTH-1:0] buffer_location_hit;
  logic [KEY_BUFFER_DEPTH-1:0]           buffer_key_equal;
  logic [WAYS-1:0]                       buffered;
  logic [WAYS-1:0]                       key_equal;
  logic [WAYS-1:0][KEY_BITS-1:0]         key_effective;
  logic [WAYS-1:0]                       candidate_valid;
  logic [WAYS-1:0]                       candidate_live;
  logic [STASH_SLOTS-1:0]                stash_live;
  logic [STASH_SLOTS-1:0]                stash_equal;
  logic                                  transit_equal;
  logic [WAYS-1:0]                       victim_equal;
  logic [WAYS-1:0]                       effective_equal;
  logic [1:0]                            older_equal;

  // P4 registered compare results
  logic [WAYS-1:0][INDEX_BITS-1:0]       index4;
  logic [WAYS-1:0]                       valid4;
  logic [WAYS-1:0]                       equal4;
  logic [WAYS-1:0][KEY_BITS-1:0]         key_effective4;
  logic [STASH_SLOTS-1:0]                stash_valid4;
  logic [STASH_SLOTS-1:0]                stash_equal4;
  logic                                  transit_valid4;
  logic                                  transit_equal4;
  logic [1:0]                            transit_origin4;
  logic [3:0]                            transit_kicks4;
  logic [1:0]                            same_key4;
  logic [WAYS-1:0]                       victim_equal4;
  logic                                  load_equal4;

  // P4 overlay of the decision one ahead and of the P8 removal
  logic [1:0]                            older_valid;
  decision_t                             older_dec [2];
  logic [1:0][KEY_BITS-1:0]              older_key;
  logic [1:0][1:0]                       older_slot;
  logic [1:0]                            older_load_hit;
  logic [1:0][WAYS-1:0]                  older_table_write;
  logic [1:0][STASH_SLOTS-1:0]           older_stash_set;
  logic [1:0][STASH_SLOTS-1:0]           older_stash_release;
  logic [1:0]                            older_transit_load;
  logic [1:0]                            older_transit_release;
  logic [WAYS-1:0]                       removed_entry;
  logic [STASH_SLOTS-1:0]                removed_slot;
  logic [WAYS-1:0]                       view_valid;
  logic [WAYS-1:0]                       view_equal;
  logic [WAYS-1:0][KEY_BITS-1:0]         view_key;
  logic [WAYS-1:0]                       view_hit;
  logic [STASH_SLOTS-1:0]                view_stash_valid;
  logic [STASH_SLOTS-1:0]                view_stash_hit;
  logic [WAYS-1:0]                       cleared_valid;
  logic [WAYS-1:0]                       cleared_hit;
  logic [STASH_SLOTS-1:0]                cleared_stash_valid;
  logic [STASH_SLOTS-1:0]                cleared_stash_hit;
  logic                                  view_transit_valid;
  logic                                  view_transit_hit;
  logic [1:0]                            view_transit_origin;
  logic [3:0]                            view_transit_kicks;
  logic                                  reads_all_ways;

  // P4 decision
  logic [1:0]                            victim_way;
  logic [1:0]                            insert_way;
  decision_t                             decision_option [2];
  logic [1:0]                            victim_advance_option;
  logic [1:0]                            insert_advance_option;
  decision_t                             decision;
  logic                                  victim_advance;
  logic                                  insert_advance;
  logic [WAYS-1:0]                       valid_write_way;
  logic                                  load_equal;
  logic [KEY_BITS-1:0]                   key5_next;
  logic [KEY_BITS-1:0]                   p5_load_key;

  // P5 to P7
  logic [STATE_BUFFER_DEPTH-1:0] state_buffer_hit;
  logic [STATE_BITS-1:0]         state_buffer_word;
  logic                          match6;
  logic                          match7;
  logic                          match8;
  logic                          state_read;
  logic                          match6_q6;
  logic                          match6_q7;
  logic                          match7_q;
  logic                          match8_q;
  logic                          buffered_q;
  logic [STATE_BITS-1:0]         buffer_word_q;
  logic [STATE_BITS-1:0]         macro_state;
  logic [STATE_BITS-1:0]         raw_state;
  logic [STATE_BITS-1:0]         raw_state_q;
  logic [STATE_BITS-1:0]         commit_history;
  logic [STATE_BITS-1:0]         table_in;
  logic [STATE_BITS-1:0]         flop_in;
  logic [STATE_BITS-1:0]         flop_stored;
  logic [STASH_SLOTS:0]          flop_pick;
  logic                          table_forward;
  logic                          flop_forward;
  logic [STATE_BITS-1:0]         table_state_next;
  logic [STATE_BITS-1:0]         flop_state_next;
  logic [1:0]                    table_heavy_forward_next;
  logic [1:0]                    flop_heavy_forward_next;
  logic                          expire_next;

  // P8
  logic [STATE_BITS-1:0] table_state;
  logic [STATE_BITS-1:0] flop_state;
  logic [1:0]            table_heavy_forward;
  logic [1:0]            flop_heavy_forward;
  logic                  expire;
  logic                  flop_history_heavy;
  logic                  table_heavy_kept;
  logic                  flop_heavy_kept;
  logic [STATE_BITS-1:0] committed_table_state;
  logic [STATE_BITS-1:0] committed_flop_state;
  logic [STATE_LAST_LSB+15:0] record_state;
  logic                  is_lookup8;
  logic                  is_scan8;
  logic                  is_kick8;
  logic                  is_access8;
  logic                  cancel;
  logic                  scan_remove;
  logic                  evict;
  logic                  arm_all;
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
    for (int stage = 0; stage <= 5; stage++) begin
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
      info[0].scan_stash <= scan_location[11];
      info[0].target_way <= issue_access ? access_location[10:9] : scan_location[10:9];
      info[0].target_index <= issue_access ? access_location[8:0] : scan_location[8:0];
      info[0].slot <= issue_retry ? retry_slot : scan_location[1:0];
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

  // P0 interval boundary
  // A second boundary waits until the first has left P8, so the two start ticks always cover
  // every interval still in the pipeline.
  assign p0_lookup = info[0].valid & (info[0].op == OP_LOOKUP);
  assign interval_elapsed = desc_timestamp_q - interval_start;
  assign boundary = p0_lookup & interval_started & cfg_report_enable & (cfg_interval != 32'd0) & ~report_pending & ~boundary_in_flight & (interval_elapsed >= cfg_interval);
  assign opens_interval = p0_lookup & (boundary | ~interval_started);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_started <= 1'b0;
      interval_start <= '0;
      interval_parity <= 1'b0;
      boundary_in_flight <= 1'b0;
      start_tick_load <= 1'b0;
    end else begin
      start_tick_load <= opens_interval;
      if (opens_interval) begin
        interval_started <= 1'b1;
        interval_start <= desc_timestamp_q;
      end
      if (boundary) begin
        interval_parity <= ~interval_parity;
        boundary_in_flight <= 1'b1;
      end else if (interval_end) begin
        boundary_in_flight <= 1'b0;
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

  // The pointer steps in the cycle after a SCAN issue and scan_location adds the pending step, so
  // in_valid reaches only scan_issued and not the increment.
  assign scan_pointer_next = (scan_pointer == SCAN_LAST) ? '0 : scan_pointer + 12'd1;
  assign scan_location = scan_issued ? scan_pointer_next : scan_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_pointer <= '0;
      scan_issued <= 1'b0;
    end else begin
      scan_pointer <= scan_location;
      scan_issued <= issue_scan;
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
    p1_timestamp <= desc_timestamp_q;
    p1_desc.stored_time <= '0;
    p1_desc.parity <= interval_parity ^ boundary;
    p1_desc.boundary <= boundary;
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

  assign stored_time1 = 16'(p1_timestamp >> cfg_time_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_time <= '0;
    end else if (info[1].valid & (info[1].op == OP_LOOKUP)) begin
      current_time <= stored_time1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_tick <= '0;
    end else if (start_tick_load) begin
      start_tick[p1_desc.parity] <= stored_time1;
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
    p2_desc.stored_time <= stored_time1;
    p2_desc.parity <= p1_desc.parity;
    p2_desc.boundary <= p1_desc.boundary;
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

  // The P5 state read of the next cycle is expected in the way whose registered compare found the
  // key, or in the target way of a SCAN or ACCESS, and in every candidate when no way is known. A
  // wrong guess costs a drain only, since each drain is checked against the read itself.
  for (genvar way = 0; way < WAYS; way++) begin : g_expected_read
    assign expected_read[way] = reads_all_ways ? valid4[way] & equal4[way] : (info[4].target_way == 2'(way));
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int MACRO = 2 * way + bank;

      assign key_macro_busy[MACRO] = key_read_way[way] & (index2[way][8] == 1'(bank));
      assign key_ram_enable[way][bank] = key_macro_busy[MACRO] | key_macro_write[MACRO];
      assign key_ram_write[way][bank] = key_macro_write[MACRO];
      assign key_ram_address[way][bank] = key_macro_busy[MACRO] ? index2[way][7:0] : key_macro_address[MACRO];

      assign state_macro_busy[MACRO] = state_read & (p5_dec.table_way == 2'(way)) & (p5_dec.table_index[8] == 1'(bank));
      assign state_busy_next[MACRO] = info[4].valid & (index4[way][8] == 1'(bank)) & (expected_read[way] | ~|expected_read);
      assign state_ram_enable[way][bank] = state_macro_busy[MACRO] | state_macro_write[MACRO];
      assign state_ram_write[way][bank] = state_macro_write[MACRO];
      assign state_ram_address[way][bank] = state_macro_busy[MACRO] ? p5_dec.table_index[7:0] : state_macro_address[MACRO];

      fc_sram_256x128 u_key_ram (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (key_ram_enable[way][bank]),
        .write_enable (key_ram_write[way][bank]),
        .address      (key_ram_address[way][bank]),
        .write_data   (key_macro_data[MACRO]),
        .read_data    (key_ram_data[way][bank])
      );

      fc_sram_256x128 u_state_ram (
        .clk          (clk),
        .test_mode    (test_mode),
        .chip_enable  (state_ram_enable[way][bank]),
        .write_enable (state_ram_write[way][bank]),
        .address      (state_ram_address[way][bank]),
        .write_data   (state_macro_data[MACRO]),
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

  // P2 key buffer entries at each candidate, as the buffer will stand in P3
  for (genvar way = 0; way < WAYS; way++) begin : g_buffer_hit
    for (genvar entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin : g_entry
      assign buffer_hit2[way][entry] = (key_entry_valid[entry] & ~key_drain_done[entry] & (key_entry_way[entry] == 2'(way)) & (key_entry_index[entry] == index2[way]))
        | (key_write_entry[entry] & (p5_dec.table_way == 2'(way)) & (p5_dec.table_index == index2[way]));
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    p3_key <= p2_key;
    p3_desc <= p2_desc;
    index3 <= index2;
    buffer_hit3 <= buffer_hit2;
  end

  // P3 keys as the table stood at the start of the cycle
  // each way compares its two macros against a copy of the key of its own, placed in its channel,
  // since one register loaded about 30 compares across all four channels
  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    fc_key_copy #(.BITS(KEY_BITS)) u_key_copy (
      .clk (stage_clk[3]),
      .d   (p2_key),
      .q   (p3_way_key[way])
    );

    assign macro_key[way] = index3[way][8] ? key_ram_data[way][1] : key_ram_data[way][0];

    for (genvar entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin : g_entry
      assign buffer_location_hit[way][entry] = buffer_hit3[way][entry];
    end

    assign buffered[way] = |buffer_location_hit[way];

    // Both banks are compared and the bank select picks one bit, since a 128-bit select in
    // front of the compare put the bank register's fan-out on the P3 path. The pick is an
    // AND-OR so that synthesis does not share the two compares behind a multiplexer again.
    assign bank_equal[way][0] = key_ram_data[way][0] == p3_way_key[way];
    assign bank_equal[way][1] = key_ram_data[way][1] == p3_way_key[way];
    assign macro_equal[way] = (~index3[way][8] & bank_equal[way][0]) | (index3[way][8] & bank_equal[way][1]);
    assign key_equal[way] = buffered[way] ? |(buffer_location_hit[way] & buffer_key_equal) : macro_equal[way];

    always_comb begin
      key_effective[way] = buffered[way] ? '0 : macro_key[way];
      for (int entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin
        if (buffer_location_hit[way][entry]) begin
          key_effective[way] = key_effective[way] | key_entry_data[entry];
        end
      end
    end

    assign effective_equal[way] = key_effective4[way] == p3_key;
  end

  // A SCAN removal in P8 lands at the end of the cycle, so the compare folds it into the bits it
  // registers. The removal is not cancelled by operations in P3 or P4.
  for (genvar way = 0; way < WAYS; way++) begin : g_live
    assign candidate_live[way] = candidate_valid[way] & ~(table_removal & (p8_dec.table_way == 2'(way)) & (p8_dec.table_index == index3[way]));
  end

  // P3 key copies for the write buffer and the flop compares
  // The write buffer's ten compares and the stash, transit, load and older compares each read a
  // copy of their own, since p3_key alone loaded 23 compares across the die.
  fc_key_copy #(.BITS(KEY_BITS)) u_buffer_key_copy (
    .clk (stage_clk[3]),
    .d   (p2_key),
    .q   (p3_buffer_key)
  );

  fc_key_copy #(.BITS(KEY_BITS)) u_flop_key_copy (
    .clk (stage_clk[3]),
    .d   (p2_key),
    .q   (p3_flop_key)
  );

  for (genvar entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin : g_buffer_equal
    assign buffer_key_equal[entry] = key_entry_data[entry] == p3_buffer_key;
  end

  for (genvar slot = 0; slot < STASH_SLOTS; slot++) begin : g_stash_compare
    assign stash_live[slot] = stash_valid[slot] & ~(stash_removal & (info[8].slot == 2'(slot)));
    assign stash_equal[slot] = stash_key[slot] == p3_flop_key;
  end

  assign transit_equal = transit_key == p3_flop_key;
  assign load_equal = p5_load_key == p3_flop_key;

  // The key the decision in P4 may move to the transit register is compared in each of its three
  // sources, so that the location compares of its overlay select one bit rather than 128.
  assign older_equal = {p6_key == p3_flop_key, p5_key == p3_flop_key};

  for (genvar way = 0; way < WAYS; way++) begin : g_victim_equal
    always_comb begin
      victim_equal[way] = effective_equal[way];
      for (int older = 1; older >= 0; older--) begin
        if (older_table_write[older][way]) begin
          victim_equal[way] = older_equal[older];
        end
      end
    end
  end

  fc_valid_array u_valid (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_index   (index3),
    .read_valid   (candidate_valid),
    .write_enable (valid_write_way),
    .write_index  (p5_dec.table_index),
    .write_value  (p5_dec.valid_value),
    .clear_enable (table_removal),
    .clear_way    (p8_dec.table_way),
    .clear_index  (p8_dec.table_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[4] <= '0;
    end else begin
      info[4] <= info[3];
    end
  end

  always_ff @(posedge stage_clk[4]) begin
    p4_key <= p3_key;
    p4_desc <= p3_desc;
    index4 <= index3;
    valid4 <= candidate_live;
    equal4 <= key_equal;
    key_effective4 <= key_effective;
    stash_valid4 <= stash_live;
    stash_equal4 <= stash_equal;
    transit_valid4 <= transit_valid;
    transit_equal4 <= transit_equal;
    transit_origin4 <= transit_origin;
    transit_kicks4 <= transit_kicks;
    same_key4 <= {older_equal[0], p3_key == p4_key};
    victim_equal4 <= victim_equal;
    load_equal4 <= load_equal;
  end

  // P4 changes made by the two decisions ahead, whose side effects land after the compare
  assign older_valid = {info[6].valid, info[5].valid};
  assign older_dec[0] = p5_dec;
  assign older_dec[1] = p6_dec;
  assign older_key = {p6_key, p5_key};
  assign older_slot = {info[6].slot, info[5].slot};
  assign older_load_hit = {load_equal4, victim_equal4[p5_dec.table_way]};

  for (genvar older = 0; older < 2; older++) begin : g_older
    for (genvar way = 0; way < WAYS; way++) begin : g_table
      assign older_table_write[older][way] = older_valid[older] & older_dec[older].key_write & (older_dec[older].table_way == 2'(way)) & (older_dec[older].table_index == index4[way]);
    end

    for (genvar slot = 0; slot < STASH_SLOTS; slot++) begin : g_stash
      assign older_stash_set[older][slot] = older_valid[older] & older_dec[older].stash_set & (older_dec[older].stash_set_slot == 2'(slot));
      assign older_stash_release[older][slot] = older_valid[older] & older_dec[older].stash_release & (older_slot[older] == 2'(slot));
    end

    assign older_transit_load[older] = older_valid[older] & older_dec[older].transit_load;
    assign older_transit_release[older] = older_valid[older] & older_dec[older].transit_release;
  end

  // P4 removal by the SCAN in P8
  for (genvar way = 0; way < WAYS; way++) begin : g_removed_entry
    assign removed_entry[way] = is_scan8 & ~info[8].scan_stash & (p8_dec.table_way == 2'(way)) & (p8_dec.table_index == index4[way]);
  end

  for (genvar slot = 0; slot < STASH_SLOTS; slot++) begin : g_removed_slot
    assign removed_slot[slot] = is_scan8 & info[8].scan_stash & (info[8].slot == 2'(slot));
  end

  // P4 view of the table, stash and transit register
  assign reads_all_ways = (info[4].op == OP_LOOKUP) | (info[4].op == OP_KICK) | (info[4].op == OP_RETRY);

  for (genvar way = 0; way < WAYS; way++) begin : g_view_table
    always_comb begin
      view_valid[way] = valid4[way];
      view_equal[way] = equal4[way];
      view_key[way] = key_effective4[way];
      for (int older = 1; older >= 0; older--) begin
        if (older_table_write[older][way]) begin
          view_equal[way] = same_key4[older];
          view_key[way] = older_key[older];
          if (older_dec[older].valid_write) begin
            view_valid[way] = older_dec[older].valid_value;
          end
        end
      end
    end

    assign view_hit[way] = reads_all_ways & view_valid[way] & view_equal[way];
  end

  for (genvar slot = 0; slot < STASH_SLOTS; slot++) begin : g_view_stash
    always_comb begin
      view_stash_valid[slot] = stash_valid4[slot];
      view_stash_hit[slot] = stash_valid4[slot] & stash_equal4[slot];
      for (int older = 1; older >= 0; older--) begin
        if (older_stash_set[older][slot]) begin
          view_stash_valid[slot] = 1'b1;
          view_stash_hit[slot] = same_key4[older];
        end else if (older_stash_release[older][slot]) begin
          view_stash_valid[slot] = 1'b0;
          view_stash_hit[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    view_transit_valid = transit_valid4;
    view_transit_hit = transit_valid4 & transit_equal4;
    view_transit_origin = transit_origin4;
    view_transit_kicks = transit_kicks4;
    for (int older = 1; older >= 0; older--) begin
      if (older_transit_load[older]) begin
        view_transit_valid = 1'b1;
        view_transit_hit = older_load_hit[older];
        view_transit_origin = older_dec[older].table_way;
        view_transit_kicks = older_dec[older].transit_load_kicks;
      end else if (older_transit_release[older]) begin
        view_transit_valid = 1'b0;
        view_transit_hit = 1'b0;
      end
    end
  end

  // The removal by the SCAN in P8 settles late in the cycle, so the decision is made both with and
  // without it and the removal only selects between the two.
  assign cleared_valid = view_valid & ~removed_entry;
  assign cleared_hit = view_hit & ~removed_entry;
  assign cleared_stash_valid = view_stash_valid & ~removed_slot;
  assign cleared_stash_hit = view_stash_hit & ~removed_slot;

  // P4 decision
  for (genvar option = 0; option < 2; option++) begin : g_decide
    fc_pipe_decide u_decide (
      .op_valid           (info[4].valid),
      .op                 (info[4].op),
      .access_write       (info[4].access_write),
      .access_value       (access_valid),
      .scan_stash         (info[4].scan_stash),
      .target_way         (info[4].target_way),
      .slot               (info[4].slot),
      .candidate_valid    (option ? cleared_valid : view_valid),
      .candidate_hit      (option ? cleared_hit : view_hit),
      .stash_valid        (option ? cleared_stash_valid : view_stash_valid),
      .stash_hit          (option ? cleared_stash_hit : view_stash_hit),
      .transit_valid      (view_transit_valid),
      .transit_hit        (view_transit_hit),
      .transit_origin     (view_transit_origin),
      .transit_kicks      (view_transit_kicks),
      .victim_way         (victim_way),
      .insert_way         (insert_way),
      .kick_limit         (cfg_kick_limit),
      .new_flow           (decision_option[option].new_flow),
      .not_tracked        (decision_option[option].not_tracked),
      .area               (decision_option[option].area),
      .way_or_slot        (decision_option[option].way_or_slot),
      .entry_valid        (decision_option[option].entry_valid),
      .table_touch        (decision_option[option].table_touch),
      .table_way          (decision_option[option].table_way),
      .table_read         (decision_option[option].table_read),
      .table_write        (decision_option[option].table_write),
      .key_write          (decision_option[option].key_write),
      .valid_write        (decision_option[option].valid_write),
      .valid_value        (decision_option[option].valid_value),
      .flop_read          (decision_option[option].flop_read),
      .flop_source        (decision_option[option].flop_source),
      .flop_write         (decision_option[option].flop_write),
      .flop_dest          (decision_option[option].flop_dest),
      .init               (decision_option[option].init),
      .own_in_table       (decision_option[option].own_in_table),
      .own_in_flop        (decision_option[option].own_in_flop),
      .stash_set          (decision_option[option].stash_set),
      .stash_set_slot     (decision_option[option].stash_set_slot),
      .stash_release      (decision_option[option].stash_release),
      .transit_load       (decision_option[option].transit_load),
      .transit_load_kicks (decision_option[option].transit_load_kicks),
      .transit_release    (decision_option[option].transit_release),
      .victim_advance     (victim_advance_option[option]),
      .insert_advance     (insert_advance_option[option]),
      .stash_insert       (decision_option[option].stash_insert),
      .kick_evict         (decision_option[option].kick_evict),
      .kick_counted       (decision_option[option].kick_counted)
    );

    assign decision_option[option].table_index = '0;
  end

  always_comb begin
    decision = scan_remove ? decision_option[1] : decision_option[0];
    decision.table_index = index4[decision.table_way];
  end

  assign victim_advance = scan_remove ? victim_advance_option[1] : victim_advance_option[0];
  assign insert_advance = scan_remove ? insert_advance_option[1] : insert_advance_option[0];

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

  // P5 side effects, one cycle after the decision
  for (genvar way = 0; way < WAYS; way++) begin : g_valid_write
    assign valid_write_way[way] = info[5].valid & p5_dec.valid_write & (p5_dec.table_way == 2'(way));
  end

  assign key_push = info[5].valid & p5_dec.key_write;

  fc_write_buffer #(
    .DEPTH      (KEY_BUFFER_DEPTH),
    .HOLD_LEVEL (KEY_HOLD_LEVEL),
    .DRAINS     (KEY_DRAINS)
  ) u_key_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (key_push),
    .push_way    (p5_dec.table_way),
    .push_index  (p5_dec.table_index),
    .push_data   (p5_key),
    .push_match  (key_match5[p5_dec.table_way]),
    .macro_busy  (key_macro_busy),
    // the next key read's banks come out of the hash too late to steer the staged drain
    .busy_next   ('0),
    .macro_write (key_macro_write),
    .macro_address (key_macro_address),
    .macro_data  (key_macro_data),
    .drain_done  (key_drain_done),
    .write_entry (key_write_entry),
    .entry_valid (key_entry_valid),
    .entry_way   (key_entry_way),
    .entry_index (key_entry_index),
    .entry_data  (key_entry_data),
    .full_next   (key_full_next)
  );

  fc_stash u_stash (
    .clk               (clk),
    .rst_n             (rst_n),
    .set_enable        (info[5].valid & p5_dec.stash_set),
    .set_slot          (p5_dec.stash_set_slot),
    .set_key           (p5_key),
    .release_enable    (info[5].valid & p5_dec.stash_release),
    .release_slot      (info[5].slot),
    .scan_clear_enable (stash_removal),
    .scan_clear_slot   (info[8].slot),
    .state_write       (info[8].valid & p8_dec.flop_write & (p8_dec.flop_dest != TRANSIT)),
    .state_slot        (p8_dec.flop_dest[1:0]),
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
    .load           (info[5].valid & p5_dec.transit_load),
    .load_key       (p5_load_key),
    .load_origin    (p5_dec.table_way),
    .load_kicks     (p5_dec.transit_load_kicks),
    .release_enable (info[5].valid & p5_dec.transit_release),
    .state_write    (info[8].valid & p8_dec.flop_write & (p8_dec.flop_dest == TRANSIT)),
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
    key5_next = p4_key;
    if ((info[4].op == OP_SCAN) & info[4].scan_stash) begin
      key5_next = older_stash_set[0][info[4].slot] ? p5_key : stash_key[info[4].slot];
    end else if ((info[4].op == OP_SCAN) | ((info[4].op == OP_ACCESS) & ~info[4].access_write)) begin
      key5_next = view_key[info[4].target_way];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[5] <= '0;
    end else begin
      info[5] <= info[4];
    end
  end

  // The P5 read skip is settled in P4 for each candidate, against the writes of P5 to P8 and the
  // state buffer as it will stand in the next cycle, so the macro enables come from registers.
  for (genvar way = 0; way < WAYS; way++) begin : g_in_flight
    logic [STATE_BUFFER_DEPTH-1:0] buffer_match;

    for (genvar entry = 0; entry < STATE_BUFFER_DEPTH; entry++) begin : g_entry
      assign buffer_match[entry] = state_entry_valid[entry] & ~state_drain_done[entry] & (state_entry_way[entry] == 2'(way)) & (state_entry_index[entry] == index4[way]);
    end

    assign state_in_flight4[way] = (|buffer_match)
      | (info[5].valid & p5_dec.table_write & (p5_dec.table_way == 2'(way)) & (p5_dec.table_index == index4[way]))
      | (info[6].valid & p6_dec.table_write & (p6_dec.table_way == 2'(way)) & (p6_dec.table_index == index4[way]))
      | (info[7].valid & p7_dec.table_write & (p7_dec.table_way == 2'(way)) & (p7_dec.table_index == index4[way]))
      | (info[8].valid & p8_dec.table_write & (p8_dec.table_way == 2'(way)) & (p8_dec.table_index == index4[way]));
  end

  always_ff @(posedge clk) begin
    p5_read_skip <= state_in_flight4[decision.table_way];
  end

  // key buffer entry at each candidate as the buffer will stand in P5, for the push there
  for (genvar way = 0; way < WAYS; way++) begin : g_key_match
    for (genvar entry = 0; entry < KEY_BUFFER_DEPTH; entry++) begin : g_entry
      assign key_match4[way][entry] = (key_entry_valid[entry] & ~key_drain_done[entry] & (key_entry_way[entry] == 2'(way)) & (key_entry_index[entry] == index4[way]))
        | (key_write_entry[entry] & (p5_dec.table_way == 2'(way)) & (p5_dec.table_index == index4[way]));
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    key_match5 <= key_match4;
  end

  // A transit load always takes the candidate in the victim way, or in the swap way for a KICK,
  // so the load key is selected without waiting for the decision.
  assign load_way = (info[4].op == OP_KICK) ? ((victim_way == view_transit_origin) ? victim_way + 2'd1 : victim_way) : victim_way;

  always_ff @(posedge stage_clk[5]) begin
    p5_key <= key5_next;
    p5_desc <= p4_desc;
    p5_dec <= decision;
    p5_load_key <= view_key[load_way];
  end

  // P5 state read, skipped when a newer copy is in flight
  assign match6 = info[6].valid & p6_dec.table_write & (p6_dec.table_way == p5_dec.table_way) & (p6_dec.table_index == p5_dec.table_index);
  assign match7 = info[7].valid & p7_dec.table_write & (p7_dec.table_way == p5_dec.table_way) & (p7_dec.table_index == p5_dec.table_index);
  assign match8 = info[8].valid & p8_dec.table_write & (p8_dec.table_way == p5_dec.table_way) & (p8_dec.table_index == p5_dec.table_index);

  for (genvar entry = 0; entry < STATE_BUFFER_DEPTH; entry++) begin : g_state_match
    assign state_buffer_hit[entry] = state_entry_valid[entry] & (state_entry_way[entry] == p5_dec.table_way) & (state_entry_index[entry] == p5_dec.table_index);
  end

  always_comb begin
    state_buffer_word = '0;
    for (int entry = 0; entry < STATE_BUFFER_DEPTH; entry++) begin
      if (state_buffer_hit[entry]) begin
        state_buffer_word = state_buffer_word | state_entry_data[entry];
      end
    end
  end

  assign state_read = info[5].valid & p5_dec.table_read & ~p5_read_skip;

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
    buffer_word_q <= state_buffer_word;
  end

  always_ff @(posedge clk) begin
    match6_q6 <= match6;
    match7_q <= match7;
    match8_q <= match8;
    buffered_q <= |state_buffer_hit;
  end

  // P6 newest copy of the state word
  assign macro_state = state_ram_data[p6_dec.table_way][p6_dec.table_index[8]];

  always_comb begin
    if (match7_q) begin
      raw_state = committed_table_state;
    end else if (match8_q) begin
      raw_state = commit_history;
    end else if (buffered_q) begin
      raw_state = buffer_word_q;
    end else begin
      raw_state = macro_state;
    end
  end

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
    raw_state_q <= raw_state;
  end

  always_ff @(posedge clk) begin
    match6_q7 <= match6_q6;
  end

  // P7 forward select and update
  // The flop word's source and its forward are decoded in P6, so the wide select in P7 is driven
  // from registers and p7_dec.flop_source keeps a small load for the removal cancel in P8.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flop_forward <= 1'b0;
    end else begin
      flop_forward <= info[7].valid & p7_dec.flop_write & (p7_dec.flop_dest == p6_dec.flop_source);
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    flop_pick[STASH_SLOTS] <= (p6_dec.flop_source == TRANSIT);
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      flop_pick[slot] <= (p6_dec.flop_source != TRANSIT) & (p6_dec.flop_source[1:0] == 2'(slot));
    end
  end

  always_comb begin
    flop_stored = flop_pick[STASH_SLOTS] ? transit_state : '0;
    for (int slot = 0; slot < STASH_SLOTS; slot++) begin
      flop_stored = flop_stored | (flop_pick[slot] ? stash_state[slot] : '0);
    end
  end

  // The forward takes the P8 words as registered, before the offer sets their heavy bits, to keep
  // the top-count loop out of the update. The bit is settled when the operation reaches P8.
  assign table_forward = match6_q7;
  assign table_in = table_forward ? table_state : raw_state_q;
  assign flop_in = flop_forward ? flop_state : flop_stored;

  fc_pipe_update u_update (
    .op                  (info[7].op),
    .access_write        (info[7].access_write),
    .access_state        (access_state),
    .init                (p7_dec.init),
    .own_in_table        (p7_dec.own_in_table),
    .own_in_flop         (p7_dec.own_in_flop),
    .table_read          (p7_dec.table_read),
    .scan_stash          (info[7].scan_stash),
    .entry_valid         (p7_dec.entry_valid),
    .length              (p7_desc.length),
    .stored_time         (p7_desc.stored_time),
    .parity              (p7_desc.parity),
    .start_tick          (start_tick[p7_desc.parity]),
    .current_time        (current_time),
    .timeout             (cfg_timeout),
    .table_in            (table_in),
    .flop_in             (flop_in),
    .table_forward       (table_forward),
    .flop_forward        (flop_forward),
    .table_state         (table_state_next),
    .flop_state          (flop_state_next),
    .table_heavy_forward (table_heavy_forward_next),
    .flop_heavy_forward  (flop_heavy_forward_next),
    .expire              (expire_next)
  );

  assign next_valid = info[7].valid;
  assign next_key = p7_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info[8] <= '0;
    end else begin
      info[8] <= info[7];
    end
  end

  // state buffer entry at the P7 location as the buffer will stand in P8, for the push there
  for (genvar entry = 0; entry < STATE_BUFFER_DEPTH; entry++) begin : g_state_push_match
    assign state_match7[entry] = (state_entry_valid[entry] & ~state_drain_done[entry] & (state_entry_way[entry] == p7_dec.table_way) & (state_entry_index[entry] == p7_dec.table_index))
      | (state_write_entry[entry] & (p8_dec.table_way == p7_dec.table_way) & (p8_dec.table_index == p7_dec.table_index));
  end

  always_ff @(posedge stage_clk[8]) begin
    p8_key <= p7_key;
    p8_desc <= p7_desc;
    p8_dec <= p7_dec;
    table_state <= table_state_next;
    flop_state <= flop_state_next;
    table_heavy_forward <= table_heavy_forward_next;
    flop_heavy_forward <= flop_heavy_forward_next;
    expire <= expire_next;
    state_match8 <= state_match7;
  end

  // P8 commit
  assign is_lookup8 = info[8].valid & (info[8].op == OP_LOOKUP);
  assign is_scan8 = info[8].valid & (info[8].op == OP_SCAN);
  assign is_kick8 = info[8].valid & (info[8].op == OP_KICK);
  assign is_access8 = info[8].valid & (info[8].op == OP_ACCESS);

  assign offer_valid = is_lookup8 & ~p8_dec.not_tracked;
  // a LOOKUP always leaves its updated word in table_state
  assign offer_bytes = table_state[STATE_INTERVAL_LSB +: INTERVAL_COUNT_BITS];
  assign interval_end = is_lookup8 & p8_desc.boundary;

  // heavy bits of words forwarded in P7
  assign table_heavy_kept = table_heavy_forward[0] ? commit_history[STATE_HEAVY_BIT] : (table_heavy_forward[1] ? flop_history_heavy : table_state[STATE_HEAVY_BIT]);
  assign flop_heavy_kept = flop_heavy_forward[0] ? commit_history[STATE_HEAVY_BIT] : (flop_heavy_forward[1] ? flop_history_heavy : flop_state[STATE_HEAVY_BIT]);

  always_comb begin
    committed_table_state = table_state;
    committed_flop_state = flop_state;
    committed_table_state[STATE_HEAVY_BIT] = (offer_valid & p8_dec.own_in_table) ? offer_heavy : table_heavy_kept;
    committed_flop_state[STATE_HEAVY_BIT] = (offer_valid & p8_dec.own_in_flop) ? offer_heavy : flop_heavy_kept;
  end

  assign state_push = info[8].valid & p8_dec.table_write;

  fc_write_buffer #(
    .DEPTH      (STATE_BUFFER_DEPTH),
    .HOLD_LEVEL (STATE_HOLD_LEVEL),
    .DRAINS     (STATE_DRAINS)
  ) u_state_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (state_push),
    .push_way    (p8_dec.table_way),
    .push_index  (p8_dec.table_index),
    .push_data   (committed_table_state),
    .push_match  (state_match8),
    .macro_busy  (state_macro_busy),
    .busy_next   (state_busy_next),
    .macro_write (state_macro_write),
    .macro_address (state_macro_address),
    .macro_data  (state_macro_data),
    .drain_done  (state_drain_done),
    .write_entry (state_write_entry),
    .entry_valid (state_entry_valid),
    .entry_way   (state_entry_way),
    .entry_index (state_entry_index),
    .entry_data  (state_entry_data),
    .full_next   (state_full_next)
  );

  always_ff @(posedge clk) begin
    commit_history <= committed_table_state;
    flop_history_heavy <= committed_flop_state[STATE_HEAVY_BIT];
  end

  // a removal is cancelled by any younger operation in P5 to P7 that used the same location
  always_comb begin
    touched = '0;
    if (info[8].scan_stash) begin
      touched[1] = (p5_dec.flop_read & (p5_dec.flop_source == {1'b0, info[8].slot})) | (p5_dec.flop_write & (p5_dec.flop_dest == {1'b0, info[8].slot}));
      touched[2] = (p6_dec.flop_read & (p6_dec.flop_source == {1'b0, info[8].slot})) | (p6_dec.flop_write & (p6_dec.flop_dest == {1'b0, info[8].slot}));
      touched[3] = (p7_dec.flop_read & (p7_dec.flop_source == {1'b0, info[8].slot})) | (p7_dec.flop_write & (p7_dec.flop_dest == {1'b0, info[8].slot}));
    end else begin
      touched[1] = p5_dec.table_touch & (p5_dec.table_way == p8_dec.table_way) & (p5_dec.table_index == p8_dec.table_index);
      touched[2] = p6_dec.table_touch & (p6_dec.table_way == p8_dec.table_way) & (p6_dec.table_index == p8_dec.table_index);
      touched[3] = p7_dec.table_touch & (p7_dec.table_way == p8_dec.table_way) & (p7_dec.table_index == p8_dec.table_index);
    end
  end

  assign cancel = |(touched[3:1] & {info[7].valid, info[6].valid, info[5].valid});

  assign scan_remove = is_scan8 & expire & ~cancel & record_room;
  assign table_removal = scan_remove & ~info[8].scan_stash;
  assign stash_removal = scan_remove & info[8].scan_stash;
  assign evict = is_kick8 & p8_dec.kick_evict;
  assign arm_all = (scan_remove & ~info[8].scan_stash) | (is_access8 & info[8].access_write & ~p8_dec.entry_valid);

  // Close the list entry of every flow that leaves the table, including an evicted flow whose
  // record is dropped, because the flow comes back as a new flow either way.
  assign close_valid = scan_remove | evict;

  // export records
  assign record_valid = scan_remove | (evict & record_room);
  assign record_state = (is_kick8 | info[8].scan_stash) ? flop_state[STATE_LAST_LSB+15:0] : table_state[STATE_LAST_LSB+15:0];
  assign record_data = {8'd0, 6'd0, is_kick8 ? RECORD_EVICTED : RECORD_TIMEOUT,
                        record_state[STATE_LAST_LSB +: 16], record_state[STATE_FIRST_LSB +: 16],
                        48'(record_state[STATE_BYTES_LSB +: BYTE_COUNT_BITS]),
                        32'(record_state[STATE_PACKETS_LSB +: PACKET_COUNT_BITS]),
                        p8_key};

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
      res_valid <= is_lookup8;
      if (is_lookup8) begin
        res_location <= {p8_dec.area, p8_dec.way_or_slot, (p8_dec.area == AREA_TABLE) ? p8_dec.table_index : 9'd0};
      end
      res_new <= is_lookup8 & p8_dec.new_flow;
      res_heavy <= offer_valid & offer_heavy;
      count_descriptor <= transfer;
      count_new <= is_lookup8 & p8_dec.new_flow;
      count_not_tracked <= is_lookup8 & p8_dec.not_tracked;
      count_stash_insert <= info[8].valid & p8_dec.stash_insert;
      count_eviction <= evict;
      count_timeout <= scan_remove;
      count_export_drop <= evict & ~record_room;
      count_kick <= is_kick8 & p8_dec.kick_counted;
      access_done <= is_access8;
    end
  end

  always_ff @(posedge clk) begin
    if (is_access8) begin
      access_read_key <= p8_key;
      access_read_state <= table_state;
      access_read_state[STATE_HEAVY_BIT] <= table_heavy_kept;
      access_read_valid <= p8_dec.entry_valid;
    end
  end

endmodule
