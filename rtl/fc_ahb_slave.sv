module fc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge_sync,
  input  logic        core_reset_sync,
  input  logic [31:0] answer_data,
  input  logic        answer_error
);

  typedef enum logic [2:0] {
    READY = 3'd0,
    HOLD = 3'd1,
    WAIT = 3'd2,
    ERROR_FIRST = 3'd3,
    ERROR_LAST = 3'd4
  } slave_state_t;

  localparam logic [2:0] QUIET_CYCLES = 3'd4;
  localparam logic [3:0] RESET_WAIT_CYCLES = 4'd12;

  slave_state_t state;
  logic [2:0]   quiet_count;
  logic [9:0]   pending_address;
  logic         pending_write;
  logic         transfer;
  logic         transfer_bad;
  logic         quiet;
  logic         arrived_in_reset;
  logic [3:0]   reset_wait_count;
  logic         refuse;
  logic         error_start;

  // address phase
  assign transfer = hsel & hready & (htrans == 2'b10 || htrans == 2'b11) & (state == READY || state == ERROR_LAST);
  assign transfer_bad = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign quiet = (quiet_count == QUIET_CYCLES) & ~acknowledge_sync;

  // An access that finds the core reset status already high waits for it to
  // fall, because the core may have left reset a few cycles before. A status
  // that rises under an access refuses it at once.
  assign refuse = core_reset_sync & (~arrived_in_reset | (reset_wait_count == RESET_WAIT_CYCLES));

  assign error_start = (transfer & transfer_bad)
                     | (state == HOLD & refuse)
                     | (state == WAIT & core_reset_sync)
                     | (state == WAIT & acknowledge_sync & answer_error);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= READY;
      request <= 1'b0;
    end else begin
      case (state)
        READY, ERROR_LAST: begin
          if (transfer && transfer_bad) begin
            state <= ERROR_FIRST;
          end else if (transfer) begin
            state <= HOLD;
          end else begin
            state <= READY;
          end
        end
        HOLD: begin
          if (refuse) begin
            state <= ERROR_FIRST;
          end else if (!core_reset_sync && quiet) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (core_reset_sync) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_sync && answer_error) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state <= READY;
            request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= READY;
        end
      endcase
    end
  end

  // The quiet count restarts while a late acknowledge is seen, so one raised
  // just before the core saw the drop is never taken for the next request.
  always_ff @(posedge hclk) begin
    if (!hresetn || error_start) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_CYCLES) begin
      if (acknowledge_sync) begin
        quiet_count <= '0;
      end else if (!request) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      arrived_in_reset <= 1'b0;
      reset_wait_count <= '0;
    end else if (transfer) begin
      arrived_in_reset <= core_reset_sync;
      reset_wait_count <= '0;
    end else if (!core_reset_sync) begin
      arrived_in_reset <= 1'b0;
    end else if (state == HOLD && reset_wait_count != RESET_WAIT_CYCLES) begin
      reset_wait_count <= reset_wait_count + 4'd1;
    end
  end

  // pending access and request registers, no reset
  always_ff @(posedge hclk) begin
    if (transfer) begin
      pending_address <= haddr[11:2];
      pending_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == HOLD && hresetn && !core_reset_sync && quiet) begin
      request_address <= pending_address;
      request_write <= pending_write;
      request_data <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && acknowledge_sync) begin
      hrdata <= answer_data;
    end
  end

  assign hreadyout = (state == READY) | (state == ERROR_LAST);
  assign hresp = (state == ERROR_FIRST) | (state == ERROR_LAST);

endmodule
