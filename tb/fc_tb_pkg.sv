package fc_tb_pkg;

  typedef logic [127:0] key_t;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CAPABILITY = 12'h00C;
  localparam logic [11:0] REG_HASH_SEED0 = 12'h010;
  localparam logic [11:0] REG_TIMEOUT = 12'h020;
  localparam logic [11:0] REG_TIME_SHIFT = 12'h024;
  localparam logic [11:0] REG_INTERVAL = 12'h028;
  localparam logic [11:0] REG_KICK_LIMIT = 12'h02C;
  localparam logic [11:0] REG_INTERNAL_SHARE = 12'h030;
  localparam logic [11:0] REG_SCAN_RATE = 12'h034;
  localparam logic [11:0] REG_DESCRIPTORS = 12'h040;
  localparam logic [11:0] REG_NEW_FLOWS = 12'h044;
  localparam logic [11:0] REG_NOT_TRACKED = 12'h048;
  localparam logic [11:0] REG_STASH_INSERTS = 12'h04C;
  localparam logic [11:0] REG_EVICTIONS = 12'h050;
  localparam logic [11:0] REG_TIMEOUTS = 12'h054;
  localparam logic [11:0] REG_EXPORT_DROPS = 12'h058;
  localparam logic [11:0] REG_KICKS = 12'h05C;
  localparam logic [11:0] REG_EXPORT_RECORDS = 12'h060;
  localparam logic [11:0] REG_INTERVALS = 12'h064;
  localparam logic [11:0] REG_ACCESS_LOCATION = 12'h080;
  localparam logic [11:0] REG_ACCESS_CONTROL = 12'h084;
  localparam logic [11:0] REG_ACCESS_KEY0 = 12'h090;
  localparam logic [11:0] REG_ACCESS_STATE0 = 12'h0A0;
  localparam logic [11:0] REG_ACCESS_VALID = 12'h0B0;

  localparam logic [31:0] ID_VALUE = 32'h4643_0100;

  // result areas and record kinds
  localparam logic [1:0] AREA_TABLE = 2'd0;
  localparam logic [1:0] AREA_STASH = 2'd1;
  localparam logic [1:0] AREA_TRANSIT = 2'd2;
  localparam logic [1:0] AREA_NONE = 2'd3;
  localparam logic [1:0] KIND_TIMEOUT = 2'd0;
  localparam logic [1:0] KIND_EVICTED = 2'd1;
  localparam logic [1:0] KIND_INTERVAL = 2'd2;

  localparam int RESULT_LATENCY = 9;

  typedef struct {
    key_t        key;
    logic [15:0] length;
    int          gap;
  } descriptor_t;

  // interval fields are decided when the descriptor is taken
  typedef struct {
    key_t        key;
    logic [15:0] length;
    logic [31:0] timestamp;
    longint      transfer_edge;
    bit          parity;
    logic [15:0] start_tick;
    bit          boundary;
    int          ended_number;
  } accepted_t;

  typedef struct {
    logic [27:0] packets;
    logic [33:0] bytes;
    logic [15:0] first_seen;
    logic [15:0] last_seen;
    bit          parity;
    logic [31:0] interval_bytes;
  } flow_t;

  typedef struct {
    key_t  key;
    flow_t flow;
    bit    aged;
  } removed_t;

  typedef struct {
    key_t        key;
    logic [31:0] bytes;
    logic [5:0]  rank;
    logic [7:0]  number;
  } report_t;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_status_t;

  function automatic logic [15:0] stored_time(logic [31:0] timestamp, logic [4:0] shift);
    logic [31:0] shifted;
    shifted = timestamp >> shift;
    return shifted[15:0];
  endfunction

  function automatic logic [255:0] flow_record(key_t key, flow_t flow, logic [1:0] kind);
    logic [255:0] record;
    record = '0;
    record[127:0] = key;
    record[159:128] = 32'(flow.packets);
    record[207:160] = 48'(flow.bytes);
    record[223:208] = flow.first_seen;
    record[239:224] = flow.last_seen;
    record[241:240] = kind;
    return record;
  endfunction

  function automatic logic [127:0] state_word(flow_t flow, bit heavy);
    return {flow.interval_bytes, flow.parity, heavy, flow.last_seen, flow.first_seen, flow.bytes, flow.packets};
  endfunction

  function automatic logic [31:0] add_saturating(logic [31:0] base, logic [15:0] length);
    logic [32:0] sum;
    sum = 33'(base) + 33'(length);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

endpackage
