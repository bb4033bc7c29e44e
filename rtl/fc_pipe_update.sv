module fc_pipe_update
  import fc_pkg::*;
(
  input  op_t                   op,
  input  logic                  access_write,
  input  logic [STATE_BITS-1:0] access_state,
  input  logic                  init,
  input  logic                  own_in_table,
  input  logic                  own_in_flop,
  input  logic                  table_read,
  input  logic                  scan_stash,
  input  logic                  entry_valid,
  input  logic [15:0]           length,
  input  logic [15:0]           stored_time,
  input  logic                  parity,
  input  logic [15:0]           start_tick,
  input  logic [15:0]           current_time,
  input  logic [15:0]           timeout,

  input  logic [STATE_BITS-1:0] table_in,
  input  logic [STATE_BITS-1:0] flop_in,
  input  logic                  table_forward,
  input  logic                  flop_forward,

  output logic [STATE_BITS-1:0] table_state,
  output logic [STATE_BITS-1:0] flop_state,
  output logic [1:0]            table_heavy_forward,
  output logic [1:0]            flop_heavy_forward,
  output logic                  expire
);

  logic [STATE_BITS-1:0]        base;
  logic [STATE_BITS-1:0]        updated;
  logic [INTERVAL_COUNT_BITS:0] interval_sum;
  logic [15:0]                  since_start;
  logic                         restart;
  logic [15:0]                  scanned_last;
  logic [15:0]                  age;
  logic [1:0]                   table_in_forward;
  logic [1:0]                   flop_in_forward;
  logic [1:0]                   base_forward;

  // same-flow update, the one-cycle loop
  assign base = init ? '0 : (own_in_table ? table_in : flop_in);

  // The interval sum and the restart test are formed side by side and the restart only selects,
  // so the loop stays one add deep. A word last updated before the start of the op's interval
  // gives a negative distance, which catches a word of the same parity two intervals old.
  assign interval_sum = {1'b0, base[STATE_INTERVAL_LSB +: INTERVAL_COUNT_BITS]} + (INTERVAL_COUNT_BITS + 1)'(length);
  assign since_start = base[STATE_LAST_LSB +: 16] - start_tick;
  assign restart = (base[STATE_PARITY_BIT] != parity) | (since_start >= 16'h8000);

  always_comb begin
    updated = '0;
    updated[STATE_PACKETS_LSB +: PACKET_COUNT_BITS] = base[STATE_PACKETS_LSB +: PACKET_COUNT_BITS] + PACKET_COUNT_BITS'(1);
    updated[STATE_BYTES_LSB +: BYTE_COUNT_BITS] = base[STATE_BYTES_LSB +: BYTE_COUNT_BITS] + BYTE_COUNT_BITS'(length);
    updated[STATE_FIRST_LSB +: 16] = init ? stored_time : base[STATE_FIRST_LSB +: 16];
    updated[STATE_LAST_LSB +: 16] = stored_time;
    updated[STATE_HEAVY_BIT] = base[STATE_HEAVY_BIT];
    updated[STATE_PARITY_BIT] = parity;
    if (restart) begin
      updated[STATE_INTERVAL_LSB +: INTERVAL_COUNT_BITS] = INTERVAL_COUNT_BITS'(length);
    end else if (interval_sum[INTERVAL_COUNT_BITS]) begin
      updated[STATE_INTERVAL_LSB +: INTERVAL_COUNT_BITS] = '1;
    end else begin
      updated[STATE_INTERVAL_LSB +: INTERVAL_COUNT_BITS] = interval_sum[INTERVAL_COUNT_BITS-1:0];
    end
  end

  // The heavy bit of a word forwarded from P8 is settled there after the forward, so each output
  // word records whether its bit comes from the P8 table word (bit 0) or the P8 flop word (bit 1).
  assign table_in_forward = {1'b0, table_forward};
  assign flop_in_forward = {flop_forward, 1'b0};
  assign base_forward = init ? 2'b00 : (own_in_table ? table_in_forward : flop_in_forward);

  always_comb begin
    case (op)
      OP_LOOKUP: begin
        table_state = updated;
        flop_state = own_in_flop ? updated : table_in;
        table_heavy_forward = base_forward;
        flop_heavy_forward = own_in_flop ? base_forward : table_in_forward;
      end
      OP_KICK: begin
        table_state = flop_in;
        flop_state = table_read ? table_in : flop_in;
        table_heavy_forward = flop_in_forward;
        flop_heavy_forward = table_read ? table_in_forward : flop_in_forward;
      end
      OP_RETRY: begin
        table_state = flop_in;
        flop_state = flop_in;
        table_heavy_forward = flop_in_forward;
        flop_heavy_forward = flop_in_forward;
      end
      OP_ACCESS: begin
        table_state = access_write ? access_state : table_in;
        flop_state = flop_in;
        table_heavy_forward = access_write ? 2'b00 : table_in_forward;
        flop_heavy_forward = flop_in_forward;
      end
      default: begin
        table_state = table_in;
        flop_state = flop_in;
        table_heavy_forward = table_in_forward;
        flop_heavy_forward = flop_in_forward;
      end
    endcase
  end

  // aging
  assign scanned_last = scan_stash ? flop_in[STATE_LAST_LSB +: 16] : table_in[STATE_LAST_LSB +: 16];
  assign age = current_time - scanned_last;
  assign expire = (op == OP_SCAN) & entry_valid & (age > timeout);

endmodule
