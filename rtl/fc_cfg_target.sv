module fc_cfg_target (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_sync,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] answer_data,
  output logic        answer_error,
  output logic        core_reset_status,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [9:0]  bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    ISSUE = 2'd1,
    PERFORM = 2'd2,
    ANSWER = 2'd3
  } target_state_t;

  target_state_t state;
  logic [3:0]    ready_count;
  logic          dropped;
  logic          performing;
  logic          drop_seen;

  // The status stays high for 16 cycles after the release so that the fabric
  // sees it and the core then sees the request drop that answers it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_reset_status <= 1'b1;
    end else if (core_reset_status) begin
      ready_count <= ready_count + 4'd1;
      if (ready_count == 4'd15) begin
        core_reset_status <= 1'b0;
      end
    end
  end

  assign performing = (state == ISSUE) | (state == PERFORM);
  assign drop_seen = dropped | ~request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      dropped <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (request_sync && !core_reset_status) begin
            state <= ISSUE;
          end
        end
        ISSUE, PERFORM: begin
          dropped <= drop_seen;
          if (bus_done && drop_seen) begin
            state <= IDLE;
          end else if (bus_done) begin
            state <= ANSWER;
            acknowledge <= 1'b1;
          end else begin
            state <= PERFORM;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // captured request, no reset
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync && !core_reset_status) begin
      bus_address <= request_address;
      bus_write <= request_write;
      bus_write_data <= request_data;
    end
  end

  assign bus_valid = (state == ISSUE);

  // The answer registers have no reset, so an acknowledge that reaches the
  // fabric after a core reset still carries the data it was raised with.
  always_ff @(posedge clk) begin
    if (performing && bus_done) begin
      answer_data <= bus_read_data;
      answer_error <= bus_error;
    end
  end

endmodule
