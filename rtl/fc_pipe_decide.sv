module fc_pipe_decide
  import fc_pkg::*;
(
  input  logic             op_valid,
  input  op_t              op,
  input  logic             access_write,
  input  logic             access_value,
  input  logic             scan_stash,
  input  logic [1:0]       target_way,
  input  logic [1:0]       slot,

  input  logic [WAYS-1:0]        candidate_valid,
  input  logic [WAYS-1:0]        candidate_hit,
  input  logic [STASH_SLOTS-1:0] stash_valid,
  input  logic [STASH_SLOTS-1:0] stash_hit,
  input  logic                   transit_valid,
  input  logic                   transit_hit,
  input  logic [1:0]             transit_origin,
  input  logic [3:0]             transit_kicks,
  input  logic [1:0]             victim_way,
  input  logic [1:0]             insert_way,
  input  logic [3:0]             kick_limit,

  output logic             new_flow,
  output logic             not_tracked,
  output logic [1:0]       area,
  output logic [1:0]       way_or_slot,
  output logic             entry_valid,

  output logic             table_touch,
  output logic [1:0]       table_way,
  output logic             table_read,
  output logic             table_write,
  output logic             key_write,
  output logic             valid_write,
  output logic             valid_value,

  output logic             flop_read,
  output logic [2:0]       flop_source,
  output logic             flop_write,
  output logic [2:0]       flop_dest,

  output logic             init,
  output logic             own_in_table,
  output logic             own_in_flop,

  output logic             stash_set,
  output logic [1:0]       stash_set_slot,
  output logic             stash_release,
  output logic             transit_load,
  output logic [3:0]       transit_load_kicks,
  output logic             transit_release,
  output logic             victim_advance,
  output logic             insert_advance,
  output logic             stash_insert,
  output logic             kick_evict,
  output logic             kick_counted
);

  localparam logic [2:0] TRANSIT = 3'd4;

  logic       hit;
  logic [1:0] hit_way;
  logic [1:0] hit_slot;
  logic [1:0] empty_way;
  logic [1:0] free_slot;
  logic       any_empty;
  logic       any_free;
  logic       table_hit;
  logic       stash_hit_any;
  logic       limit_reached;
  logic [1:0] swap_way;

  // priority encoders
  always_comb begin
    hit_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (candidate_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // empty entries are taken in way order from insert_way, which spreads flows over all
  // eight state macros, so that reads and posted writes of one bank rarely collide
  always_comb begin
    empty_way = insert_way;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (!candidate_valid[insert_way + 2'(step)]) begin
        empty_way = insert_way + 2'(step);
      end
    end
  end

  always_comb begin
    hit_slot = '0;
    free_slot = '0;
    for (int index = STASH_SLOTS - 1; index >= 0; index--) begin
      if (stash_hit[index]) begin
        hit_slot = 2'(index);
      end
      if (!stash_valid[index]) begin
        free_slot = 2'(index);
      end
    end
  end

  assign table_hit = |candidate_hit;
  assign stash_hit_any = |stash_hit;
  assign any_empty = ~&candidate_valid;
  assign any_free = ~&stash_valid;

  // A chain parks its transit entry on the KICK after the last counted one,
  // without looking for an empty candidate again.
  assign limit_reached = transit_kicks >= kick_limit;
  assign swap_way = (victim_way == transit_origin) ? victim_way + 2'd1 : victim_way;

  always_comb begin
    hit = 1'b0;
    new_flow = 1'b0;
    not_tracked = 1'b0;
    area = AREA_NONE;
    way_or_slot = '0;
    entry_valid = 1'b0;
    table_touch = 1'b0;
    table_way = '0;
    table_read = 1'b0;
    table_write = 1'b0;
    key_write = 1'b0;
    valid_write = 1'b0;
    valid_value = 1'b1;
    flop_read = 1'b0;
    flop_source = TRANSIT;
    flop_write = 1'b0;
    flop_dest = TRANSIT;
    init = 1'b0;
    own_in_table = 1'b0;
    own_in_flop = 1'b0;
    stash_set = 1'b0;
    stash_set_slot = free_slot;
    stash_release = 1'b0;
    transit_load = 1'b0;
    transit_load_kicks = '0;
    transit_release = 1'b0;
    victim_advance = 1'b0;
    insert_advance = 1'b0;
    stash_insert = 1'b0;
    kick_evict = 1'b0;
    kick_counted = 1'b0;

    if (op_valid) begin
      case (op)
        OP_LOOKUP: begin
          hit = table_hit | stash_hit_any | transit_hit;
          new_flow = ~hit;
          if (table_hit) begin
            area = AREA_TABLE;
            way_or_slot = hit_way;
            table_touch = 1'b1;
            table_way = hit_way;
            table_read = 1'b1;
            table_write = 1'b1;
            own_in_table = 1'b1;
          end else if (stash_hit_any) begin
            area = AREA_STASH;
            way_or_slot = hit_slot;
            flop_read = 1'b1;
            flop_source = {1'b0, hit_slot};
            flop_write = 1'b1;
            flop_dest = {1'b0, hit_slot};
            own_in_flop = 1'b1;
          end else if (transit_hit) begin
            area = AREA_TRANSIT;
            flop_read = 1'b1;
            flop_write = 1'b1;
            own_in_flop = 1'b1;
          end else if (any_empty) begin
            area = AREA_TABLE;
            way_or_slot = empty_way;
            table_touch = 1'b1;
            table_way = empty_way;
            table_write = 1'b1;
            key_write = 1'b1;
            valid_write = 1'b1;
            init = 1'b1;
            own_in_table = 1'b1;
            insert_advance = 1'b1;
          end else if (!transit_valid) begin
            area = AREA_TABLE;
            way_or_slot = victim_way;
            table_touch = 1'b1;
            table_way = victim_way;
            table_read = 1'b1;
            table_write = 1'b1;
            key_write = 1'b1;
            flop_write = 1'b1;
            transit_load = 1'b1;
            victim_advance = 1'b1;
            init = 1'b1;
            own_in_table = 1'b1;
          end else if (any_free) begin
            area = AREA_STASH;
            way_or_slot = free_slot;
            flop_write = 1'b1;
            flop_dest = {1'b0, free_slot};
            stash_set = 1'b1;
            stash_insert = 1'b1;
            init = 1'b1;
            own_in_flop = 1'b1;
          end else begin
            not_tracked = 1'b1;
          end
        end

        OP_KICK: begin
          if (transit_hit) begin
            flop_read = 1'b1;
            if (limit_reached) begin
              transit_release = 1'b1;
              if (any_free) begin
                flop_write = 1'b1;
                flop_dest = {1'b0, free_slot};
                stash_set = 1'b1;
                stash_insert = 1'b1;
              end else begin
                kick_evict = 1'b1;
              end
            end else if (any_empty) begin
              kick_counted = 1'b1;
              table_touch = 1'b1;
              table_way = empty_way;
              insert_advance = 1'b1;
              table_write = 1'b1;
              key_write = 1'b1;
              valid_write = 1'b1;
              transit_release = 1'b1;
            end else begin
              kick_counted = 1'b1;
              table_touch = 1'b1;
              table_way = swap_way;
              table_read = 1'b1;
              table_write = 1'b1;
              key_write = 1'b1;
              flop_write = 1'b1;
              transit_load = 1'b1;
              transit_load_kicks = transit_kicks + 4'd1;
            end
          end
        end

        OP_RETRY: begin
          if (stash_hit[slot] && any_empty) begin
            table_touch = 1'b1;
            table_way = empty_way;
            insert_advance = 1'b1;
            table_write = 1'b1;
            key_write = 1'b1;
            valid_write = 1'b1;
            flop_read = 1'b1;
            flop_source = {1'b0, slot};
            stash_release = 1'b1;
          end
        end

        OP_SCAN: begin
          if (scan_stash) begin
            entry_valid = stash_valid[slot];
            flop_read = 1'b1;
            flop_source = {1'b0, slot};
          end else begin
            entry_valid = candidate_valid[target_way];
            table_touch = 1'b1;
            table_way = target_way;
            table_read = 1'b1;
          end
        end

        OP_ACCESS: begin
          table_touch = 1'b1;
          table_way = target_way;
          if (access_write) begin
            entry_valid = access_value;
            table_write = 1'b1;
            key_write = 1'b1;
            valid_write = 1'b1;
            valid_value = access_value;
          end else begin
            entry_valid = candidate_valid[target_way];
            table_read = 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
