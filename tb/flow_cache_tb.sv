module flow_cache_tb;

  import fc_tb_pkg::*;

  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.37;
  localparam real DRIVE_DELAY_NS = 0.1;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam real WATCHDOG_NS = 200000.0;

  // clocks and resets
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // descriptor link
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_key = '0;
  logic [15:0]  in_length = '0;
  logic [31:0]  in_timestamp = '0;

  // results and export
  logic         res_valid;
  logic [12:0]  res_location;
  logic         res_new;
  logic         res_heavy;
  logic         exp_valid;
  logic         exp_ready = 1'b1;
  logic [255:0] exp_data;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;
  logic        test_mode = 1'b0;

  // single slave on the bus
  assign hready = hreadyout;

  flow_cache dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .scan_en      (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_key       (in_key),
    .in_length    (in_length),
    .in_timestamp (in_timestamp),
    .res_valid    (res_valid),
    .res_location (res_location),
    .res_new      (res_new),
    .res_heavy    (res_heavy),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_data     (exp_data),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (3'b000),
    .hprot        (4'b0011),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata)
  );

  // error reporting
  int     errors = 0;
  longint edge_count = 0;

  int kind_count [string];

  // repeated checks print their first few failures only
  int printed = 0;

  function automatic void fail(string message, string kind = "");
    errors++;
    if (kind != "") begin
      if (!kind_count.exists(kind)) kind_count[kind] = 0;
      kind_count[kind]++;
      if (kind_count[kind] > 5) return;
    end
    printed++;
    if (printed <= 200) begin
      $display("BENCH FAIL cycle %0d: %s", edge_count, message);
    end
  endfunction

  task automatic finish_run();
    foreach (kind_count[kind]) begin
      $display("%0d failed %s checks", kind_count[kind], kind);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // random numbers
  function automatic int random_below(int limit);
    return int'({1'b0, $urandom()} % limit);
  endfunction

  function automatic key_t new_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // configuration as written by the bench
  logic [31:0] shadow_control;
  logic [8:0]  shadow_seed [4];
  logic [15:0] shadow_timeout;
  logic [15:0] timeout_previous;
  logic [15:0] timeout_requested;
  bit          timeout_changing;
  longint      timeout_settled_edge;
  logic [4:0]  shadow_time_shift;
  logic [31:0] shadow_interval;
  logic [3:0]  shadow_kick_limit;
  logic [4:0]  shadow_internal_share;
  logic [15:0] shadow_scan_rate;
  int          depth = 32;

  function automatic void shadow_defaults();
    shadow_control = 32'h3;
    foreach (shadow_seed[way]) shadow_seed[way] = '0;
    shadow_timeout = 16'h0100;
    shadow_time_shift = 5'hA;
    shadow_interval = 32'h0010_0000;
    shadow_kick_limit = 4'h4;
    shadow_internal_share = 5'hC;
    shadow_scan_rate = 16'h0;
  endfunction

  // hashing
  logic [8:0]   hash_column [4][128];
  logic [127:0] kernel [$];

  function automatic void build_hash_tables();
    logic [63:0]  product;
    logic [35:0]  pivot_vector [36];
    logic [127:0] pivot_keys [36];
    bit           pivot_used [36];
    logic [35:0]  vector;
    logic [127:0] keys;

    for (int column = 0; column < 128; column++) begin
      product = 64'(column + 1) * 64'h9E37_79B9_7F4A_7C15;
      for (int way = 0; way < 4; way++) hash_column[way][column] = product[28 + 9 * way +: 9];
    end

    // null space of the hash matrix
    foreach (pivot_used[bit_index]) pivot_used[bit_index] = 0;
    for (int column = 0; column < 128; column++) begin
      vector = {hash_column[3][column], hash_column[2][column], hash_column[1][column], hash_column[0][column]};
      keys = 128'd1 << column;
      for (int bit_index = 35; bit_index >= 0; bit_index--) begin
        if (vector[bit_index]) begin
          if (pivot_used[bit_index]) begin
            vector ^= pivot_vector[bit_index];
            keys ^= pivot_keys[bit_index];
          end else begin
            pivot_used[bit_index] = 1;
            pivot_vector[bit_index] = vector;
            pivot_keys[bit_index] = keys;
            break;
          end
        end
      end
      if (vector == '0) begin
        kernel.push_back(keys);
      end
    end
  endfunction

  function automatic logic [8:0] way_index(key_t key, int way);
    logic [8:0] index;
    index = shadow_seed[way];
    for (int bit_index = 0; bit_index < 128; bit_index++) begin
      if (key[bit_index]) begin
        index ^= hash_column[way][bit_index];
      end
    end
    return index;
  endfunction

  // scoreboard
  typedef struct {
    key_t        key;
    logic [31:0] bytes;
    bit          closed;
  } member_t;

  accepted_t     expected [$];
  flow_t         tracked [key_t];
  removed_t      removed [$];
  member_t       top_list [$];
  report_t       report_expected [$];
  logic [12:0]   last_location [key_t];
  bit            last_heavy [key_t];
  logic [12:0]   expect_first_location [key_t];
  logic [12:0]   expect_later_location [key_t][$];
  longint        last_transfer_edge [key_t];
  report_t       interval_log [$];
  bit            test_mode_phase;
  int            test_mode_records;
  int            test_mode_nonzero;
  bit            interval_open;
  logic [31:0]   interval_start;
  int            interval_number;
  bit            interval_parity;
  logic [15:0]   start_tick [2];
  longint        boundary_edge;
  logic [15:0]   current_time;
  bit            evictions_expected;

  // a flow whose every intermediate state is kept, for indirect reads under traffic
  key_t          watch_key;
  bit            watch_on;
  flow_t         watch_history [$];
  bit            watch_heavy [$];

  int descriptors_seen;
  int new_seen;
  int not_tracked_seen;
  int stash_new_seen;
  int timeout_records;
  int evicted_records;
  int export_records_seen;
  int intervals_ended;
  int pending_boundaries;
  int closes_seen;
  int reports_built [$];
  longint last_record_edge;
  longint timeout_edge [key_t];

  function automatic void scoreboard_reset();
    expected.delete();
    tracked.delete();
    removed.delete();
    top_list.delete();
    report_expected.delete();
    last_location.delete();
    last_heavy.delete();
    expect_first_location.delete();
    expect_later_location.delete();
    last_transfer_edge.delete();
    interval_log.delete();
    interval_open = 0;
    interval_start = '0;
    interval_number = 0;
    interval_parity = 0;
    start_tick[0] = '0;
    start_tick[1] = '0;
    boundary_edge = -100;
    current_time = '0;
    descriptors_seen = 0;
    new_seen = 0;
    not_tracked_seen = 0;
    stash_new_seen = 0;
    timeout_records = 0;
    evicted_records = 0;
    export_records_seen = 0;
    intervals_ended = 0;
    pending_boundaries = 0;
    closes_seen = 0;
    reports_built.delete();
    timeout_edge.delete();
    watch_history.delete();
    watch_heavy.delete();
    shadow_defaults();
  endfunction

  // interval boundary at acceptance
  function automatic void take_interval(ref accepted_t descriptor);
    descriptor.boundary = 0;
    descriptor.ended_number = 0;
    if (!interval_open) begin
      interval_open = 1;
      interval_start = descriptor.timestamp;
      interval_parity = 0;
      start_tick[0] = stored_time(descriptor.timestamp, shadow_time_shift);
    end else if (shadow_control[1] && shadow_interval != 0 && (descriptor.timestamp - interval_start) >= shadow_interval
                 && report_expected.size() == 0 && descriptor.transfer_edge - boundary_edge >= RESULT_LATENCY) begin
      descriptor.boundary = 1;
      descriptor.ended_number = interval_number;
      interval_number++;
      intervals_ended++;
      interval_parity = !interval_parity;
      interval_start = descriptor.timestamp;
      start_tick[interval_parity] = stored_time(descriptor.timestamp, shadow_time_shift);
      boundary_edge = descriptor.transfer_edge;
      pending_boundaries++;
    end
    descriptor.parity = interval_parity;
    descriptor.start_tick = start_tick[interval_parity];
  endfunction

  // report copy at the boundary's P8
  function automatic void end_interval(int number);
    foreach (top_list[rank]) begin
      report_expected.push_back('{top_list[rank].key, top_list[rank].bytes, 6'(rank), 8'(number)});
    end
    reports_built.push_back(top_list.size());
    top_list.delete();
    pending_boundaries--;
  endfunction

  function automatic int open_member(key_t key);
    foreach (top_list[index]) begin
      if (!top_list[index].closed && top_list[index].key == key) return index;
    end
    return -1;
  endfunction

  // removed flows keep a closed entry
  function automatic void close_member(key_t key);
    int position;
    position = open_member(key);
    if (position >= 0) begin
      top_list[position].closed = 1;
      closes_seen++;
    end
  endfunction

  function automatic bit topcount_offer(key_t key, logic [31:0] bytes);
    int position;

    position = open_member(key);

    // a member leaves its place, a non-member starts from the end
    if (position >= 0) begin
      top_list.delete(position);
    end else begin
      if (top_list.size() >= depth) begin
        if (bytes <= top_list[top_list.size() - 1].bytes) return 0;
        void'(top_list.pop_back());
      end
      position = top_list.size();
    end

    // moves up past every smaller entry, never down
    while (position > 0 && top_list[position - 1].bytes < bytes) position--;
    top_list.insert(position, '{key, bytes, 0});
    return 1;
  endfunction

  // A TIMEOUT write reaches the core before its AHB response, and a SCAN judged under the old
  // value can leave the export queue after it, so both values count from the request until
  // 64 cycles after the response.
  function automatic bit timed_out(flow_t flow, logic [15:0] now);
    logic [15:0] age;
    logic [15:0] limit;
    age = now - flow.last_seen;
    limit = shadow_timeout;
    if (timeout_changing || edge_count < timeout_settled_edge) begin
      limit = (timeout_previous < limit) ? timeout_previous : limit;
      limit = (timeout_requested < limit) ? timeout_requested : limit;
    end
    return shadow_control[0] && age > limit;
  endfunction

  function automatic void check_result(accepted_t descriptor, logic [12:0] location, logic is_new, logic heavy);
    logic [1:0]  area;
    logic [1:0]  slot;
    logic [8:0]  index;
    logic [15:0] stamp;
    flow_t       flow;
    bit          model_heavy;
    bit          restart;
    key_t        key;

    key = descriptor.key;
    if (descriptor.boundary) end_interval(descriptor.ended_number);
    area = location[12:11];
    slot = location[10:9];
    index = location[8:0];
    stamp = stored_time(descriptor.timestamp, shadow_time_shift);

    // location format
    case (area)
      AREA_TABLE: begin
        if (index != way_index(key, slot)) begin
          fail($sformatf("res_location way %0d index %0d is not a candidate of key %h (expected index %0d)",
                         slot, index, key, way_index(key, slot)), "location");
        end
      end
      AREA_STASH: begin
        if (index != 0) fail($sformatf("stash res_location %h has a nonzero index", location), "location");
      end
      default: begin
        if (slot != 0 || index != 0) fail($sformatf("res_location %h has nonzero way or index", location), "location");
      end
    endcase
    if (expect_first_location.exists(key)) begin
      if (location != expect_first_location[key]) begin
        fail($sformatf("key %h placed at %h, expected %h", key, location, expect_first_location[key]));
      end
      expect_first_location.delete(key);
    end else if (expect_later_location.exists(key) && expect_later_location[key].size() > 0) begin
      if (location != expect_later_location[key][0]) begin
        fail($sformatf("key %h at %h, expected %h", key, location, expect_later_location[key][0]));
      end
      void'(expect_later_location[key].pop_front());
    end
    last_location[key] = location;
    last_transfer_edge[key] = descriptor.transfer_edge;

    // tracking
    if (is_new) begin
      new_seen++;
      if (tracked.exists(key)) begin
        flow = tracked[key];
        if (!timed_out(flow, stamp) && !evictions_expected) begin
          fail($sformatf("res_new high for tracked key %h (packets %0d)", key, flow.packets), "new");
        end
        removed.push_back('{key, flow, timed_out(flow, stamp)});
        tracked.delete(key);
        close_member(key);
      end
      if (area == AREA_NONE) begin
        not_tracked_seen++;
        if (heavy) fail($sformatf("res_heavy high for untracked key %h", key), "heavy");
        return;
      end
      if (area == AREA_STASH) stash_new_seen++;
      flow.packets = 1;
      flow.bytes = 34'(descriptor.length);
      flow.first_seen = stamp;
      flow.last_seen = stamp;
      flow.parity = descriptor.parity;
      flow.interval_bytes = 32'(descriptor.length);
    end else begin
      if (!tracked.exists(key)) begin
        fail($sformatf("res_new low for key %h, which is not tracked", key), "new");
        return;
      end
      if (area == AREA_NONE) fail($sformatf("hit on key %h reported as not tracked", key), "new");
      flow = tracked[key];
      restart = flow.parity != descriptor.parity || 16'(flow.last_seen - descriptor.start_tick) >= 16'h8000;
      flow.interval_bytes = add_saturating(restart ? 32'h0 : flow.interval_bytes, descriptor.length);
      flow.parity = descriptor.parity;
      flow.packets += 1;
      flow.bytes += 34'(descriptor.length);
      flow.last_seen = stamp;
    end
    tracked[key] = flow;

    // top-count
    model_heavy = topcount_offer(key, flow.interval_bytes);
    if (heavy != model_heavy) begin
      fail($sformatf("res_heavy %0d for key %h, expected %0d (interval bytes %0d, list of %0d ending at %0d bytes)", heavy,
                     key, model_heavy, flow.interval_bytes, top_list.size(), top_list[top_list.size() - 1].bytes), "heavy");
    end
    last_heavy[key] = heavy;
    if (watch_on && key == watch_key) begin
      watch_history.push_back(flow);
      watch_heavy.push_back(model_heavy);
    end
  endfunction

  function automatic void check_record(logic [255:0] record);
    logic [1:0]   kind;
    key_t         key;
    logic [255:0] wanted;
    report_t      report;
    int           match;

    last_record_edge = edge_count;
    kind = record[241:240];
    key = record[127:0];
    if (kind == KIND_TIMEOUT) timeout_edge[key] = edge_count;

    // records read from the queue macro in test mode carry zero data
    if (test_mode_phase) begin
      test_mode_records++;
      if (record != '0) begin
        test_mode_nonzero++;
        fail($sformatf("record %h taken %0d records after test_mode rose, expected zero", record, test_mode_records));
      end
      return;
    end
    export_records_seen++;

    // interval report
    if (kind == KIND_INTERVAL) begin
      if (report_expected.size() == 0) begin
        fail($sformatf("interval record for key %h with no interval ended", key));
        return;
      end
      report = report_expected.pop_front();
      interval_log.push_back('{key, record[191:160], record[247:242], record[255:248]});
      wanted = '0;
      wanted[127:0] = report.key;
      wanted[207:160] = 48'(report.bytes);
      wanted[241:240] = KIND_INTERVAL;
      wanted[247:242] = report.rank;
      wanted[255:248] = report.number;
      if (record != wanted) begin
        fail($sformatf("interval record rank %0d holds key %h with %0d bytes, expected key %h with %0d bytes",
                     report.rank, key, record[207:160], report.key, report.bytes), "interval");
      end
      return;
    end
    if (kind != KIND_TIMEOUT && kind != KIND_EVICTED) begin
      fail($sformatf("export record of kind 3: %h", record));
      return;
    end

    // removed flows first, oldest first
    match = -1;
    foreach (removed[index]) begin
      if (match < 0 && removed[index].key == key && flow_record(key, removed[index].flow, kind) == record) match = index;
    end
    if (match >= 0) begin
      if (kind == KIND_TIMEOUT && !removed[match].aged) begin
        fail($sformatf("key %h exported as timed out after it had been reported new, though it was not aged then", key));
      end
      removed.delete(match);
    end else if (tracked.exists(key) && flow_record(key, tracked[key], kind) == record) begin
      close_member(key);
      if (kind == KIND_TIMEOUT && !timed_out(tracked[key], current_time)) begin
        fail($sformatf("key %h exported as timed out at age %0d, TIMEOUT %0d", key,
                       16'(current_time - tracked[key].last_seen), shadow_timeout));
      end
      if (kind == KIND_EVICTED && !evictions_expected) begin
        fail($sformatf("key %h evicted in a run that cannot fill the stash", key));
      end
      tracked.delete(key);
    end else begin
      if (tracked.exists(key)) begin
        fail($sformatf("record %h, expected %h", record, flow_record(key, tracked[key], kind)), "record");
        tracked.delete(key);
      end else begin
        fail($sformatf("record %h for a key that is not tracked", record), "record");
      end
      return;
    end
    if (kind == KIND_TIMEOUT) timeout_records++;
    else evicted_records++;
  endfunction

  // drive after the edge, sample just before the next one
  descriptor_t send_queue [$];
  accepted_t   presented;
  bit          presenting = 0;
  bit          taken = 0;
  logic [31:0] timestamp_now = 32'h0000_1000;
  int          export_mode = 0;
  int          export_ready_percent = 50;
  bit          export_hold = 0;
  logic [255:0] export_held;
  int          edges_after_release = 0;
  int          first_transfer_after_release = 0;
  bit          window_on = 0;
  int          window_stall;
  int          window_longest_stall;
  int          window_cycles;
  int          window_valid;
  int          window_transfers;
  bit          ready_watch = 0;
  int          watched_offers = 0;
  int          watched_stalls = 0;
  int          latency_seen = 0;

  task automatic drive_inputs();
    descriptor_t next;

    if (taken) begin
      presenting = 0;
      taken = 0;
    end
    timestamp_now += 1;
    if (!presenting && send_queue.size() > 0) begin
      next = send_queue.pop_front();
      if (next.gap > 0) begin
        next.gap--;
        send_queue.push_front(next);
      end else begin
        presented.key = next.key;
        presented.length = next.length != 0 ? next.length : 16'(64 + random_below(1437));
        presented.timestamp = timestamp_now;
        presenting = 1;
      end
    end
    in_valid = presenting;
    if (presenting) begin
      in_key = presented.key;
      in_length = presented.length;
      in_timestamp = presented.timestamp;
    end

    case (export_mode)
      0: exp_ready = 1'b1;
      1: exp_ready = 1'b0;
      default: exp_ready = random_below(100) < export_ready_percent;
    endcase
  endtask

  task automatic sample_outputs(longint edge_number);
    bit        transfer;
    accepted_t result_of;

    // reset behaviour
    if (!rst_n) begin
      if (in_ready) fail("in_ready high while rst_n is asserted");
      if (res_valid) fail("res_valid high while rst_n is asserted");
      if (exp_valid) fail("exp_valid high while rst_n is asserted");
      edges_after_release = 0;
      first_transfer_after_release = 0;
      export_hold = 0;
      return;
    end
    if (edges_after_release < 1000000) edges_after_release++;

    // descriptor transfer
    transfer = in_valid && in_ready;
    if (transfer) begin
      if (edges_after_release <= 3) begin
        fail($sformatf("descriptor taken %0d edges after rst_n release, before the core left reset", edges_after_release));
      end
      if (first_transfer_after_release == 0) first_transfer_after_release = edges_after_release;
      presented.transfer_edge = edge_number;
      take_interval(presented);
      expected.push_back(presented);
      descriptors_seen++;
      current_time = stored_time(presented.timestamp, shadow_time_shift);
      taken = 1;
    end
    // a posted-write stall can still happen, but a fabric reset must not add any
    if (ready_watch && !hresetn && in_valid) begin
      watched_offers++;
      if (!in_ready) watched_stalls++;
    end
    if (window_on) begin
      window_cycles++;
      if (in_valid) window_valid++;
      if (transfer) window_transfers++;
      window_stall = in_valid && !in_ready ? window_stall + 1 : 0;
      if (window_stall > window_longest_stall) window_longest_stall = window_stall;
    end

    // results, exactly RESULT_LATENCY edges after the transfer edge
    while (expected.size() > 0 && expected[0].transfer_edge + RESULT_LATENCY + 1 < edge_number) begin
      fail($sformatf("no result for key %h taken at edge %0d", expected[0].key, expected[0].transfer_edge), "latency");
      void'(expected.pop_front());
    end
    if (res_valid) begin
      if (expected.size() == 0 || expected[0].transfer_edge + RESULT_LATENCY + 1 != edge_number) begin
        fail("result with no descriptor due", "latency");
      end else begin
        result_of = expected.pop_front();
        latency_seen = int'(edge_number - result_of.transfer_edge - 1);
        check_result(result_of, res_location, res_new, res_heavy);
      end
    end

    // export records hold until taken
    if (export_hold && (!exp_valid || exp_data != export_held)) begin
      fail("export record changed or withdrawn before it was taken");
    end
    export_hold = 0;
    if (exp_valid) begin
      if (exp_ready) begin
        check_record(exp_data);
      end else begin
        export_hold = 1;
        export_held = exp_data;
      end
    end
  endtask

  initial begin : clock_core
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin : clock_fabric
    #(HCLK_OFFSET_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  initial begin : core_cycle
    forever begin
      @(posedge clk);
      edge_count++;
      #(DRIVE_DELAY_NS);
      drive_inputs();
      #(period_ns - DRIVE_DELAY_NS - SAMPLE_LEAD_NS);
      sample_outputs(edge_count + 1);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // descriptor helpers
  task automatic send(key_t key, logic [15:0] length = 0, int gap = 0);
    send_queue.push_back('{key, length, gap});
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || presenting) @(posedge clk);
  endtask

  task automatic wait_results();
    wait_sent();
    cycles(2);
    while (expected.size() > 0) @(posedge clk);
    cycles(2);
  endtask

  task automatic measure(int count, output real throughput);
    @(posedge clk);
    window_cycles = 0;
    window_valid = 0;
    window_transfers = 0;
    window_stall = 0;
    window_longest_stall = 0;
    window_on = 1;
    cycles(count);
    window_on = 0;
    if (window_valid != window_cycles) begin
      fail($sformatf("in_valid low in %0d of %0d measured cycles", window_cycles - window_valid, window_cycles));
    end
    throughput = real'(window_transfers) / real'(window_cycles);
  endtask

  function automatic key_t pick(ref key_t pool [$]);
    if (pool.size() > 40 && random_below(100) < 30) return pool[random_below(40)];
    return pool[random_below(pool.size())];
  endfunction

  function automatic void tracked_keys(ref key_t pool [$]);
    pool.delete();
    foreach (tracked[key]) pool.push_back(key);
  endfunction

  // AHB-Lite master, which leaves every call 100 ps after an hclk edge
  logic        sampled_hreadyout;
  logic        sampled_hresp;
  logic [31:0] sampled_hrdata;
  bit          ahb_address_taken = 0;
  int          ahb_address_waits = 0;
  int          ahb_transfers = 0;

  task automatic ahb_align();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic ahb_step();
    #(HCLK_PERIOD_NS - DRIVE_DELAY_NS - SAMPLE_LEAD_NS);
    sampled_hreadyout = hreadyout;
    sampled_hresp = hresp;
    sampled_hrdata = hrdata;
    #(SAMPLE_LEAD_NS + DRIVE_DELAY_NS);
  endtask

  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    hsel = 1'b1;
    haddr = address;
    hwrite = write;
    hsize = size;
    htrans = trans;
  endtask

  task automatic ahb_bus_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
  endtask

  task automatic ahb_data_phase(bit write, logic [31:0] write_data, output logic [31:0] read_data,
                                output ahb_status_t status);
    bit error_seen;
    int waits;

    ahb_bus_idle();
    hwdata = write ? write_data : 32'h0;
    error_seen = 0;
    waits = 0;
    read_data = '0;
    forever begin
      ahb_step();
      if (!hresetn) begin
        status = AHB_ABORTED;
        return;
      end
      if (sampled_hreadyout) begin
        if (sampled_hresp && !error_seen) fail("ERROR response lasted one cycle");
        if (!sampled_hresp && error_seen) fail("ERROR response not held in its second cycle");
        status = sampled_hresp ? AHB_ERROR : AHB_OKAY;
        read_data = sampled_hrdata;
        ahb_transfers++;
        return;
      end
      if (error_seen) fail("ERROR response longer than two cycles");
      error_seen = sampled_hresp;
      waits++;
      if (waits > 4000) begin
        fail("AHB transfer never completed");
        status = AHB_ERROR;
        return;
      end
    end
  endtask

  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] write_data,
                              output logic [31:0] read_data, output ahb_status_t status,
                              input logic [2:0] size = 3'd2, input bit aligned = 0);
    int waits;

    if (!aligned) ahb_align();
    ahb_address(write, address, size);
    waits = 0;
    forever begin
      ahb_step();
      if (!hresetn) begin
        ahb_bus_idle();
        status = AHB_ABORTED;
        return;
      end
      if (sampled_hreadyout) break;
      waits++;
      if (waits > 4000) begin
        fail("AHB address phase never accepted");
        status = AHB_ERROR;
        return;
      end
    end
    ahb_address_taken = 1;
    ahb_address_waits = waits;
    ahb_data_phase(write, write_data, read_data, status);
    ahb_address_taken = 0;
  endtask

  // one process runs every queued transfer, which keeps the transfer code in one place
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  logic [31:0]  ahb_reply_data;
  ahb_status_t  ahb_reply_status;
  int           ahb_issued = 0;
  int           ahb_completed = 0;

  initial begin : ahb_server
    ahb_request_t request;
    forever begin
      wait (ahb_requests.size() > 0);
      request = ahb_requests[0];
      ahb_transfer(request.write, request.address, request.data, ahb_reply_data, ahb_reply_status, request.size);
      void'(ahb_requests.pop_front());
      ahb_completed++;
    end
  end

  task automatic ahb_call(bit write, logic [11:0] address, logic [31:0] write_data,
                          output logic [31:0] read_data, output ahb_status_t status,
                          input logic [2:0] size = 3'd2);
    int ticket;
    ticket = ahb_issued;
    ahb_issued++;
    ahb_requests.push_back('{write, address, write_data, size});
    wait (ahb_completed > ticket);
    read_data = ahb_reply_data;
    status = ahb_reply_status;
  endtask

  function automatic logic [31:0] register_mask(logic [11:0] address);
    case (address)
      REG_CONTROL: return 32'h3;
      REG_HASH_SEED0, REG_HASH_SEED0 + 4, REG_HASH_SEED0 + 8, REG_HASH_SEED0 + 12: return 32'h1FF;
      REG_TIMEOUT, REG_SCAN_RATE: return 32'hFFFF;
      REG_TIME_SHIFT, REG_INTERNAL_SHARE: return 32'h1F;
      REG_KICK_LIMIT: return 32'hF;
      REG_INTERVAL: return 32'hFFFF_FFFF;
      REG_ACCESS_LOCATION: return 32'h7FF;
      REG_ACCESS_VALID: return 32'h1;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void shadow_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CONTROL: shadow_control = data & 32'h3;
      REG_HASH_SEED0: shadow_seed[0] = data[8:0];
      REG_HASH_SEED0 + 4: shadow_seed[1] = data[8:0];
      REG_HASH_SEED0 + 8: shadow_seed[2] = data[8:0];
      REG_HASH_SEED0 + 12: shadow_seed[3] = data[8:0];
      REG_TIMEOUT: shadow_timeout = data[15:0];
      REG_TIME_SHIFT: shadow_time_shift = data[4:0];
      REG_INTERVAL: shadow_interval = data;
      REG_KICK_LIMIT: shadow_kick_limit = data[3:0];
      REG_INTERNAL_SHARE: shadow_internal_share = data[4:0];
      REG_SCAN_RATE: shadow_scan_rate = data[15:0];
      default: ;
    endcase
  endfunction

  task automatic csr_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    ahb_status_t status;
    if (address == REG_TIMEOUT) begin
      timeout_previous = shadow_timeout;
      timeout_requested = data[15:0];
      timeout_changing = 1'b1;
    end
    ahb_call(1, address, data, unused, status);
    if (status != AHB_OKAY) fail($sformatf("write of %h to %h got %s", data, address, status.name()));
    else shadow_write(address, data);
    if (address == REG_TIMEOUT) begin
      timeout_changing = 1'b0;
      timeout_settled_edge = edge_count + 64;
    end
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    ahb_status_t status;
    ahb_call(0, address, 32'h0, data, status);
    if (status != AHB_OKAY) fail($sformatf("read of %h got %s", address, status.name()));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    csr_read(address, data);
    if (data != value) fail($sformatf("%s reads %h, expected %h", name, data, value));
  endtask

  // resets
  task automatic reset_all();
    fork
      begin
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b0;
      end
      begin
        @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b0;
      end
    join
    scoreboard_reset();
    cycles(20);
    ahb_align();
    hresetn = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    cycles(10);
  endtask

  task automatic read_depth();
    logic [31:0] data;
    csr_read(REG_CAPABILITY, data);
    depth = int'(data[5:0]);
    if (depth < 16 || depth > 48) fail($sformatf("CAPABILITY gives a top-count depth of %0d", depth));
    if (depth == 0) depth = 32;
  endtask

  // age every flow out, then reconcile records and counters
  task automatic sweep_and_check();
    key_t        sentinel;
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] evictions;
    int          outstanding;

    wait_results();
    export_mode = 0;
    $display("sweep from cycle %0d", edge_count);

    // the core applies TIMEOUT before the write completes
    shadow_timeout = 16'h0;
    csr_write(REG_TIMEOUT, 32'h0);
    csr_write(REG_CONTROL, shadow_control | 32'h1);
    cycles(20);

    // one descriptor two stored time units ahead makes every other flow older than TIMEOUT
    timestamp_now += 32'(2) << shadow_time_shift;
    sentinel = new_key();
    send(sentinel, 16'd64);
    wait_results();

    last_record_edge = edge_count;
    forever begin
      outstanding = removed.size() + tracked.size() - (tracked.exists(sentinel) ? 1 : 0);
      if (outstanding == 0 && report_expected.size() == 0) break;
      if (edge_count - last_record_edge > 6000) break;
      cycles(16);
    end
    cycles(100);

    csr_read(REG_EXPORT_DROPS, drops);
    outstanding = removed.size() + tracked.size() - (tracked.exists(sentinel) ? 1 : 0);
    if (outstanding != int'(drops)) begin
      fail($sformatf("%0d flows never exported, EXPORT_DROPS is %0d", outstanding, drops));
      foreach (tracked[key]) begin
        if (key != sentinel && errors < 30) fail($sformatf("still tracked: %h packets %0d", key, tracked[key].packets));
      end
    end
    if (report_expected.size() != 0) fail($sformatf("%0d interval records never exported", report_expected.size()));

    // counters
    csr_expect(REG_DESCRIPTORS, descriptors_seen, "DESCRIPTORS");
    csr_expect(REG_NEW_FLOWS, new_seen, "NEW_FLOWS");
    csr_expect(REG_NOT_TRACKED, not_tracked_seen, "NOT_TRACKED");
    csr_expect(REG_TIMEOUTS, timeout_records, "TIMEOUTS");
    csr_expect(REG_EXPORT_RECORDS, export_records_seen, "EXPORT_RECORDS");
    csr_expect(REG_INTERVALS, intervals_ended, "INTERVALS");
    csr_read(REG_EVICTIONS, evictions);
    if (evictions != evicted_records + drops) begin
      fail($sformatf("EVICTIONS %0d, but %0d evicted records and %0d drops", evictions, evicted_records, drops));
    end
    csr_read(REG_STASH_INSERTS, value);
    if (value < stash_new_seen) fail($sformatf("STASH_INSERTS %0d below %0d new flows placed in the stash", value, stash_new_seen));
    csr_read(REG_KICKS, value);
    if (value < evictions * shadow_kick_limit) fail($sformatf("KICKS %0d too low for %0d evictions", value, evictions));
    csr_read(REG_STATUS, value);
    if (value[0] || value[22:16] != 0 || value[6:4] > 1) fail($sformatf("STATUS %h after the sweep", value));
    $display("sweep: %0d descriptors, %0d new, %0d not tracked, %0d timed out, %0d evicted, %0d dropped, %0d intervals",
             descriptors_seen, new_seen, not_tracked_seen, timeout_records, evicted_records, drops, intervals_ended);
  endtask

  task automatic write_seeds();
    for (int way = 0; way < 4; way++) begin
      csr_write(REG_HASH_SEED0 + 12'(4 * way), 32'(random_below(512)));
    end
  endtask

  // sustained workload
  task automatic test_workload();
    key_t pool [$];
    key_t hits [$];
    key_t key;
    real  hits_rate;
    real  new_rate;
    int   window;

    write_seeds();
    csr_write(REG_INTERVAL, 32'd5000);
    evictions_expected = 1;

    // fill to more than three quarters
    while (tracked.size() < 1650) begin
      repeat (400) begin
        if (pool.size() < 20 || random_below(100) < 45) begin
          key = new_key();
          pool.push_back(key);
          send(key, 0);
        end else begin
          send(pick(pool), 0);
        end
      end
      wait_results();
      if (edge_count > 40000) break;
    end
    cycles(300);
    $display("workload: %0d flows tracked after the fill", tracked.size());

    // hits only
    tracked_keys(hits);
    repeat (3000) send(pick(hits), 0);
    cycles(200);
    measure(2400, hits_rate);
    wait_results();

    // 2% new flows
    if (tracked.size() < 1536) fail($sformatf("only %0d flows tracked before the 2%% window", tracked.size()));
    tracked_keys(hits);
    for (int count = 0; count < 6000; count++) begin
      if (count % 50 == 25) send(new_key(), 0);
      else send(pick(hits), 0);
    end
    cycles(300);
    measure(5000, new_rate);
    wait_results();

    $display("FIGURE desc_per_cycle_hits %0.4f", hits_rate);
    $display("FIGURE desc_per_cycle_new2 %0.4f", new_rate);
    $display("FIGURE result_latency_cycles %0d", latency_seen);
    if (hits_rate < 1.0) fail($sformatf("desc_per_cycle_hits %0.4f below 1.0", hits_rate));
    if (new_rate < 0.9) fail($sformatf("desc_per_cycle_new2 %0.4f below 0.9", new_rate));

  endtask

  // one flow at full rate
  task automatic test_single_flow();
    key_t flow;
    key_t other;
    real  rate;

    flow = new_key();
    other = new_key();
    expect_first_location[flow] = {AREA_TABLE, 2'd0, way_index(flow, 0)};
    repeat (3000) send(flow, 0);
    cycles(200);
    measure(2500, rate);
    wait_results();
    $display("single_flow: %0.4f descriptors per cycle", rate);
    if (rate < 1.0) fail($sformatf("one flow at full rate gives %0.4f descriptors per cycle", rate));

    // every forwarding distance
    for (int gap = 0; gap < 10; gap++) begin
      repeat (20) send(flow, 0, gap);
    end
    for (int gap = 0; gap < 10; gap++) begin
      repeat (20) begin
        send(flow, 0, gap);
        send(other, 0, gap);
      end
    end
    wait_results();
  endtask

  // two and three flows in one state bank
  task automatic test_bank_pair();
    key_t flows [$];
    key_t pressure [$];
    key_t key;
    logic [8:0] index;
    real  rate;

    flows.push_back(new_key());
    while (flows.size() < 3) begin
      key = new_key();
      index = way_index(key, 0);
      if (index[8] == way_index(flows[0], 0) >> 8) begin
        foreach (flows[other]) if (way_index(flows[other], 0) == index) index = 9'h1FF;
        if (index != 9'h1FF) flows.push_back(key);
      end
    end
    foreach (flows[number]) expect_first_location[flows[number]] = {AREA_TABLE, 2'd0, way_index(flows[number], 0)};

    // the insert way rotates, so three new flows go between them to bring it back to way 0
    foreach (flows[number]) begin
      send(flows[number], 0);
      if (number < flows.size() - 1) repeat (3) send(new_key(), 0);
    end

    repeat (1500) begin
      send(flows[0], 0);
      send(flows[1], 0);
    end
    cycles(200);
    measure(2500, rate);
    wait_results();
    $display("bank_pair: %0.4f descriptors per cycle", rate);
    if (rate < 1.0) fail($sformatf("two flows in one bank give %0.4f descriptors per cycle", rate));

    repeat (300) begin
      send(flows[0], 0);
      send(flows[0], 0);
      send(flows[1], 0);
      send(flows[1], 0);
    end
    repeat (300) begin
      send(flows[0], 0);
      send(flows[1], 0);
      send(flows[1], 0);
      send(flows[0], 0);
    end
    repeat (1000) send(flows[random_below(3)], 0);
    cycles(100);
    measure(800, rate);
    wait_results();
    if (rate < 1.0) fail($sformatf("three flows in one bank give %0.4f descriptors per cycle", rate));

    // flows in one macro: every candidate lies in bank 0, and three new flows between them bring
    // the insert way back to the same way, so reads and posted writes meet in that macro and the
    // state write buffer fills to its last entries; stalls are allowed here, counts are checked
    pressure.delete();
    while (pressure.size() < 48) begin
      key = new_key();
      if (way_index(key, 0) < 256 && way_index(key, 1) < 256 && way_index(key, 2) < 256 && way_index(key, 3) < 256) begin
        pressure.push_back(key);
      end
    end
    foreach (pressure[number]) begin
      send(pressure[number], 0);
      repeat (3) send(new_key(), 0);
    end
    repeat (3000) send(pressure[random_below(48)], 0);
    cycles(200);
    measure(2000, rate);
    wait_results();
    $display("bank_pair: 48 flows in one state macro, %0.4f descriptors per cycle", rate);
    sweep_and_check();

    phase_buffer_pressure();
    phase_crowded_hits();
  endtask

  // keys that share all four candidate entries with base
  function automatic void make_group(key_t base, int count, ref key_t group [$]);
    group.delete();
    for (int member = 0; member < count; member++) begin
      group.push_back(base ^ kernel[(member * 7 + random_below(5)) % kernel.size()]);
    end
  endfunction

  function automatic bit group_distinct(ref key_t group [$]);
    foreach (group[first]) begin
      for (int second = first + 1; second < group.size(); second++) begin
        if (group[first] == group[second]) return 0;
      end
    end
    return 1;
  endfunction

  // new flows against older operations
  task automatic test_new_flow();
    key_t group [$];
    key_t pool [$];
    key_t used [$];
    key_t key;
    key_t second;
    key_t parked_group [$];
    key_t residents [$];
    bit   clash;

    evictions_expected = 1;

    // intervals export the list, including members whose count fell after eviction
    csr_write(REG_INTERVAL, 32'd1600);

    // four residents, then a fifth key with every resident right behind it; in the first round a
    // new flow goes ahead, so the insert way starts at 1 while the victim way is still 0
    for (int round = 0; round < 4; round++) begin
      if (round == 0) begin
        send(new_key(), 0, 30);
      end
      do begin
        make_group(new_key(), 8, group);
        clash = !group_distinct(group);
        foreach (used[index]) begin
          for (int way = 0; way < 4; way++) begin
            if (way_index(used[index], way) == way_index(group[0], way)) clash = 1;
          end
        end
      end while (clash);
      used.push_back(group[0]);
      for (int way = 0; way < 4; way++) begin
        expect_first_location[group[way]] = {AREA_TABLE, 2'((way + (round == 0)) % 4), way_index(group[way], (way + (round == 0)) % 4)};
        send(group[way], 0, 30);
      end
      wait_results();
      if (round == 0) begin
        expect_first_location[group[4]] = {AREA_TABLE, 2'd0, way_index(group[4], 0)};
      end
      send(group[4], 0, 10);
      for (int offset = 0; offset < 4; offset++) send(group[(round + offset) % 4], 0);
      cycles(80);
      for (int extra = 5; extra < 8; extra++) begin
        send(group[extra], 0);
        send(group[random_below(extra)], 0);
        send(group[random_below(extra)], 0);
      end
      repeat (40) send(group[random_below(8)], 0, random_below(3));
      wait_results();
      cycles(100);
      if (round == 0) begin
        repeat (3) send(new_key(), 0, 30);
        wait_results();
      end
    end

    // back-to-back packets of new flows
    repeat (40) pool.push_back(new_key());
    foreach (pool[index]) send(pool[index], 0, 1);
    for (int round = 0; round < 300; round++) begin
      key = new_key();
      second = new_key();
      case (round % 6)
        0: repeat (2) send(key, 0);
        1: repeat (4) send(key, 0);
        2: begin
          send(key, 0);
          send(pick(pool), 0);
          send(key, 0);
        end
        3: begin
          send(key, 0);
          send(pick(pool), 0);
          send(pick(pool), 0);
          send(key, 0);
        end
        4: begin
          send(key, 0);
          send(second, 0);
          send(key, 0);
          send(second, 0);
        end
        default: begin
          send(key, 0);
          send(key, 0, 1 + random_below(9));
        end
      endcase
      send(pick(pool), 0, random_below(2));
    end

    // second packet of a new flow at every distance up to the end of the pipeline
    for (int gap = 1; gap <= 8; gap++) begin
      key = new_key();
      send(key, 0);
      send(key, 0, gap);
    end
    wait_results();

    phase_stash_transit(parked_group, residents);
    phase_parked_throughput(parked_group, residents);
    phase_retry_slot(parked_group, residents);
    phase_retry_overlay();
  endtask

  // full table, kick chains, stash overflow and evictions
  task automatic test_full_table();
    key_t pool [$];
    key_t hits [$];
    key_t group [$];
    key_t key;
    real  rate;
    logic [31:0] value;

    evictions_expected = 1;
    write_seeds();

    for (int count = 0; count < 2600; count++) begin
      if (pool.size() < 20 || random_below(100) < 85) begin
        key = new_key();
        pool.push_back(key);
        send(key, 0);
      end else begin
        send(pick(pool), 0);
      end
    end
    wait_results();

    // idle slots let kick chains and retries finish
    repeat (400) send(new_key(), 0, 4);
    wait_results();
    cycles(600);
    $display("full_table: %0d flows tracked, %0d not tracked", tracked.size(), not_tracked_seen);
    if (tracked.size() < 1843) fail($sformatf("only %0d flows tracked after the fill", tracked.size()));

    // 2% new flows with the table full
    tracked_keys(hits);
    for (int count = 0; count < 6000; count++) begin
      if (count % 50 == 25) send(new_key(), 0);
      else send(pick(hits), 0);
    end
    cycles(300);
    measure(5000, rate);
    wait_results();
    $display("full_table: %0.4f descriptors per cycle at 2%% new flows", rate);
    if (rate < 0.9) fail($sformatf("2%% new flows with the table full give %0.4f descriptors per cycle", rate));

    // one candidate set overloaded
    make_group(new_key(), 12, group);
    foreach (group[index]) send(group[index], 0, 2);
    repeat (60) send(group[random_below(12)], 0);
    wait_results();
    cycles(200);

    csr_read(REG_STATUS, value);
    $display("full_table: STATUS %h", value);
    if (not_tracked_seen == 0) fail("no new flow was refused with the stash full");
    csr_read(REG_EVICTIONS, value);
    if (value == 0) fail("no transit entry was evicted");
  endtask

  // aging, stash, SCAN against inserts and export back-pressure
  task automatic test_aging();
    key_t group [$];
    key_t live [$];
    key_t pool [$];
    key_t parked;
    key_t key;
    bit   found;
    real  rate;
    real  control_rate;
    int   stalled_longest;
    logic [31:0] value;
    key_t residents [$];

    evictions_expected = 1;
    csr_write(REG_CONTROL, 32'h1);
    csr_write(REG_TIME_SHIFT, 32'd4);
    csr_write(REG_TIMEOUT, 32'd40);

    // a flow parked in the stash stops sending while the link runs at full load
    make_group(new_key(), 5, group);
    foreach (group[index]) send(group[index], 0, 20);
    wait_results();
    cycles(100);
    foreach (group[index]) send(group[index], 0, 4);
    wait_results();
    found = 0;
    foreach (group[index]) begin
      if (last_location[group[index]][12:11] == AREA_STASH) begin
        parked = group[index];
        found = 1;
      end
    end
    if (!found) begin
      fail("no key of a five-key candidate set was placed in the stash");
    end else begin
      csr_write(REG_SCAN_RATE, 32'd1);
      repeat (40) live.push_back(new_key());
      foreach (group[index]) if (group[index] != parked) live.push_back(group[index]);
      repeat (3500) send(live[random_below(live.size())], 0);
      wait_results();
      if (tracked.exists(parked)) fail($sformatf("idle key %h in the stash was not aged at full load", parked));
      csr_write(REG_SCAN_RATE, 32'd0);
    end

    // aging with inserts, SCAN against victims and hits
    repeat (300) pool.push_back(new_key());
    for (int round = 0; round < 36; round++) begin
      if (round % 6 == 0) begin
        make_group(new_key(), 6, residents);
        for (int way = 0; way < 4; way++) send(residents[way], 0, 1);
      end
      if (round % 6 == 5) begin
        send(residents[4], 0, random_below(3));
        for (int way = 0; way < 4; way++) send(residents[way], 0, random_below(2));
        send(residents[5], 0);
      end
      for (int count = 0; count < 150; count++) begin
        key = pool[(round * 8 + random_below(80)) % pool.size()];
        send(key, 0, random_below(3) == 0 ? 1 : 0);
      end
    end
    wait_results();

    // export back-pressure
    export_mode = 1;
    live.delete();
    repeat (30) live.push_back(new_key());
    foreach (live[index]) send(live[index], 0);
    repeat (1500) send(live[random_below(live.size())], 0, random_below(2));
    wait_results();
    csr_read(REG_STATUS, value);
    if (value[22:16] == 0) fail($sformatf("STATUS %h shows no export records queued under back-pressure", value));

    // the same hits with the queue stopped and then draining
    repeat (3000) send(live[random_below(live.size())], 0);
    cycles(200);
    measure(1000, rate);
    stalled_longest = window_longest_stall;
    export_mode = 0;
    measure(1000, control_rate);
    $display("aging: %0.4f descriptors per cycle with exp_ready low (longest stall %0d), %0.4f with it high (%0d)",
             rate, stalled_longest, control_rate, window_longest_stall);
    if (rate < control_rate - 0.01) fail($sformatf("export back-pressure slowed descriptors to %0.4f per cycle", rate));
    export_mode = 1;
    wait_results();
    make_group(new_key(), 12, group);
    foreach (group[index]) send(group[index], 0, 3);
    repeat (50) send(group[random_below(12)], 0, 1);
    wait_results();
    cycles(200);
    export_mode = 2;
    export_ready_percent = 30;
    repeat (2000) send(live[random_below(live.size())], 0, random_below(2));
    wait_results();
    export_mode = 0;

    phase_scan_race();
    phase_closed_entries();
    phase_aged_runs();
    phase_scan_order();
  endtask

  // top-count churn, ties, re-entry and interval rollover
  task automatic test_topcount();
    key_t contenders [$];
    key_t candidate;
    member_t last;
    logic [31:0] needed;
    bit   found;

    csr_write(REG_INTERVAL, 32'd2500);
    repeat (depth + 8) contenders.push_back(new_key());
    foreach (contenders[index]) send(contenders[index], 16'(64 + random_below(64)));

    repeat (5000) send(contenders[random_below(contenders.size())], 16'(64 + random_below(64)));
    repeat (3000) send(contenders[random_below(contenders.size())], 16'd64);
    wait_results();

    // displaced flow back within eight cycles
    for (int round = 0; round < 24; round++) begin
      wait_results();
      if (top_list.size() < depth) begin
        repeat (100) send(contenders[random_below(contenders.size())], 16'd64);
        continue;
      end
      last = top_list[top_list.size() - 1];
      found = 0;
      foreach (contenders[index]) begin
        if (!found && tracked.exists(contenders[index])) begin
          candidate = contenders[index];
          found = 1;
          foreach (top_list[rank]) if (top_list[rank].key == candidate) found = 0;
        end
      end
      if (!found) continue;
      needed = last.bytes - tracked[candidate].interval_bytes + 32'(round % 2);
      if (needed > 32'd60000) needed = 32'd60000;
      if (needed == 0) needed = 32'd1;
      send(candidate, needed[15:0]);
      send(last.key, 16'(100 + round), round % 8);
    end
    repeat (2000) send(contenders[random_below(contenders.size())], 16'(64 + 64 * random_below(2)));
    wait_results();
    if (intervals_ended < 3) fail($sformatf("only %0d intervals ended", intervals_ended));

    phase_interval_bytes();
    phase_report_backpressure();
    phase_eviction_during_report();
    phase_member_restart();
  endtask

  // registers, errors and indirect access under traffic
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    string       name;
  } register_t;

  task automatic test_ahb();
    register_t   defaults [$];
    logic [11:0] writable [$];
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    logic [31:0] data;
    logic [31:0] previous;
    ahb_status_t status;
    key_t        pool [$];
    key_t        written;
    key_t        dropped;
    logic [12:0] location;
    logic [10:0] entry;
    int          history_start;
    bit          matched;
    flow_t       state;
    logic [31:0] state_words [4];
    logic [127:0] written_word;

    // reset values
    defaults = '{
      '{REG_ID, ID_VALUE, "ID"}, '{REG_CONTROL, 32'h3, "CONTROL"}, '{REG_STATUS, 32'h0, "STATUS"},
      '{REG_HASH_SEED0, 32'h0, "HASH_SEED0"}, '{REG_HASH_SEED0 + 4, 32'h0, "HASH_SEED1"},
      '{REG_HASH_SEED0 + 8, 32'h0, "HASH_SEED2"}, '{REG_HASH_SEED0 + 12, 32'h0, "HASH_SEED3"},
      '{REG_TIMEOUT, 32'h100, "TIMEOUT"}, '{REG_TIME_SHIFT, 32'hA, "TIME_SHIFT"},
      '{REG_INTERVAL, 32'h0010_0000, "INTERVAL"}, '{REG_KICK_LIMIT, 32'h4, "KICK_LIMIT"},
      '{REG_INTERNAL_SHARE, 32'hC, "INTERNAL_SHARE"}, '{REG_SCAN_RATE, 32'h0, "SCAN_RATE"},
      '{REG_DESCRIPTORS, 32'h0, "DESCRIPTORS"}, '{REG_NEW_FLOWS, 32'h0, "NEW_FLOWS"},
      '{REG_NOT_TRACKED, 32'h0, "NOT_TRACKED"}, '{REG_STASH_INSERTS, 32'h0, "STASH_INSERTS"},
      '{REG_EVICTIONS, 32'h0, "EVICTIONS"}, '{REG_TIMEOUTS, 32'h0, "TIMEOUTS"},
      '{REG_EXPORT_DROPS, 32'h0, "EXPORT_DROPS"}, '{REG_KICKS, 32'h0, "KICKS"},
      '{REG_EXPORT_RECORDS, 32'h0, "EXPORT_RECORDS"}, '{REG_INTERVALS, 32'h0, "INTERVALS"},
      '{REG_ACCESS_LOCATION, 32'h0, "ACCESS_LOCATION"},
      '{REG_ACCESS_KEY0, 32'h0, "ACCESS_KEY0"}, '{REG_ACCESS_KEY0 + 4, 32'h0, "ACCESS_KEY1"},
      '{REG_ACCESS_KEY0 + 8, 32'h0, "ACCESS_KEY2"}, '{REG_ACCESS_KEY0 + 12, 32'h0, "ACCESS_KEY3"},
      '{REG_ACCESS_STATE0, 32'h0, "ACCESS_STATE0"}, '{REG_ACCESS_STATE0 + 4, 32'h0, "ACCESS_STATE1"},
      '{REG_ACCESS_STATE0 + 8, 32'h0, "ACCESS_STATE2"}, '{REG_ACCESS_STATE0 + 12, 32'h0, "ACCESS_STATE3"},
      '{REG_ACCESS_VALID, 32'h0, "ACCESS_VALID"}
    };
    foreach (defaults[index]) csr_expect(defaults[index].address, defaults[index].value, defaults[index].name);
    csr_read(REG_CAPABILITY, data);
    if (data[31:6] != 0 || data[5:0] < 16 || data[5:0] > 48) fail($sformatf("CAPABILITY reads %h", data));

    // read and write
    writable = '{REG_CONTROL, REG_HASH_SEED0, REG_HASH_SEED0 + 4, REG_HASH_SEED0 + 8, REG_HASH_SEED0 + 12,
                 REG_TIMEOUT, REG_INTERVAL, REG_KICK_LIMIT, REG_INTERNAL_SHARE, REG_SCAN_RATE,
                 REG_ACCESS_LOCATION, REG_ACCESS_KEY0, REG_ACCESS_KEY0 + 4, REG_ACCESS_KEY0 + 8,
                 REG_ACCESS_KEY0 + 12, REG_ACCESS_STATE0, REG_ACCESS_STATE0 + 4, REG_ACCESS_STATE0 + 8,
                 REG_ACCESS_VALID};
    foreach (writable[index]) begin
      csr_write(writable[index], 32'hFFFF_FFFF);
      csr_expect(writable[index], register_mask(writable[index]), $sformatf("register %h after all ones", writable[index]));
      csr_write(writable[index], 32'h5A5A_A5A5);
      csr_expect(writable[index], 32'h5A5A_A5A5 & register_mask(writable[index]), $sformatf("register %h after a pattern", writable[index]));
    end
    csr_write(REG_TIME_SHIFT, 32'hFFFF_FFF0);
    csr_expect(REG_TIME_SHIFT, 32'h10, "TIME_SHIFT after 16");
    csr_write(REG_ACCESS_STATE0 + 12, 32'h0001_FFFF);
    csr_expect(REG_ACCESS_STATE0 + 12, 32'h0001_FFFF, "ACCESS_STATE3");

    // writes to read-only registers are ignored
    read_only = '{REG_ID, REG_STATUS, REG_CAPABILITY, REG_DESCRIPTORS, REG_NEW_FLOWS, REG_NOT_TRACKED,
                  REG_STASH_INSERTS, REG_EVICTIONS, REG_TIMEOUTS, REG_EXPORT_DROPS, REG_KICKS,
                  REG_EXPORT_RECORDS, REG_INTERVALS};
    foreach (read_only[index]) begin
      csr_read(read_only[index], previous);
      csr_write(read_only[index], ~previous);
      csr_expect(read_only[index], previous, $sformatf("read-only register %h after a write", read_only[index]));
    end

    // error responses
    unmapped = '{12'h038, 12'h03C, 12'h068, 12'h07C, 12'h088, 12'h08C, 12'h0B4, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb_call(0, unmapped[index], 32'h0, data, status);
      if (status != AHB_ERROR) fail($sformatf("read of unmapped %h got %s", unmapped[index], status.name()));
      ahb_call(1, unmapped[index], 32'h1, data, status);
      if (status != AHB_ERROR) fail($sformatf("write to unmapped %h got %s", unmapped[index], status.name()));
    end
    csr_write(REG_CONTROL, 32'h3);
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_call(1, REG_CONTROL, 32'h0, data, status, 3'(size));
      if (status != AHB_ERROR) fail($sformatf("write of size %0d got %s", size, status.name()));
      ahb_call(0, REG_CONTROL, 32'h0, data, status, 3'(size));
      if (status != AHB_ERROR) fail($sformatf("read of size %0d got %s", size, status.name()));
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_call(1, REG_CONTROL + 12'(offset), 32'h0, data, status);
      if (status != AHB_ERROR) fail($sformatf("misaligned write at %h got %s", REG_CONTROL + 12'(offset), status.name()));
    end
    csr_expect(REG_CONTROL, 32'h3, "CONTROL after refused writes");

    // IDLE and BUSY take no wait state
    for (int trans = 0; trans < 2; trans++) begin
      ahb_align();
      ahb_address(1, REG_CONTROL, 3'd2, 2'(trans));
      ahb_step();
      ahb_bus_idle();
      hwdata = 32'h0;
      ahb_step();
      if (!sampled_hreadyout || sampled_hresp) fail($sformatf("htrans %0d did not get a zero-wait OKAY", trans));
    end
    csr_expect(REG_CONTROL, 32'h3, "CONTROL after IDLE and BUSY");

    // restore defaults
    csr_write(REG_TIME_SHIFT, 32'hA);
    foreach (writable[index]) begin
      foreach (defaults[number]) if (defaults[number].address == writable[index]) csr_write(writable[index], defaults[number].value);
    end

    // traffic for the indirect accesses
    repeat (48) pool.push_back(new_key());
    foreach (pool[index]) send(pool[index], 0, 2);
    wait_results();
    foreach (pool[index]) begin
      if (last_location[pool[index]][12:11] != AREA_TABLE) fail($sformatf("key %h not in the table at low load", pool[index]));
    end

    // indirect read of a flow that keeps receiving packets
    watch_key = pool[0];
    watch_on = 1;
    watch_history.push_back(tracked[watch_key]);
    watch_heavy.push_back(0);
    repeat (4000) send(pool[random_below(8)], 0);
    cycles(200);
    for (int round = 0; round < 6; round++) begin
      location = last_location[watch_key];
      history_start = watch_history.size() - 1;
      csr_write(REG_ACCESS_LOCATION, {21'h0, location[10:0]});
      csr_write(REG_ACCESS_CONTROL, 32'h1);
      csr_expect(REG_ACCESS_VALID, 32'h1, "ACCESS_VALID of a tracked flow");
      for (int word = 0; word < 4; word++) begin
        csr_read(REG_ACCESS_KEY0 + 12'(4 * word), data);
        if (data != watch_key[32 * word +: 32]) fail($sformatf("ACCESS_KEY%0d reads %h", word, data));
        csr_read(REG_ACCESS_STATE0 + 12'(4 * word), state_words[word]);
      end
      matched = 0;
      for (int index = history_start; index < watch_history.size(); index++) begin
        state = watch_history[index];
        if ({state_words[3], state_words[2], state_words[1], state_words[0]} == state_word(state, watch_heavy[index])) matched = 1;
      end
      if (!matched) begin
        fail($sformatf("indirect read gives state %h%h%h%h, which the flow never had during the read",
                       state_words[3], state_words[2], state_words[1], state_words[0]));
      end
    end
    wait_results();
    watch_on = 0;

    // indirect read of an empty entry
    entry = 11'h0;
    for (int index = 0; index < 512; index++) begin
      matched = 0;
      foreach (last_location[key]) if (last_location[key] == {2'b00, 2'd3, 9'(index)}) matched = 1;
      if (!matched) begin
        entry = {2'd3, 9'(index)};
        break;
      end
    end
    csr_write(REG_ACCESS_LOCATION, {21'h0, entry});
    csr_write(REG_ACCESS_CONTROL, 32'h1);
    csr_expect(REG_ACCESS_VALID, 32'h0, "ACCESS_VALID of an empty entry");

    // indirect write of a new entry while other flows run
    repeat (3000) send(pool[8 + random_below(40)], 0);
    do begin
      written = new_key();
      matched = 0;
      foreach (last_location[key]) if (last_location[key][12:9] == 4'd3 && last_location[key][8:0] == way_index(written, 3)) matched = 1;
    end while (matched);
    state.packets = 28'd1000;
    state.bytes = 34'd1_500_000;
    state.first_seen = current_time;
    state.last_seen = current_time;
    state.parity = interval_parity;
    state.interval_bytes = 32'd5000;
    csr_write(REG_ACCESS_LOCATION, {21'h0, 2'd3, way_index(written, 3)});
    for (int word = 0; word < 4; word++) csr_write(REG_ACCESS_KEY0 + 12'(4 * word), written[32 * word +: 32]);
    written_word = state_word(state, 0);
    for (int word = 0; word < 4; word++) csr_write(REG_ACCESS_STATE0 + 12'(4 * word), written_word[32 * word +: 32]);
    csr_write(REG_ACCESS_VALID, 32'h1);
    csr_write(REG_ACCESS_CONTROL, 32'h2);
    tracked[written] = state;
    expect_first_location[written] = {AREA_TABLE, 2'd3, way_index(written, 3)};
    repeat (20) send(written, 0, random_below(2));

    // indirect write that invalidates a flow
    wait_results();
    dropped = pool[47];
    location = last_location[dropped];
    csr_write(REG_ACCESS_LOCATION, {21'h0, location[10:0]});
    csr_write(REG_ACCESS_CONTROL, 32'h1);
    csr_expect(REG_ACCESS_VALID, 32'h1, "ACCESS_VALID before invalidation");
    csr_write(REG_ACCESS_VALID, 32'h0);
    csr_write(REG_ACCESS_CONTROL, 32'h2);
    tracked.delete(dropped);
    send(dropped, 0);
    repeat (500) send(pool[random_below(46)], 0);
    wait_results();

    phase_access_during_removal();
  endtask

  // core reset alone
  task automatic core_reset_pulse(real low_ns);
    rst_n = 1'b0;
    scoreboard_reset();
    #0.01;
    if (in_ready || res_valid || exp_valid) fail("port handshakes did not fall with rst_n");
    #(low_ns - 0.01);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    key_t        pool [$];
    logic [31:0] data;
    ahb_status_t status;
    realtime     release_time;
    realtime     sample_time;
    ahb_status_t first_status;
    int          issued_before;
    int          completed_before;

    csr_write(REG_TIMEOUT, 32'h200);
    csr_write(REG_INTERVAL, 32'd1500);
    repeat (200) pool.push_back(new_key());
    foreach (pool[index]) send(pool[index], 0);
    repeat (6000) send(pool[random_below(200)], 0);
    cycles(1800);

    // rst_n falls mid-cycle while a descriptor is offered
    @(posedge clk);
    #0.4;
    if (!(in_valid && in_ready)) fail("no descriptor offered when rst_n fell");
    rst_n = 1'b0;
    scoreboard_reset();
    #0.01;
    if (in_ready || res_valid || exp_valid) fail("port handshakes did not fall with rst_n");
    cycles(5);
    ahb_call(0, REG_TIMEOUT, 32'h0, data, status);
    if (status != AHB_ERROR) fail($sformatf("access during core reset got %s", status.name()));
    cycles(20);

    // release with an access in the first hclk cycle after it
    ahb_align();
    ahb_address(1, REG_CONTROL);
    #0.2;
    rst_n = 1'b1;
    release_time = $realtime;
    #(HCLK_PERIOD_NS - 0.2 - DRIVE_DELAY_NS - SAMPLE_LEAD_NS);
    sample_time = $realtime + SAMPLE_LEAD_NS;
    if (!hreadyout) fail("bus not ready for the first access after rst_n release");
    #(SAMPLE_LEAD_NS + DRIVE_DELAY_NS);
    ahb_data_phase(1, 32'h1, data, status);
    if (status == AHB_OKAY) begin
      shadow_write(REG_CONTROL, 32'h1);
    end else if (sample_time > release_time + 2.0 * period_ns) begin
      fail($sformatf("access in the first hclk cycle after the core left reset got %s", status.name()));
    end
    csr_expect(REG_TIMEOUT, 32'h100, "TIMEOUT after a core reset");
    csr_expect(REG_CONTROL, shadow_control, "CONTROL written in the first cycle after release");
    wait (first_transfer_after_release != 0);
    $display("core_reset: first descriptor taken %0d edges after release", first_transfer_after_release);
    if (first_transfer_after_release > 6) fail($sformatf("first descriptor taken only %0d edges after release", first_transfer_after_release));
    cycles(1500);

    // short reset under an outstanding access, then a second access
    fork
      ahb_call(0, REG_ID, 32'h0, data, status);
      begin
        wait (ahb_address_taken);
        #0.4;
        core_reset_pulse(1.5);
      end
    join
    if (status != AHB_ERROR) fail($sformatf("access outstanding at a core reset got %s", status.name()));
    csr_expect(REG_TIMEOUT, 32'h100, "TIMEOUT read after an access lost to a core reset");
    csr_expect(REG_CONTROL, 32'h3, "CONTROL after the second core reset");

    // reset while an access waits out the quiet cycles after an ERROR
    issued_before = ahb_issued;
    completed_before = ahb_completed;
    fork
      ahb_call(0, 12'h100, 32'h0, data, first_status);
      begin
        wait (ahb_issued > issued_before);
        ahb_call(0, REG_ID, 32'h0, data, status);
      end
      begin
        wait (ahb_completed > completed_before);
        wait (ahb_address_taken);
        #0.4;
        core_reset_pulse(1.5);
      end
    join
    if (first_status != AHB_ERROR) fail($sformatf("read of unmapped 100 got %s", first_status.name()));
    if (status != AHB_ERROR) fail($sformatf("access held after an ERROR response at a core reset got %s", status.name()));
    csr_expect(REG_ID, ID_VALUE, "ID after a reset under a held access");
    repeat (4000) send(pool[random_below(200)], 0);

    // reset just before the sample point
    cycles(1000);
    @(posedge clk);
    #(period_ns - 0.1);
    core_reset_pulse(3.3);
    cycles(1000);
  endtask

  // fabric reset alone
  task automatic test_fabric_reset();
    key_t        pool [$];
    logic [31:0] data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] old_first;
    ahb_status_t status;
    bit          done;
    int          low_cycles;

    repeat (64) pool.push_back(new_key());
    foreach (pool[index]) send(pool[index], 0);
    wait_results();
    repeat (6000) send(pool[random_below(64)], 0);
    cycles(100);
    ready_watch = 1;
    old_first = 32'h0;

    for (int round = 0; round < 16; round++) begin
      first_value = $urandom();
      second_value = $urandom();

      // access A, cut by hresetn after some wait states
      ahb_align();
      if (round % 2 == 0) ahb_address(0, REG_ID);
      else ahb_address(1, REG_ACCESS_KEY0);
      do ahb_step(); while (!sampled_hreadyout);
      ahb_bus_idle();
      hwdata = first_value;
      done = 0;
      for (int wait_state = 0; wait_state < round; wait_state++) begin
        ahb_step();
        if (sampled_hreadyout) begin
          done = 1;
          break;
        end
      end
      hresetn = 1'b0;
      low_cycles = 1 + round % 3;
      ahb_step();
      for (int held = 1; held < low_cycles; held++) begin
        ahb_step();
        if (!sampled_hreadyout || sampled_hresp) fail("slave not idle with OKAY during hresetn");
      end

      // access B in the first cycle after release
      hresetn = 1'b1;
      ahb_transfer(1, REG_ACCESS_KEY0 + 4, second_value, data, status, 3'd2, 1);
      if (status != AHB_OKAY) fail($sformatf("write in the first cycle after hresetn got %s", status.name()));
      if (ahb_address_waits != 0) fail("address phase in the first cycle after hresetn was not taken at once");
      csr_expect(REG_ACCESS_KEY0 + 4, second_value, "ACCESS_KEY1 written in the first cycle after hresetn");
      csr_read(REG_ACCESS_KEY0, data);
      if (round % 2 == 1) begin
        if (data != first_value && (done || data != old_first)) fail($sformatf("ACCESS_KEY0 reads %h after an interrupted write", data));
        old_first = data;
      end else if (data != old_first) begin
        fail($sformatf("ACCESS_KEY0 reads %h, expected %h", data, old_first));
      end
      csr_expect(REG_ID, ID_VALUE, "ID after a fabric reset");
    end

    // fabric reset while idle in mid-traffic
    ahb_align();
    hresetn = 1'b0;
    repeat (3) ahb_step();
    hresetn = 1'b1;
    ahb_transfer(0, REG_ID, 32'h0, data, status, 3'd2, 1);
    if (status != AHB_OKAY || data != ID_VALUE) fail($sformatf("read of ID after an idle hresetn gave %h %s", data, status.name()));
    wait_results();
    ready_watch = 0;
    if (watched_offers == 0) fail("no descriptor was offered while only the fabric was in reset");
    if (watched_stalls * 100 > watched_offers) fail($sformatf("in_ready low in %0d of %0d cycles while only the fabric was in reset", watched_stalls, watched_offers));

    phase_drop_during_access();
    phase_drop_under_pressure();
  endtask

  // random configuration, gaps and export back-pressure
  task automatic test_mixed();
    key_t pool [$];
    key_t key;
    int   limit;

    evictions_expected = 1;
    write_seeds();
    csr_write(REG_KICK_LIMIT, 32'(1 + random_below(15)));
    csr_write(REG_INTERNAL_SHARE, 32'(2 + random_below(15)));
    csr_write(REG_TIME_SHIFT, 32'(random_below(6)));
    csr_write(REG_TIMEOUT, 32'(64 + random_below(512)));
    csr_write(REG_SCAN_RATE, random_below(2) == 0 ? 32'h0 : 32'(8 + random_below(32)));
    csr_write(REG_CONTROL, 32'h1);
    $display("mixed: KICK_LIMIT %0d, INTERNAL_SHARE %0d, TIME_SHIFT %0d, TIMEOUT %0d, SCAN_RATE %0d",
             shadow_kick_limit, shadow_internal_share, shadow_time_shift, shadow_timeout, shadow_scan_rate);
    export_mode = 2;
    export_ready_percent = 70;

    limit = 200;
    for (int count = 0; count < 14000; count++) begin
      if (count % 1000 == 0 && limit < 2400) limit += 400;
      if (pool.size() < limit && random_below(100) < 20) begin
        key = new_key();
        pool.push_back(key);
        send(key, 0, random_below(4) == 0 ? random_below(3) : 0);
      end else begin
        send(pick(pool), 0, random_below(4) == 0 ? random_below(3) : 0);
      end
    end
    wait_results();
    export_mode = 0;
  endtask

  // directed phases
  longint release_edge;

  task automatic wait_edge(longint target);
    while (edge_count < target) @(posedge clk);
  endtask

  // core reset between epochs
  task automatic restart_core();
    wait_results();
    while (ahb_requests.size() > 0) @(posedge clk);
    cycles(4);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    core_reset_pulse(3.0);
    @(posedge clk);
    release_edge = edge_count;
    cycles(8);
  endtask

  function automatic void expect_location(key_t key, logic [12:0] location);
    expect_later_location[key].push_back(location);
  endfunction

  function automatic int find_report(int number, key_t key, logic [31:0] bytes);
    foreach (interval_log[index]) begin
      if (interval_log[index].number == 8'(number) && interval_log[index].key == key && interval_log[index].bytes == bytes) return index;
    end
    return -1;
  endfunction

  function automatic int report_count(int number);
    int count;
    count = 0;
    foreach (interval_log[index]) if (interval_log[index].number == 8'(number)) count++;
    return count;
  endfunction

  // flows in way 0 bank 0
  task automatic place_in_bank(int count, ref key_t flows [$]);
    key_t key;
    key_t candidates [$];
    bit   clash;

    while (candidates.size() < count + 6) begin
      key = new_key();
      clash = way_index(key, 0) >= 256;
      foreach (candidates[index]) if (way_index(candidates[index], 0) == way_index(key, 0)) clash = 1;
      if (!clash) candidates.push_back(key);
    end
    foreach (candidates[index]) begin
      send(candidates[index], 0);
      repeat (3) send(new_key(), 0);
    end
    wait_results();
    flows.delete();
    foreach (candidates[index]) begin
      if (flows.size() < count && last_location[candidates[index]] == {AREA_TABLE, 2'd0, way_index(candidates[index], 0)}) begin
        flows.push_back(candidates[index]);
      end
    end
    if (flows.size() < count) fail($sformatf("only %0d of %0d flows placed in way 0 bank 0", flows.size(), count));
  endtask

  // write buffer pressure
  task automatic phase_buffer_pressure();
    key_t flows [$];
    key_t fresh [$];
    key_t key;
    int   sizes [2] = '{16, 24};

    foreach (sizes[size_index]) begin
      restart_core();
      place_in_bank(sizes[size_index], flows);
      repeat (80) foreach (flows[index]) send(flows[index], 0);
      repeat (1500) send(flows[random_below(flows.size())], 0);
      for (int round = 0; round < 200; round++) begin
        send(flows[round % flows.size()], 0);
        send(flows[(round + 5) % flows.size()], 0);
        send(flows[round % flows.size()], 0);
      end
      wait_results();
      $display("buffer_pressure: %0d flows in one state macro, %0d results", flows.size(), descriptors_seen);

      // Flows are aged out and their records checked before the next core reset, because a word
      // forwarded from a deep buffer entry shows only in the packet and byte counts. The last
      // case's flows stay in the table for the fresh flows below.
      if (size_index < $size(sizes) - 1) sweep_and_check();
    end

    while (fresh.size() < 240) begin
      key = new_key();
      if (way_index(key, 0) < 256 && way_index(key, 1) < 256 && way_index(key, 2) < 256 && way_index(key, 3) < 256) begin
        fresh.push_back(key);
      end
    end
    foreach (fresh[index]) begin
      send(fresh[index], 0);
      if (index % 3 == 2) send(fresh[random_below(index)], 0);
    end
    repeat (600) send(fresh[random_below(fresh.size())], 0);
    wait_results();
    sweep_and_check();
  endtask

  // hits alone at full rate over flows that crowd bank 0, then over random flows
  task automatic phase_crowded_hits();
    key_t flows [$];
    key_t hits [$];
    key_t key;
    real  rate;
    int   stalls;
    int   sizes [2] = '{600, 1200};
    int   window = 20000;
    string where;

    evictions_expected = 1;
    foreach (sizes[case_index]) begin
      restart_core();
      where = case_index == 0 ? "flows in bank 0" : "random flows";
      flows.delete();
      while (flows.size() < sizes[case_index]) begin
        key = new_key();
        if (case_index == 1 || (way_index(key, 0) < 256 && way_index(key, 1) < 256 && way_index(key, 2) < 256 && way_index(key, 3) < 256)) begin
          flows.push_back(key);
        end
      end
      foreach (flows[index]) begin
        send(flows[index], 0);
        if (index % 64 == 63) wait_results();
      end
      wait_results();

      hits.delete();
      foreach (flows[index]) if (tracked.exists(flows[index])) hits.push_back(flows[index]);
      if (hits.size() < flows.size() * 98 / 100) fail($sformatf("crowded_hits: only %0d of %0d flows tracked", hits.size(), flows.size()));
      repeat (window + 400) send(hits[random_below(hits.size())], 0);
      cycles(200);
      measure(window, rate);
      wait_results();
      stalls = window_cycles - window_transfers;
      $display("crowded_hits: %0d %s, %0d stall cycles in %0d, %0.4f descriptors per cycle",
               hits.size(), where, stalls, window_cycles, rate);
      if (stalls != 0) begin
        fail($sformatf("hits over %0d %s stall %0d of %0d cycles (%0.4f descriptors per cycle)",
                       hits.size(), where, stalls, window_cycles, rate));
      end
    end
    evictions_expected = 0;
  endtask

  // candidate set apart from used
  function automatic void fresh_group(int count, ref key_t group [$], ref key_t used [$]);
    bit clash;
    do begin
      make_group(new_key(), count, group);
      clash = !group_distinct(group);
      foreach (used[index]) begin
        for (int way = 0; way < 4; way++) if (way_index(used[index], way) == way_index(group[0], way)) clash = 1;
      end
    end while (clash);
    used.push_back(group[0]);
  endfunction

  // stash and transit gaps
  task automatic phase_stash_transit(output key_t parked_group [$], output key_t residents [$]);
    key_t stash_group [$];
    key_t transit_group [$];
    key_t used [$];
    key_t victim;
    int   distance_stash [11];
    int   distance_transit [11];
    int   distance;
    int   in_transit;

    foreach (distance_stash[index]) begin
      distance_stash[index] = 0;
      distance_transit[index] = 0;
    end
    in_transit = 0;
    for (int gap = 1; gap <= 10; gap++) begin
      restart_core();
      evictions_expected = 0;
      used.delete();

      // new flow to the stash
      fresh_group(6, stash_group, used);
      for (int way = 0; way < 4; way++) begin
        expect_location(stash_group[way], {AREA_TABLE, 2'(way), way_index(stash_group[way], way)});
        send(stash_group[way], 16'd200, 4);
      end
      wait_results();
      expect_location(stash_group[4], {AREA_TABLE, 2'd0, way_index(stash_group[4], 0)});
      expect_location(stash_group[5], {AREA_STASH, 2'd0, 9'd0});
      expect_location(stash_group[5], {AREA_STASH, 2'd0, 9'd0});
      send(stash_group[4], 16'd300);
      send(stash_group[5], 16'd400);
      send(stash_group[5], 16'd500, gap - 1);
      wait_results();
      cycles(60);
      distance = int'(last_transfer_edge[stash_group[5]] - last_transfer_edge[stash_group[4]]) - 1;
      if (distance >= 1 && distance <= 10) distance_stash[distance]++;

      // victim packet behind its insert
      fresh_group(6, transit_group, used);
      for (int way = 0; way < 4; way++) send(transit_group[way], 16'd200, 4);
      wait_results();
      cycles(20);
      victim = transit_group[0];
      foreach (transit_group[index]) begin
        if (index < 4 && last_location[transit_group[index]][10:9] == 2'd1) victim = transit_group[index];
      end
      send(transit_group[4], 16'd300);
      send(victim, 16'd600, gap - 1);
      wait_results();
      cycles(60);
      distance = int'(last_transfer_edge[victim] - last_transfer_edge[transit_group[4]]);
      if (distance >= 1 && distance <= 10) distance_transit[distance]++;
      if (last_location[victim][12:11] == AREA_TRANSIT) in_transit++;
      if (last_location[transit_group[4]] != {AREA_TABLE, 2'd1, way_index(transit_group[4], 1)}) begin
        fail($sformatf("new flow %h at %h did not take the victim entry in way 1", transit_group[4], last_location[transit_group[4]]));
      end
    end
    parked_group = stash_group;
    residents = transit_group;
    $display("stash_transit: second packets at distances 0 to 10 seen %p, victim packets %p, %0d found in transit",
             distance_stash, distance_transit, in_transit);
  endtask

  // hits beside a parked flow
  task automatic phase_parked_throughput(ref key_t parked_group [$], ref key_t residents [$]);
    key_t hits [$];
    real  rate;

    tracked_keys(hits);
    repeat (40) begin
      hits.push_back(new_key());
      send(hits[hits.size() - 1], 0, 1);
    end
    wait_results();
    repeat (3000) send(hits[random_below(hits.size())], 0);
    cycles(200);
    measure(2000, rate);
    wait_results();
    $display("parked_throughput: %0.4f descriptors per cycle with %0d flows in the stash", rate, stash_new_seen);
    if (rate < 1.0) fail($sformatf("hits with a flow parked in the stash give %0.4f descriptors per cycle", rate));
  endtask

  // RETRY of stash slot 2
  task automatic phase_retry_slot(ref key_t parked_group [$], ref key_t residents [$]);
    key_t  slot_flow [4];
    bit    slot_known [4];
    key_t  freed;
    logic [12:0] location;

    // stash slot holders
    foreach (slot_known[slot]) slot_known[slot] = 0;
    foreach (parked_group[index]) send(parked_group[index], 16'd64, 1);
    foreach (residents[index]) send(residents[index], 16'd64, 1);
    wait_results();
    foreach (last_location[key]) begin
      if (last_location[key][12:11] == AREA_STASH && tracked.exists(key)) begin
        slot_flow[last_location[key][10:9]] = key;
        slot_known[last_location[key][10:9]] = 1;
      end
    end
    if (!slot_known[0] || !slot_known[2]) begin
      fail($sformatf("stash slots 0 and 2 not both held before the RETRY check (%p)", slot_known));
      return;
    end

    // free a candidate under traffic
    freed = residents[0];
    foreach (residents[index]) begin
      if (index < 5 && last_location[residents[index]][12:11] == AREA_TABLE && tracked.exists(residents[index])) freed = residents[index];
    end
    location = last_location[freed];
    fork
      begin
        for (int count = 0; count < 400; count++) begin
          send(slot_flow[0], 16'd64);
          send(slot_flow[2], 16'd64);
        end
      end
      begin
        cycles(20);
        csr_write(REG_ACCESS_LOCATION, {21'h0, location[10:0]});
        csr_write(REG_ACCESS_VALID, 32'h0);
        csr_write(REG_ACCESS_CONTROL, 32'h2);
        tracked.delete(freed);
      end
    join
    wait_results();
    if (last_location[slot_flow[2]][12:11] != AREA_TABLE) begin
      fail($sformatf("stash slot 2 flow %h still at %h after a candidate was emptied", slot_flow[2], last_location[slot_flow[2]]));
    end
  endtask

  // lookup against SCAN removal
  task automatic phase_scan_race();
    key_t   flow;
    key_t   other;
    longint start_edge;
    longint record_edge;
    int     outcome_hit;
    int     outcome_new;
    int     base;

    do flow = new_key(); while (way_index(flow, 0) < 9'd300 || way_index(flow, 0) > 9'd420);
    do other = new_key(); while (way_index(other, 1) == way_index(flow, 1));
    outcome_hit = 0;
    outcome_new = 0;
    record_edge = 0;
    base = 0;
    for (int trial = -1; trial < 24; trial++) begin
      restart_core();
      evictions_expected = 0;
      csr_write(REG_TIME_SHIFT, 32'd0);
      csr_write(REG_TIMEOUT, 32'd100);

      // the scanner starts at the release, so every trial runs to the same edges
      wait_edge(release_edge + 150);
      start_edge = edge_count;
      send(flow, 16'd100);
      send(other, 16'd100, 120);
      if (trial >= 0) send(flow, 16'd100, base + trial);
      wait_edge(start_edge + 450);
      wait_results();
      if (trial < 0) begin
        record_edge = last_record_edge - start_edge;
        if (timeout_records == 0) fail("calibration: the timed-out flow was never removed");
        base = int'(record_edge) - 146;
        if (base < 0) base = 0;
        continue;
      end
      if (new_seen == 2) outcome_hit++;
      else outcome_new++;
    end
    $display("scan_race: record %0d edges after the insert, %0d lookups hit, %0d found the flow removed",
             record_edge, outcome_hit, outcome_new);
    if (outcome_hit == 0 || outcome_new == 0) fail("the lookups did not straddle the SCAN removal");
  endtask

  // listed flows removed by SCAN and by eviction come back in the same interval
  task automatic phase_closed_entries();
    key_t   heavy [$];
    key_t   group [$];
    key_t   used [$];
    key_t   larger;
    key_t   returned;
    key_t   evicted;
    bit     evicted_known;
    logic [31:0] final_bytes;
    logic [31:0] start;
    int     timeouts_before;
    int     number;

    restart_core();
    evictions_expected = 1;
    csr_write(REG_TIME_SHIFT, 32'd4);
    csr_write(REG_TIMEOUT, 32'd40);
    csr_write(REG_INTERVAL, 32'd14000);
    start = timestamp_now;

    // listed flows, one quiet
    repeat (4) heavy.push_back(new_key());
    foreach (heavy[index]) repeat (8 - index) send(heavy[index], 16'd1000);
    wait_results();
    returned = heavy[2];
    final_bytes = tracked[returned].interval_bytes;
    timeouts_before = timeout_records;
    while (timeout_records == timeouts_before && edge_count < release_edge + 9000) begin
      foreach (heavy[index]) if (index != 2) send(heavy[index], 16'd64, 2);
      wait_sent();
    end
    wait_results();
    if (timeout_records == timeouts_before) fail("the quiet listed flow was not aged out");
    csr_write(REG_TIMEOUT, 32'hFFFF);

    // return and a larger flow
    repeat (3) send(returned, 16'd64);
    larger = new_key();
    repeat (3) send(larger, 16'd1400);
    wait_results();

    // eviction of a listed flow
    foreach (heavy[index]) used.push_back(heavy[index]);
    used.push_back(larger);
    fresh_group(9, group, used);
    evicted_known = 0;
    foreach (group[index]) begin
      repeat (2) send(group[index], 16'd900, 40);
      wait_results();
      cycles(80);
    end
    cycles(200);
    foreach (group[index]) begin
      if (!tracked.exists(group[index]) && !evicted_known) begin
        evicted = group[index];
        evicted_known = 1;
      end
    end
    if (!evicted_known) begin
      fail("no flow of the nine-key candidate set was evicted");
    end

    // report of the interval
    number = interval_number;
    while (timestamp_now - start < 32'd14100) cycles(100);
    send(heavy[0], 16'd64);
    wait_results();
    cycles(200);
    if (find_report(number, returned, final_bytes) < 0) fail($sformatf("closed entry of %h with %0d bytes missing from report %0d", returned, final_bytes, number));
    if (find_report(number, returned, 32'd192) < 0) fail($sformatf("returning flow %h with 192 bytes missing from report %0d", returned, number));
    if (find_report(number, larger, 32'd4200) < 0) fail($sformatf("larger flow %h missing from report %0d", larger, number));
    if (evicted_known && find_report(number, evicted, 32'd1800) < 0) fail($sformatf("evicted flow %h missing from report %0d", evicted, number));
    $display("closed_entries: report %0d has %0d records, %0d entries closed", number, report_count(number), closes_seen);
  endtask

  // runs of aged entries met by one SCAN pass
  task automatic phase_aged_runs();
    key_t         runs [8][$];
    key_t         key;
    flow_t        state;
    logic [127:0] word;
    logic [31:0]  stamp;
    logic [8:0]   index;
    int           removed_count;

    restart_core();
    evictions_expected = 0;
    export_mode = 0;
    csr_write(REG_CONTROL, 32'h2);
    csr_write(REG_TIME_SHIFT, 32'd0);
    csr_write(REG_TIMEOUT, 32'd50);

    // every written entry is 100 units older than the descriptor that follows
    stamp = timestamp_now + 32'd100000;
    state.packets = 28'd1;
    state.bytes = 34'd100;
    state.first_seen = stored_time(stamp, 5'd0) - 16'd100;
    state.last_seen = state.first_seen;
    state.parity = 1'b0;
    state.interval_bytes = 32'd100;
    word = state_word(state, 0);
    for (int word_index = 0; word_index < 4; word_index++) csr_write(REG_ACCESS_STATE0 + 12'(4 * word_index), word[32 * word_index +: 32]);
    csr_write(REG_ACCESS_VALID, 32'h1);

    // runs of 2 to 9 entries in way 2, 48 walk positions apart
    foreach (runs[run]) begin
      for (int position = 0; position < run + 2; position++) begin
        index = 9'(48 * run + position);
        do key = new_key(); while (way_index(key, 2) != index);
        csr_write(REG_ACCESS_LOCATION, {21'h0, 2'd2, index});
        for (int word_index = 0; word_index < 4; word_index++) csr_write(REG_ACCESS_KEY0 + 12'(4 * word_index), key[32 * word_index +: 32]);
        csr_write(REG_ACCESS_CONTROL, 32'h2);
        tracked[key] = state;
        runs[run].push_back(key);
      end
    end
    timestamp_now = stamp - 1;
    send(new_key(), 16'd64);
    wait_results();

    // The scanner stood near the start of way 0 while aging was off, so this window reaches
    // every run once and none twice.
    csr_write(REG_CONTROL, 32'h3);
    cycles(2352);
    foreach (runs[run]) begin
      removed_count = 0;
      foreach (runs[run][position]) if (!tracked.exists(runs[run][position])) removed_count++;
      $display("aged_runs: %0d of a run of %0d aged entries removed in one pass", removed_count, run + 2);
      if (removed_count != run + 2) fail($sformatf("%0d of a run of %0d aged entries removed in one SCAN pass", removed_count, run + 2));
    end
  endtask

  // export reads in test mode
  // removal times of aged entries below and above walk position 1024 under full load
  task automatic phase_scan_order();
    int           positions [8] = '{16, 400, 812, 1023, 1024, 1044, 1736, 2047};
    int           scan_rate = 6;
    int           pass_slots = 2052;
    key_t         targets [8];
    key_t         live [$];
    key_t         key;
    flow_t        state;
    logic [127:0] word;
    logic [31:0]  stamp;
    logic [1:0]   way;
    logic [8:0]   index;
    longint       start_edge;
    longint       elapsed;
    int           spacing;
    int           slot;
    int           expected_slot;
    int           first;
    bit           done;

    restart_core();
    evictions_expected = 0;
    export_mode = 0;
    csr_write(REG_CONTROL, 32'h2);
    csr_write(REG_TIME_SHIFT, 32'd0);
    csr_write(REG_TIMEOUT, 32'd50);
    csr_write(REG_SCAN_RATE, 32'(scan_rate));
    spacing = scan_rate + 2;

    // aged entries written at known walk positions
    stamp = timestamp_now + 32'd4000;
    state.packets = 28'd1;
    state.bytes = 34'd100;
    state.first_seen = stored_time(stamp, 5'd0) - 16'd100;
    state.last_seen = state.first_seen;
    state.parity = 1'b0;
    state.interval_bytes = 32'd100;
    word = state_word(state, 0);
    for (int word_index = 0; word_index < 4; word_index++) csr_write(REG_ACCESS_STATE0 + 12'(4 * word_index), word[32 * word_index +: 32]);
    csr_write(REG_ACCESS_VALID, 32'h1);
    foreach (positions[target]) begin
      way = 2'(positions[target] / 512);
      index = 9'(positions[target] % 512);
      do key = new_key(); while (way_index(key, way) != index);
      csr_write(REG_ACCESS_LOCATION, {21'h0, way, index});
      for (int word_index = 0; word_index < 4; word_index++) csr_write(REG_ACCESS_KEY0 + 12'(4 * word_index), key[32 * word_index +: 32]);
      csr_write(REG_ACCESS_CONTROL, 32'h2);
      tracked[key] = state;
      targets[target] = key;
    end

    // live flows keep every slot busy, so a SCAN runs every SCAN_RATE + 2 cycles
    if (timestamp_now >= stamp) fail("scan_order: the indirect writes outlasted the timestamp step");
    timestamp_now = stamp - 1;
    repeat (8) live.push_back(new_key());
    foreach (live[number]) send(live[number], 16'd64);
    wait_results();
    repeat ((pass_slots + 100) * spacing / 8) foreach (live[number]) send(live[number], 16'd64);
    cycles(100);
    csr_write(REG_CONTROL, 32'h3);
    start_edge = edge_count;
    done = 0;
    while (!done && edge_count < start_edge + longint'(pass_slots + 50) * spacing) begin
      cycles(16);
      done = 1;
      foreach (targets[target]) if (!timeout_edge.exists(targets[target])) done = 0;
    end
    send_queue.delete();
    wait_results();

    // SCAN slots from the first removal, against the walk order
    first = -1;
    foreach (targets[target]) begin
      if (!timeout_edge.exists(targets[target])) begin
        fail($sformatf("aged entry at walk position %0d not removed within one SCAN pass", positions[target]));
      end else if (first < 0 || timeout_edge[targets[target]] < timeout_edge[targets[first]]) begin
        first = target;
      end
    end
    if (first < 0) return;
    foreach (targets[target]) begin
      if (!timeout_edge.exists(targets[target])) continue;
      elapsed = timeout_edge[targets[target]] - timeout_edge[targets[first]];
      slot = int'(real'(elapsed) / real'(spacing));
      expected_slot = (positions[target] - positions[first] + pass_slots) % pass_slots;
      $display("scan_order: walk position %0d removed %0d cycles (%0d SCAN slots) after position %0d, expected %0d slots",
               positions[target], elapsed, slot, positions[first], expected_slot);
      if (slot != expected_slot) begin
        fail($sformatf("aged entry at walk position %0d removed %0d SCAN slots after position %0d, expected %0d",
                       positions[target], slot, positions[first], expected_slot));
      end
    end
  endtask

  task automatic phase_test_mode_export();
    key_t flows [$];
    bit   found;

    for (int attempt = 0; attempt < 6; attempt++) begin
      restart_core();

      // A SCAN in test mode reads zero or stale words from the macros and can remove a flow with
      // a record that leaves after test_mode falls, so aging is off while the report drains.
      csr_write(REG_CONTROL, 32'h2);
      csr_write(REG_INTERVAL, 32'd400);
      flows.delete();
      repeat (24) flows.push_back(new_key());
      foreach (flows[index]) send(flows[index], 16'(100 + index));
      wait_results();
      export_mode = 1;
      cycles(400);
      send(flows[0], 16'd64);
      wait_results();
      cycles(40);
      export_mode = 0;
      cycles(attempt + 1);

      // with the output buffer empty, every later record is read from the macro in test mode
      found = 0;
      for (int tries = 0; tries < 20 && !found; tries++) begin
        @(posedge clk);
        #(0.3);
        found = !exp_valid;
      end
      if (!found) begin
        fail("export output buffer never empty while the report drained");
        continue;
      end
      test_mode_records = 0;
      test_mode_phase = 1;
      test_mode = 1'b1;
      cycles(60);
      test_mode = 1'b0;
      test_mode_phase = 0;
      $display("test_mode_export: attempt %0d, %0d records taken in test mode", attempt, test_mode_records);
    end
    restart_core();
  endtask

  // interval byte counts
  task automatic phase_interval_bytes();
    key_t old_flows [$];
    key_t newcomer;
    logic [31:0] start;
    int   number;
    int   position;

    restart_core();
    csr_write(REG_INTERVAL, 32'd4000);
    repeat (32) old_flows.push_back(new_key());
    start = timestamp_now;
    repeat (30) foreach (old_flows[index]) send(old_flows[index], 16'd1500);
    wait_results();
    while (timestamp_now - start < 32'd4100) cycles(50);

    number = interval_number;
    start = timestamp_now;
    newcomer = new_key();
    foreach (old_flows[index]) send(old_flows[index], 16'd64);
    repeat (20) send(newcomer, 16'd1500);
    wait_results();
    while (timestamp_now - start < 32'd4100) cycles(50);
    send(old_flows[0], 16'd64);
    wait_results();
    cycles(200);

    position = find_report(number + 1, newcomer, 32'd30000);
    if (position < 0 || interval_log[position].rank != 0) begin
      fail($sformatf("new flow %h with 30000 interval bytes is not rank 0 of report %0d", newcomer, number + 1));
    end
    if (!last_heavy.exists(newcomer) || !last_heavy[newcomer]) fail($sformatf("res_heavy low for new flow %h", newcomer));
  endtask

  // report under back-pressure
  task automatic phase_report_backpressure();
    key_t flows [$];
    key_t seen [$];
    logic [31:0] start;
    int   number;
    int   count;

    restart_core();
    csr_write(REG_INTERVAL, 32'd5000);
    repeat (depth + 12) flows.push_back(new_key());
    start = timestamp_now;
    repeat (1500) send(flows[random_below(flows.size())], 16'(64 + random_below(1400)));
    wait_results();
    if (top_list.size() != depth) fail($sformatf("list holds %0d of %0d entries before the boundary", top_list.size(), depth));
    while (timestamp_now - start < 32'd5050) cycles(20);

    number = interval_number;
    export_mode = 1;
    start = timestamp_now;
    repeat (2000) send(flows[random_below(flows.size())], 16'(64 + random_below(1400)));
    wait_results();
    export_mode = 0;
    cycles(200);
    count = 0;
    seen.delete();
    foreach (interval_log[index]) begin
      if (interval_log[index].number == 8'(number)) begin
        if (interval_log[index].rank != 6'(count)) fail($sformatf("report %0d record %0d has rank %0d", number, count, interval_log[index].rank));
        foreach (seen[other]) if (seen[other] == interval_log[index].key) fail($sformatf("report %0d lists %h twice", number, seen[other]));
        seen.push_back(interval_log[index].key);
        count++;
      end
    end
    if (count != depth) fail($sformatf("report %0d under back-pressure has %0d records, expected %0d", number, count, depth));

    // next report
    while (timestamp_now - start < 32'd5050) cycles(20);
    send(flows[0], 16'd64);
    wait_results();
    cycles(200);
    if (report_count(number + 1) != depth) fail($sformatf("report %0d has %0d records", number + 1, report_count(number + 1)));
  endtask

  // evictions while an interval report drains into the export queue
  task automatic phase_eviction_during_report();
    key_t        flows [$];
    key_t        group [$];
    key_t        used [$];
    logic [31:0] value;
    logic [31:0] evictions;
    logic [31:0] drops;
    int          pending;

    for (int distance = 1; distance <= 10; distance++) begin
      restart_core();
      evictions_expected = 1;
      export_mode = 0;
      csr_write(REG_TIME_SHIFT, 32'd0);
      csr_write(REG_TIMEOUT, 32'hFFFF);
      csr_write(REG_KICK_LIMIT, 32'd1);
      csr_write(REG_INTERVAL, 32'd100000);

      // a full list
      flows.delete();
      repeat (20) flows.push_back(new_key());
      foreach (flows[index]) send(flows[index], 16'(100 + 7 * index));
      wait_results();

      // four candidates and the stash filled by one candidate set
      used = flows;
      fresh_group(9, group, used);
      for (int member = 0; member < 8; member++) send(group[member], 16'd64, 60);
      wait_results();
      cycles(100);
      csr_read(REG_STATUS, value);
      if (value[0] || value[6:4] != 3'd4) fail($sformatf("STATUS %h before the report, expected a full stash and a free transit register", value));

      // the boundary starts the report, and the ninth key of the set evicts while it drains
      timestamp_now += 32'd100000;
      send(new_key(), 16'd64);
      send(group[8], 16'd64, distance - 1);
      while (!last_location.exists(group[8])) @(posedge clk);
      pending = report_expected.size();
      wait_results();
      cycles(200);

      csr_read(REG_EVICTIONS, evictions);
      csr_read(REG_EXPORT_DROPS, drops);
      $display("eviction_during_report: distance %0d, %0d report records due at the ninth result, %0d evictions, %0d evicted records, %0d drops",
               distance, pending, evictions, evicted_records, drops);
      if (pending == 0) fail($sformatf("report already exported when the ninth key, %0d cycles after the boundary, had its result", distance));
      if (evictions != 1) fail($sformatf("EVICTIONS %0d with the ninth key %0d cycles after the boundary, expected 1", evictions, distance));
      if (drops != 0 || evicted_records != 1) begin
        fail($sformatf("eviction %0d cycles after the boundary: EXPORT_DROPS %0d and %0d evicted records taken behind a report of %0d",
                       distance, drops, evicted_records, reports_built.size() > 0 ? reports_built[0] : 0));
      end
    end
    evictions_expected = 0;
  endtask

  // indirect writes during removals
  task automatic phase_access_during_removal();
    key_t        pool [$];
    key_t        written [$];
    key_t        key;
    bit          used [512];
    flow_t       state;
    logic [127:0] word;
    logic [31:0] stamp;

    restart_core();
    foreach (used[index]) used[index] = 0;
    repeat (900) pool.push_back(new_key());
    foreach (pool[index]) begin
      used[way_index(pool[index], 3)] = 1;
      send(pool[index], 16'd100);
    end
    wait_results();
    cycles(300);

    // every written entry is as young as the descriptor that ages the pool
    stamp = timestamp_now + (32'd4 << shadow_time_shift) + 32'd200;
    state.packets = 28'd1;
    state.bytes = 34'd100;
    state.first_seen = stored_time(stamp, shadow_time_shift);
    state.last_seen = state.first_seen;
    state.parity = interval_parity;
    state.interval_bytes = 32'd100;
    word = state_word(state, 0);
    for (int index = 0; index < 4; index++) csr_write(REG_ACCESS_STATE0 + 12'(4 * index), word[32 * index +: 32]);
    csr_write(REG_ACCESS_VALID, 32'h1);
    csr_write(REG_TIMEOUT, 32'h0);
    timestamp_now = stamp - 1;
    key = new_key();
    used[way_index(key, 3)] = 1;
    send(key, 16'd64);
    wait_results();

    for (int count = 0; count < 16; count++) begin
      do key = new_key(); while (used[way_index(key, 3)]);
      used[way_index(key, 3)] = 1;
      csr_write(REG_ACCESS_LOCATION, {21'h0, 2'd3, way_index(key, 3)});
      for (int index = 0; index < 4; index++) csr_write(REG_ACCESS_KEY0 + 12'(4 * index), key[32 * index +: 32]);
      csr_write(REG_ACCESS_CONTROL, 32'h2);
      tracked[key] = state;
      written.push_back(key);
    end
    csr_write(REG_TIMEOUT, 32'hFFFF);
    foreach (written[index]) begin
      expect_location(written[index], {AREA_TABLE, 2'd3, way_index(written[index], 3)});
      send(written[index], 16'd64);
    end
    wait_results();
    $display("access_during_removal: %0d indirect writes, %0d timed-out records so far", written.size(), timeout_records);
  endtask

  // RETRY of stash slot 2 while slot 0 is looked up
  task automatic phase_retry_overlay();
    key_t        first_group [$];
    key_t        second_group [$];
    key_t        group [$];
    key_t        used [$];
    key_t        slot_flow [4];
    bit          slot_known [4];
    key_t        freed;
    bit          found;
    logic [12:0] location;

    restart_core();
    evictions_expected = 0;

    // each candidate set leaves a new flow and its transit entry in the stash
    fresh_group(6, first_group, used);
    fresh_group(6, second_group, used);
    for (int set = 0; set < 2; set++) begin
      if (set == 0) group = first_group;
      else group = second_group;
      for (int way = 0; way < 4; way++) send(group[way], 16'd200, 4);
      wait_results();
      expect_location(group[5], {AREA_STASH, 2'(2 * set), 9'd0});
      send(group[4], 16'd300);
      send(group[5], 16'd400);
      wait_results();
      cycles(100);
    end
    foreach (first_group[index]) send(first_group[index], 16'd64, 2);
    foreach (second_group[index]) send(second_group[index], 16'd64, 2);
    wait_results();
    foreach (slot_known[slot]) slot_known[slot] = 0;
    foreach (last_location[key]) begin
      if (last_location[key][12:11] == AREA_STASH && tracked.exists(key)) begin
        slot_flow[last_location[key][10:9]] = key;
        slot_known[last_location[key][10:9]] = 1;
      end
    end
    if (!slot_known[0] || !slot_known[2]) begin
      fail($sformatf("stash slots 0 and 2 not both held before the RETRY overlay check (%p)", slot_known));
      return;
    end

    // empty one candidate of the second set, so that only slot 2 can move
    found = 0;
    foreach (second_group[index]) begin
      if (!found && last_location[second_group[index]][12:11] == AREA_TABLE) begin
        freed = second_group[index];
        found = 1;
      end
    end
    location = last_location[freed];

    // only slot 0 is looked up, so the operation two slots behind the RETRY of slot 2 is one of them
    fork
      repeat (600) send(slot_flow[0], 16'd64);
      begin
        cycles(20);
        csr_write(REG_ACCESS_LOCATION, {21'h0, location[10:0]});
        csr_write(REG_ACCESS_VALID, 32'h0);
        csr_write(REG_ACCESS_CONTROL, 32'h2);
        tracked.delete(freed);
      end
    join
    wait_results();
    expect_location(slot_flow[2], location);
    send(slot_flow[2], 16'd64);
    wait_results();
  endtask

  // a listed flow whose count restarts late in a long interval
  task automatic phase_member_restart();
    key_t flows [$];
    key_t member;

    restart_core();
    csr_write(REG_CONTROL, 32'h0);
    csr_write(REG_TIME_SHIFT, 32'd0);
    repeat (depth + 1) flows.push_back(new_key());
    member = flows[0];
    repeat (4) send(member, 16'd1500);
    for (int index = 1; index < flows.size(); index++) repeat (2) send(flows[index], 16'd1000);
    wait_results();
    if (top_list.size() != depth) fail($sformatf("list holds %0d of %0d entries before the restart", top_list.size(), depth));

    // a packet half the stored time range after the interval start makes the next one restart the count
    timestamp_now += 32'h8000;
    send(member, 16'd64);
    send(member, 16'd64, 4);
    wait_results();
    if (tracked[member].interval_bytes != 32'd64) fail($sformatf("interval bytes of %h at %0d, expected a restart at 64", member, tracked[member].interval_bytes));
    if (!last_heavy[member]) fail($sformatf("listed flow %h not heavy after its count restarted below the last entry", member));
  endtask

  // fabric reset during an indirect access
  task automatic phase_drop_during_access();
    logic [31:0] data;
    ahb_status_t status;

    for (int round = 0; round < 16; round++) begin
      ahb_align();
      ahb_address(1, REG_ACCESS_CONTROL);
      do ahb_step(); while (!sampled_hreadyout);
      ahb_bus_idle();
      hwdata = 32'h1;
      for (int wait_state = 0; wait_state < round; wait_state++) begin
        ahb_step();
        if (sampled_hreadyout) break;
      end
      hresetn = 1'b0;
      ahb_step();
      hresetn = 1'b1;
      ahb_transfer(0, REG_ID, 32'h0, data, status, 3'd2, 1);
      if (status != AHB_OKAY || data != ID_VALUE) begin
        fail($sformatf("read of ID after a fabric reset %0d cycles into an indirect access gave %h %s", round, data, status.name()));
      end
    end
  endtask

  // fabric reset during an indirect access that waits for a slot
  task automatic phase_drop_under_pressure();
    key_t        flows [$];
    logic [31:0] data;
    ahb_status_t status;
    bit          rounds_done;

    // Flows of one state macro in turn keep its write buffer at the hold for several cycles at a
    // time, which delays the ACCESS slot long enough for the next request to fall and rise again.
    place_in_bank(24, flows);
    rounds_done = 0;
    fork
      while (!rounds_done) begin
        if (send_queue.size() < 48) foreach (flows[index]) send(flows[index], 0);
        @(posedge clk);
      end
      begin
        cycles(100);
        for (int round = 0; round < 24; round++) begin
          ahb_align();
          ahb_address(1, REG_ACCESS_CONTROL);
          do ahb_step(); while (!sampled_hreadyout);
          ahb_bus_idle();
          hwdata = 32'h1;
          repeat (1 + round % 2) ahb_step();
          hresetn = 1'b0;
          ahb_step();
          hresetn = 1'b1;
          ahb_transfer(0, REG_ID, 32'h0, data, status, 3'd2, 1);
          if (status != AHB_OKAY || data != ID_VALUE) begin
            fail($sformatf("read of ID after a fabric reset in a held indirect access gave %h %s", data, status.name()));
          end
          repeat (random_below(8)) ahb_step();
        end
        rounds_done = 1;
      end
    join
    wait_results();
  endtask

  initial begin : run
    string  test_name;
    int     seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    build_hash_tables();
    shadow_defaults();
    scoreboard_reset();
    evictions_expected = 0;
    watch_on = 0;
    test_mode_phase = 0;

    reset_all();
    read_depth();
    $display("test %s, top-count depth %0d, %0d null-space keys", test_name, depth, kernel.size());

    case (test_name)
      "workload": test_workload();
      "single_flow": test_single_flow();
      "bank_pair": test_bank_pair();
      "new_flow": test_new_flow();
      "full_table": test_full_table();
      "aging": test_aging();
      "topcount": test_topcount();
      "ahb": test_ahb();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "mixed": test_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    sweep_and_check();
    if (test_name == "aging") phase_test_mode_export();

    $display("%0d cycles", edge_count);
    finish_run();
  end

endmodule
