module flow_cache #(
  parameter int TOP_COUNT_DEPTH = 16
) (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_key,
  input  logic [15:0]  in_length,
  input  logic [31:0]  in_timestamp,

  output logic         res_valid,
  output logic [12:0]  res_location,
  output logic         res_new,
  output logic         res_heavy,

  output logic         exp_valid,
  input  logic         exp_ready,
  output logic [255:0] exp_data,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  logic core_rst_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // core reset
  fc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // configuration
  logic [3:0][8:0] cfg_hash_seed;
  logic [15:0]     cfg_timeout;
  logic [4:0]      cfg_time_shift;
  logic [31:0]     cfg_interval;
  logic [3:0]      cfg_kick_limit;
  logic [4:0]      cfg_internal_share;
  logic [15:0]     cfg_scan_rate;
  logic            cfg_aging_enable;
  logic            cfg_report_enable;

  // events and status
  logic       count_descriptor;
  logic       count_new;
  logic       count_not_tracked;
  logic       count_stash_insert;
  logic       count_eviction;
  logic       count_timeout;
  logic       count_export_drop;
  logic       count_kick;
  logic       count_export_record;
  logic       count_interval;
  logic       transit_busy;
  logic [2:0] stash_count;
  logic [6:0] queue_count;

  // indirect table access
  logic         access_request;
  logic         access_write;
  logic [10:0]  access_location;
  logic [127:0] access_key;
  logic [127:0] access_state;
  logic         access_valid;
  logic         access_done;
  logic [127:0] access_read_key;
  logic [127:0] access_read_state;
  logic         access_read_valid;

  // top-count key from P7, offer and close at P8
  logic         next_valid;
  logic [127:0] next_key;
  logic         offer_valid;
  logic [31:0]  offer_bytes;
  logic         offer_heavy;
  logic         close_valid;
  logic         interval_end;

  // export records
  logic         record_valid;
  logic [255:0] record_data;
  logic         record_room;
  logic         report_valid;
  logic [255:0] report_data;
  logic         report_ready;

  logic in_ready_reg;
  logic res_valid_reg;
  logic exp_valid_reg;

  fc_pipeline u_pipeline (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready_reg),
    .in_key             (in_key),
    .in_length          (in_length),
    .in_timestamp       (in_timestamp),
    .res_valid          (res_valid_reg),
    .res_location       (res_location),
    .res_new            (res_new),
    .res_heavy          (res_heavy),
    .next_valid         (next_valid),
    .next_key           (next_key),
    .offer_valid        (offer_valid),
    .offer_bytes        (offer_bytes),
    .offer_heavy        (offer_heavy),
    .close_valid        (close_valid),
    .interval_end       (interval_end),
    .report_pending     (report_valid),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_room        (record_room),
    .cfg_hash_seed      (cfg_hash_seed),
    .cfg_timeout        (cfg_timeout),
    .cfg_time_shift     (cfg_time_shift),
    .cfg_kick_limit     (cfg_kick_limit),
    .cfg_internal_share (cfg_internal_share),
    .cfg_scan_rate      (cfg_scan_rate),
    .cfg_aging_enable   (cfg_aging_enable),
    .cfg_interval       (cfg_interval),
    .cfg_report_enable  (cfg_report_enable),
    .transit_busy       (transit_busy),
    .stash_count        (stash_count),
    .count_descriptor   (count_descriptor),
    .count_new          (count_new),
    .count_not_tracked  (count_not_tracked),
    .count_stash_insert (count_stash_insert),
    .count_eviction     (count_eviction),
    .count_timeout      (count_timeout),
    .count_export_drop  (count_export_drop),
    .count_kick         (count_kick),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_location    (access_location),
    .access_key         (access_key),
    .access_state       (access_state),
    .access_valid       (access_valid),
    .access_done        (access_done),
    .access_read_key    (access_read_key),
    .access_read_state  (access_read_state),
    .access_read_valid  (access_read_valid)
  );

  fc_topcount #(
    .DEPTH (TOP_COUNT_DEPTH)
  ) u_topcount (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .next_valid        (next_valid),
    .next_key          (next_key),
    .offer_valid       (offer_valid),
    .offer_bytes       (offer_bytes),
    .offer_heavy       (offer_heavy),
    .close_valid       (close_valid),
    .interval_end      (interval_end),
    .report_valid      (report_valid),
    .report_data       (report_data),
    .report_ready      (report_ready),
    .count_interval    (count_interval)
  );

  fc_export u_export (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_data         (record_data),
    .record_room         (record_room),
    .report_valid        (report_valid),
    .report_data         (report_data),
    .report_ready        (report_ready),
    .exp_valid           (exp_valid_reg),
    .exp_ready           (exp_ready),
    .exp_data            (exp_data),
    .queue_count         (queue_count),
    .count_export_record (count_export_record)
  );

  fc_config #(
    .TOP_COUNT_DEPTH (TOP_COUNT_DEPTH)
  ) u_config (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .cfg_hash_seed       (cfg_hash_seed),
    .cfg_timeout         (cfg_timeout),
    .cfg_time_shift      (cfg_time_shift),
    .cfg_interval        (cfg_interval),
    .cfg_kick_limit      (cfg_kick_limit),
    .cfg_internal_share  (cfg_internal_share),
    .cfg_scan_rate       (cfg_scan_rate),
    .cfg_aging_enable    (cfg_aging_enable),
    .cfg_report_enable   (cfg_report_enable),
    .count_descriptor    (count_descriptor),
    .count_new           (count_new),
    .count_not_tracked   (count_not_tracked),
    .count_stash_insert  (count_stash_insert),
    .count_eviction      (count_eviction),
    .count_timeout       (count_timeout),
    .count_export_drop   (count_export_drop),
    .count_kick          (count_kick),
    .count_export_record (count_export_record),
    .count_interval      (count_interval),
    .transit_busy        (transit_busy),
    .stash_count         (stash_count),
    .queue_count         (queue_count),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_location     (access_location),
    .access_key          (access_key),
    .access_state        (access_state),
    .access_valid        (access_valid),
    .access_done         (access_done),
    .access_read_key     (access_read_key),
    .access_read_state   (access_read_state),
    .access_read_valid   (access_read_valid)
  );

  // port handshakes fall with the reset, not at the next edge
  assign in_ready = in_ready_reg & core_rst_n;
  assign res_valid = res_valid_reg & core_rst_n;
  assign exp_valid = exp_valid_reg & core_rst_n;

endmodule
