module fc_config #(
  parameter int TOP_COUNT_DEPTH = 32
) (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            hclk,
  input  logic            hresetn,
  input  logic            scan_en,

  input  logic            hsel,
  input  logic [11:0]     haddr,
  input  logic [1:0]      htrans,
  input  logic            hwrite,
  input  logic [2:0]      hsize,
  input  logic [31:0]     hwdata,
  input  logic            hready,
  output logic            hreadyout,
  output logic            hresp,
  output logic [31:0]     hrdata,

  output logic [3:0][8:0] cfg_hash_seed,
  output logic [15:0]     cfg_timeout,
  output logic [4:0]      cfg_time_shift,
  output logic [31:0]     cfg_interval,
  output logic [3:0]      cfg_kick_limit,
  output logic [4:0]      cfg_internal_share,
  output logic [15:0]     cfg_scan_rate,
  output logic            cfg_aging_enable,
  output logic            cfg_report_enable,

  input  logic            count_descriptor,
  input  logic            count_new,
  input  logic            count_not_tracked,
  input  logic            count_stash_insert,
  input  logic            count_eviction,
  input  logic            count_timeout,
  input  logic            count_export_drop,
  input  logic            count_kick,
  input  logic            count_export_record,
  input  logic            count_interval,
  input  logic            transit_busy,
  input  logic [2:0]      stash_count,
  input  logic [6:0]      queue_count,

  output logic            access_request,
  output logic            access_write,
  output logic [10:0]     access_location,
  output logic [127:0]    access_key,
  output logic [127:0]    access_state,
  output logic            access_valid,
  input  logic            access_done,
  input  logic [127:0]    access_read_key,
  input  logic [127:0]    access_read_state,
  input  logic            access_read_valid
);

  // handshake levels
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic core_reset_status;
  logic core_reset_sync;

  // held under the handshake
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic [31:0] answer_data;
  logic        answer_error;

  // register bus
  logic        bus_valid;
  logic        bus_write;
  logic [9:0]  bus_address;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic [31:0] bus_read_data;
  logic        bus_error;

  fc_ahb_slave u_slave (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .acknowledge_sync (acknowledge_sync),
    .core_reset_sync  (core_reset_sync),
    .answer_data      (answer_data),
    .answer_error     (answer_error)
  );

  // fabric to core
  fc_sync u_request_sync (
    .clk   (clk),
    .d     (request),
    .q     (request_sync)
  );

  // core to fabric
  fc_sync u_acknowledge_sync (
    .clk   (hclk),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  fc_sync u_core_reset_sync (
    .clk   (hclk),
    .d     (core_reset_status),
    .q     (core_reset_sync)
  );

  fc_cfg_target u_target (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .request_sync      (request_sync),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .answer_data       (answer_data),
    .answer_error      (answer_error),
    .core_reset_status (core_reset_status),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_address       (bus_address),
    .bus_write_data    (bus_write_data),
    .bus_done          (bus_done),
    .bus_read_data     (bus_read_data),
    .bus_error         (bus_error)
  );

  fc_csr #(
    .TOP_COUNT_DEPTH (TOP_COUNT_DEPTH)
  ) u_csr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_write_data      (bus_write_data),
    .bus_done            (bus_done),
    .bus_read_data       (bus_read_data),
    .bus_error           (bus_error),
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

endmodule
