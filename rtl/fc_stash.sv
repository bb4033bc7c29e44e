module fc_stash
  import fc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  set_enable,
  input  logic [1:0]                            set_slot,
  input  logic [KEY_BITS-1:0]                   set_key,
  input  logic                                  release_enable,
  input  logic [1:0]                            release_slot,
  input  logic                                  scan_clear_enable,
  input  logic [1:0]                            scan_clear_slot,

  input  logic                                  state_write,
  input  logic [1:0]                            state_slot,
  input  logic [STATE_BITS-1:0]                 state_data,

  input  logic                                  arm_all,
  input  logic                                  disarm_enable,
  input  logic [1:0]                            disarm_slot,

  output logic [STASH_SLOTS-1:0]                valid,
  output logic [STASH_SLOTS-1:0]                armed,
  output logic [STASH_SLOTS-1:0][KEY_BITS-1:0]  key,
  output logic [STASH_SLOTS-1:0][STATE_BITS-1:0] state
);

  for (genvar slot = 0; slot < STASH_SLOTS; slot++) begin : g_slot
    logic set_here;
    logic release_here;
    logic scan_clear_here;

    assign set_here = set_enable & (set_slot == 2'(slot));
    assign release_here = release_enable & (release_slot == 2'(slot));
    assign scan_clear_here = scan_clear_enable & (scan_clear_slot == 2'(slot));

    // a set from P5 is younger than a scan clear from P8, so it wins
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[slot] <= 1'b0;
      end else if (set_here) begin
        valid[slot] <= 1'b1;
      end else if (release_here | scan_clear_here) begin
        valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed[slot] <= 1'b0;
      end else if (arm_all) begin
        armed[slot] <= 1'b1;
      end else if (disarm_enable & (disarm_slot == 2'(slot))) begin
        armed[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (set_here) begin
        key[slot] <= set_key;
      end
    end

    always_ff @(posedge clk) begin
      if (state_write & (state_slot == 2'(slot))) begin
        state[slot] <= state_data;
      end
    end
  end

endmodule
