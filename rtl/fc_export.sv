module fc_export
  import fc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,

  input  logic                   record_valid,
  input  logic [RECORD_BITS-1:0] record_data,
  output logic                   record_room,

  input  logic                   report_valid,
  input  logic [RECORD_BITS-1:0] report_data,
  output logic                   report_ready,

  output logic                   exp_valid,
  input  logic                   exp_ready,
  output logic [RECORD_BITS-1:0] exp_data,

  output logic [6:0]             queue_count,
  output logic                   count_export_record
);

  localparam int QUEUE_ENTRIES = 64;

  logic                   incoming_valid;
  logic [RECORD_BITS-1:0] incoming_data;

  logic                   hold_valid;
  logic [RECORD_BITS-1:0] hold_data;
  logic                   hold_load;
  logic                   hold_clk;

  logic [5:0]             write_pointer;
  logic [5:0]             read_pointer;
  logic [6:0]             stored;
  logic [6:0]             reserved;
  logic                   last_write;
  logic                   write_wanted;
  logic                   read_wanted;
  logic                   issue_write;
  logic                   issue_read;

  logic                   sram_enable;
  logic                   sram_write;
  logic                   sram_read;
  logic [5:0]             sram_address;
  logic [RECORD_BITS-1:0] sram_write_data;
  logic                   sram_data_clk;
  logic [RECORD_BITS-1:0] sram_read_data;
  logic                   read_returning;

  logic [1:0]             out_valid;
  logic [RECORD_BITS-1:0] head_data;
  logic [RECORD_BITS-1:0] second_data;
  logic                   departing;
  logic                   head_free;
  logic                   head_load;
  logic                   second_load;
  logic                   head_clk;
  logic                   second_clk;
  logic [1:0]             out_count;
  logic [1:0]             in_flight;
  logic [1:0]             out_next_count;

  logic [6:0]             held;

  logic                   room;
  logic                   room_check;
  logic                   room_next;
  logic [6:0]             stored_next;
  logic                   hold_valid_next;
  logic [1:0]             out_valid_next;

  // incoming records, pipeline first
  assign report_ready = record_room & ~record_valid;
  assign incoming_valid = record_valid | (report_valid & report_ready);
  assign incoming_data = record_valid ? record_data : report_data;

  // macro arbitration
  // a read is issued only when the output buffer is sure to have a place for its data
  // two cycles later, which keeps exp_ready out of the macro and record_room paths
  // A record that arrives behind a full hold register moves the hold register into the macro in
  // place of a read, so the record always has a place and only a full macro lowers the room.
  assign out_count = {1'b0, out_valid[0]} + {1'b0, out_valid[1]};
  assign in_flight = {1'b0, sram_read} + {1'b0, read_returning};
  assign read_wanted = (stored != 7'd0) & (({1'b0, out_count} + {1'b0, in_flight}) < 3'd2);
  assign write_wanted = hold_valid | incoming_valid;
  assign issue_read = read_wanted & (~write_wanted | last_write) & ~(hold_valid & incoming_valid);
  assign issue_write = (write_wanted & ~(read_wanted & last_write)) | (hold_valid & incoming_valid);

  // room while fewer than 64 records wait behind the output buffer
  // The room is registered from the next state of the registers it depends on, so that the
  // pipeline's record decision does not wait on the queue's adders. room_check holds it to
  // the same function of the present state.
  assign reserved = stored + {6'd0, hold_valid};
  assign room_check = reserved < 7'(QUEUE_ENTRIES);
  assign record_room = rst_n & room;

  // hold register
  // an arriving record waits here while the macro reads, or takes the place of the record that
  // is written this cycle, so the enable needs nothing of the arrival but its valid
  assign hold_load = incoming_valid & (hold_valid | (read_wanted & last_write));

  fc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= incoming_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
    end
  end

  assign hold_valid_next = hold_load | (hold_valid & ~issue_write);

  // macro inputs, all from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
      sram_address <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      last_write <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      sram_enable <= issue_write | issue_read;
      sram_write <= issue_write;
      sram_read <= issue_read;
      read_returning <= sram_read;
      if (issue_write) begin
        sram_address <= write_pointer;
        write_pointer <= write_pointer + 6'd1;
        stored <= stored + 7'd1;
        last_write <= 1'b1;
      end else if (issue_read) begin
        sram_address <= read_pointer;
        read_pointer <= read_pointer + 6'd1;
        stored <= stored - 7'd1;
        last_write <= 1'b0;
      end
    end
  end

  fc_clock_gate u_sram_data_gate (
    .clk         (clk),
    .enable      (issue_write),
    .test_enable (scan_en),
    .gated_clk   (sram_data_clk)
  );

  always_ff @(posedge sram_data_clk) begin
    sram_write_data <= hold_valid ? hold_data : incoming_data;
  end

  fc_sram_64x256 u_queue (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // next room
  always_comb begin
    stored_next = stored;
    if (issue_write) begin
      stored_next = stored + 7'd1;
    end else if (issue_read) begin
      stored_next = stored - 7'd1;
    end
  end

  assign room_next = (stored_next + {6'd0, hold_valid_next}) < 7'(QUEUE_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= room_next;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (room == room_check)
        else $error("export: registered room %0b differs from the queue state %0b", room, room_check);
      assert (held <= 7'(QUEUE_ENTRIES + 2))
        else $error("export: %0d records held, more than the queue and output buffer", held);
    end
  end
`endif

  // output buffer, head drives exp_data
  assign exp_valid = out_valid[0];
  assign exp_data = head_data;
  assign departing = out_valid[0] & exp_ready;
  assign head_free = ~out_valid[0] | departing;
  assign head_load = head_free & (out_valid[1] | read_returning);
  assign second_load = read_returning & (out_valid[1] ? head_free : (out_valid[0] & ~departing));
  assign out_next_count = out_count - {1'b0, departing} + {1'b0, read_returning};

  fc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  fc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= out_valid[1] ? second_data : sram_read_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= sram_read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid[0] <= (out_next_count != 2'd0);
      out_valid[1] <= (out_next_count == 2'd2);
    end
  end

  // occupancy, at most 66 records, so the 7-bit count never saturates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      count_export_record <= 1'b0;
    end else begin
      held <= held + {6'd0, incoming_valid} - {6'd0, departing};
      count_export_record <= departing;
    end
  end

  assign queue_count = held;

endmodule
