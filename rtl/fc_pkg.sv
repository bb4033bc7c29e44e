package fc_pkg;

  // table geometry
  localparam int WAYS = 4;
  localparam int WAY_ENTRIES = 512;
  localparam int BANK_ENTRIES = 256;
  localparam int STASH_SLOTS = 4;
  localparam int INDEX_BITS = 9;
  localparam int KEY_BITS = 128;
  localparam int STATE_BITS = 128;
  localparam int RECORD_BITS = 256;
  localparam int LOCATION_BITS = 13;

  // state word fields
  localparam int PACKET_COUNT_BITS = 28;
  localparam int BYTE_COUNT_BITS = 34;
  localparam int INTERVAL_COUNT_BITS = 32;
  localparam int STATE_PACKETS_LSB = 0;
  localparam int STATE_BYTES_LSB = 28;
  localparam int STATE_FIRST_LSB = 62;
  localparam int STATE_LAST_LSB = 78;
  localparam int STATE_HEAVY_BIT = 94;
  localparam int STATE_PARITY_BIT = 95;
  localparam int STATE_INTERVAL_LSB = 96;

  // result location areas
  localparam logic [1:0] AREA_TABLE = 2'd0;
  localparam logic [1:0] AREA_STASH = 2'd1;
  localparam logic [1:0] AREA_TRANSIT = 2'd2;
  localparam logic [1:0] AREA_NONE = 2'd3;

  // export record kinds
  localparam logic [1:0] RECORD_TIMEOUT = 2'd0;
  localparam logic [1:0] RECORD_EVICTED = 2'd1;
  localparam logic [1:0] RECORD_INTERVAL = 2'd2;

  // pipeline operations
  typedef enum logic [2:0] {
    OP_NONE = 3'd0,
    OP_LOOKUP = 3'd1,
    OP_KICK = 3'd2,
    OP_RETRY = 3'd3,
    OP_SCAN = 3'd4,
    OP_ACCESS = 3'd5
  } op_t;

  // hash column constants: bit j of the key adds column j, bits 28 to 63 of (j + 1) times the
  // 64-bit golden-ratio constant, and way w takes nine of them starting at bit 28 + 9w
  function automatic logic [8:0] hash_column(input int way, input int bit_index);
    logic [63:0] product;
    product = 64'(bit_index + 1) * 64'h9E3779B97F4A7C15;
    return product[28 + 9 * way +: 9];
  endfunction

endpackage
