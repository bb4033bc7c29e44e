module fc_csr #(
  parameter int TOP_COUNT_DEPTH = 32
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            bus_valid,
  input  logic            bus_write,
  input  logic [9:0]      bus_address,
  input  logic [31:0]     bus_write_data,
  output logic            bus_done,
  output logic [31:0]     bus_read_data,
  output logic            bus_error,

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

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_CAPABILITY = 10'h003;
  localparam logic [9:0] ADDRESS_HASH_SEED0 = 10'h004;
  localparam logic [9:0] ADDRESS_HASH_SEED1 = 10'h005;
  localparam logic [9:0] ADDRESS_HASH_SEED2 = 10'h006;
  localparam logic [9:0] ADDRESS_HASH_SEED3 = 10'h007;
  localparam logic [9:0] ADDRESS_TIMEOUT = 10'h008;
  localparam logic [9:0] ADDRESS_TIME_SHIFT = 10'h009;
  localparam logic [9:0] ADDRESS_INTERVAL = 10'h00A;
  localparam logic [9:0] ADDRESS_KICK_LIMIT = 10'h00B;
  localparam logic [9:0] ADDRESS_INTERNAL_SHARE = 10'h00C;
  localparam logic [9:0] ADDRESS_SCAN_RATE = 10'h00D;
  localparam logic [9:0] ADDRESS_COUNTER_FIRST = 10'h010;
  localparam logic [9:0] ADDRESS_ACCESS_LOCATION = 10'h020;
  localparam logic [9:0] ADDRESS_ACCESS_CONTROL = 10'h021;
  localparam logic [9:0] ADDRESS_ACCESS_KEY0 = 10'h024;
  localparam logic [9:0] ADDRESS_ACCESS_STATE0 = 10'h028;
  localparam logic [9:0] ADDRESS_ACCESS_VALID = 10'h02C;

  localparam int COUNTERS = 10;
  localparam logic [31:0] BLOCK_ID = 32'h4643_0100;
  localparam logic [5:0] DEPTH_FIELD = 6'(TOP_COUNT_DEPTH);

  logic [1:0]             control;
  logic [3:0][8:0]        hash_seed;
  logic [15:0]            timeout;
  logic [4:0]             time_shift;
  logic [31:0]            interval;
  logic [3:0]             kick_limit;
  logic [4:0]             internal_share;
  logic [15:0]            scan_rate;
  logic [10:0]            location;
  logic [3:0][31:0]       key_words;
  logic [3:0][31:0]       state_words;
  logic                   entry_valid;
  logic [COUNTERS-1:0][31:0] counters;
  logic [COUNTERS-1:0]    events;
  logic                   access_busy;
  logic                   write_strobe;
  logic                   access_start;
  logic                   read_back;
  logic                   register_load;
  logic                   register_clk;
  logic [1:0]             word_select;
  logic [3:0]             counter_select;

  assign write_strobe = bus_valid & bus_write;
  assign access_start = write_strobe & (bus_address == ADDRESS_ACCESS_CONTROL) & (bus_write_data[1:0] != 2'b00);
  assign read_back = access_busy & access_done & ~access_write;

  // configuration registers
  // The gate also opens during reset, because these flops reset synchronously.
  assign register_load = write_strobe | read_back | ~rst_n;

  fc_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_load),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      control <= 2'b11;
      hash_seed <= '0;
      timeout <= 16'h0100;
      time_shift <= 5'd10;
      interval <= 32'h0010_0000;
      kick_limit <= 4'd4;
      internal_share <= 5'd12;
      scan_rate <= '0;
      location <= '0;
      key_words <= '0;
      state_words <= '0;
      entry_valid <= 1'b0;
    end else if (read_back) begin
      key_words <= access_read_key;
      state_words <= access_read_state;
      entry_valid <= access_read_valid;
    end else if (write_strobe) begin
      case (bus_address)
        ADDRESS_CONTROL: control <= bus_write_data[1:0];
        ADDRESS_HASH_SEED0: hash_seed[0] <= bus_write_data[8:0];
        ADDRESS_HASH_SEED1: hash_seed[1] <= bus_write_data[8:0];
        ADDRESS_HASH_SEED2: hash_seed[2] <= bus_write_data[8:0];
        ADDRESS_HASH_SEED3: hash_seed[3] <= bus_write_data[8:0];
        ADDRESS_TIMEOUT: timeout <= bus_write_data[15:0];
        ADDRESS_TIME_SHIFT: time_shift <= bus_write_data[4:0];
        ADDRESS_INTERVAL: interval <= bus_write_data;
        ADDRESS_KICK_LIMIT: kick_limit <= bus_write_data[3:0];
        ADDRESS_INTERNAL_SHARE: internal_share <= bus_write_data[4:0];
        ADDRESS_SCAN_RATE: scan_rate <= bus_write_data[15:0];
        ADDRESS_ACCESS_LOCATION: location <= bus_write_data[10:0];
        ADDRESS_ACCESS_KEY0 + 10'd0: key_words[0] <= bus_write_data;
        ADDRESS_ACCESS_KEY0 + 10'd1: key_words[1] <= bus_write_data;
        ADDRESS_ACCESS_KEY0 + 10'd2: key_words[2] <= bus_write_data;
        ADDRESS_ACCESS_KEY0 + 10'd3: key_words[3] <= bus_write_data;
        ADDRESS_ACCESS_STATE0 + 10'd0: state_words[0] <= bus_write_data;
        ADDRESS_ACCESS_STATE0 + 10'd1: state_words[1] <= bus_write_data;
        ADDRESS_ACCESS_STATE0 + 10'd2: state_words[2] <= bus_write_data;
        ADDRESS_ACCESS_STATE0 + 10'd3: state_words[3] <= bus_write_data;
        ADDRESS_ACCESS_VALID: entry_valid <= bus_write_data[0];
        default: begin
        end
      endcase
    end
  end

  assign cfg_hash_seed = hash_seed;
  assign cfg_timeout = timeout;
  assign cfg_time_shift = time_shift;
  assign cfg_interval = interval;
  assign cfg_kick_limit = kick_limit;
  assign cfg_internal_share = (internal_share < 5'd2) ? 5'd2 : internal_share;
  assign cfg_scan_rate = scan_rate;
  assign cfg_aging_enable = control[0];
  assign cfg_report_enable = control[1];

  // event counters
  assign events = {count_interval,
                   count_export_record,
                   count_kick,
                   count_export_drop,
                   count_timeout,
                   count_eviction,
                   count_stash_insert,
                   count_not_tracked,
                   count_new,
                   count_descriptor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (events[index]) begin
          counters[index] <= counters[index] + 32'd1;
        end
      end
    end
  end

  // indirect table access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
      access_busy <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_request <= access_start;
      if (access_start) begin
        access_busy <= 1'b1;
        access_write <= bus_write_data[1];
      end else if (access_done) begin
        access_busy <= 1'b0;
      end
    end
  end

  assign access_location = location;
  assign access_key = key_words;
  assign access_state = state_words;
  assign access_valid = entry_valid;

  assign bus_done = (bus_valid & ~access_start) | (access_busy & access_done);

  // read data
  // The seed, key, state and counter groups start on aligned word addresses,
  // so the low address bits select the word.
  assign word_select = bus_address[1:0];
  assign counter_select = bus_address[3:0];

  always_comb begin
    bus_read_data = '0;
    bus_error = 1'b0;
    case (bus_address)
      ADDRESS_ID: bus_read_data = BLOCK_ID;
      ADDRESS_CONTROL: bus_read_data[1:0] = control;
      ADDRESS_STATUS: begin
        bus_read_data[0] = transit_busy;
        bus_read_data[6:4] = stash_count;
        bus_read_data[22:16] = queue_count;
      end
      ADDRESS_CAPABILITY: bus_read_data[5:0] = DEPTH_FIELD;
      ADDRESS_HASH_SEED0,
      ADDRESS_HASH_SEED1,
      ADDRESS_HASH_SEED2,
      ADDRESS_HASH_SEED3: bus_read_data[8:0] = hash_seed[word_select];
      ADDRESS_TIMEOUT: bus_read_data[15:0] = timeout;
      ADDRESS_TIME_SHIFT: bus_read_data[4:0] = time_shift;
      ADDRESS_INTERVAL: bus_read_data = interval;
      ADDRESS_KICK_LIMIT: bus_read_data[3:0] = kick_limit;
      ADDRESS_INTERNAL_SHARE: bus_read_data[4:0] = internal_share;
      ADDRESS_SCAN_RATE: bus_read_data[15:0] = scan_rate;
      ADDRESS_ACCESS_LOCATION: bus_read_data[10:0] = location;
      ADDRESS_ACCESS_CONTROL: bus_read_data = '0;
      ADDRESS_ACCESS_KEY0 + 10'd0,
      ADDRESS_ACCESS_KEY0 + 10'd1,
      ADDRESS_ACCESS_KEY0 + 10'd2,
      ADDRESS_ACCESS_KEY0 + 10'd3: bus_read_data = key_words[word_select];
      ADDRESS_ACCESS_STATE0 + 10'd0,
      ADDRESS_ACCESS_STATE0 + 10'd1,
      ADDRESS_ACCESS_STATE0 + 10'd2,
      ADDRESS_ACCESS_STATE0 + 10'd3: bus_read_data = state_words[word_select];
      ADDRESS_ACCESS_VALID: bus_read_data[0] = entry_valid;
      default: begin
        if (bus_address >= ADDRESS_COUNTER_FIRST && bus_address < ADDRESS_COUNTER_FIRST + 10'(COUNTERS)) begin
          bus_read_data = counters[counter_select];
        end else begin
          bus_error = 1'b1;
        end
      end
    endcase
  end

endmodule
