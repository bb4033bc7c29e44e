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
  input  logic [15:0]           current_time,
  input  logic [15:0]           timeout,

  input  logic [STATE_BITS-1:0] table_in,
  input  logic [STATE_BITS-1:0] flop_in,

  output logic [STATE_BITS-1:0] table_state,
  output logic [STATE_BITS-1:0] flop_state,
  output logic                  expire
);

  logic [STATE_BITS-1:0] base;
  logic [STATE_BITS-1:0] updated;
  logic [15:0]           scanned_last;
  logic [15:0]           age;

  // same-flow update, the one-cycle loop
  assign base = init ? '0 : (own_in_table ? table_in : flop_in);

  always_comb begin
    updated = '0;
    updated[STATE_PACKETS_LSB +: 32] = base[STATE_PACKETS_LSB +: 32] + 32'd1;
    updated[STATE_BYTES_LSB +: 48] = base[STATE_BYTES_LSB +: 48] + {32'd0, length};
    updated[STATE_FIRST_LSB +: 16] = init ? stored_time : base[STATE_FIRST_LSB +: 16];
    updated[STATE_LAST_LSB +: 16] = stored_time;
    updated[STATE_HEAVY_BIT] = base[STATE_HEAVY_BIT];
  end

  always_comb begin
    case (op)
      OP_LOOKUP: begin
        table_state = updated;
        flop_state = own_in_flop ? updated : table_in;
      end
      OP_KICK: begin
        table_state = flop_in;
        flop_state = table_read ? table_in : flop_in;
      end
      OP_RETRY: begin
        table_state = flop_in;
        flop_state = flop_in;
      end
      OP_ACCESS: begin
        table_state = access_write ? access_state : table_in;
        flop_state = flop_in;
      end
      default: begin
        table_state = table_in;
        flop_state = flop_in;
      end
    endcase
  end

  // aging
  assign scanned_last = scan_stash ? flop_in[STATE_LAST_LSB +: 16] : table_in[STATE_LAST_LSB +: 16];
  assign age = current_time - scanned_last;
  assign expire = (op == OP_SCAN) & entry_valid & (age > timeout);

endmodule
