module rob_free_list #(
  parameter int HELD = 4
) (
  input  logic             clk,
  input  logic             srst_n,
  output logic [7:0]       slot_valid,
  output logic [7:0][7:0]  slot_id,
  input  logic [7:0]       slot_take,
  input  logic [4:0]       op_valid,
  input  logic [4:0]       op_write,
  input  logic [4:0][15:0] op_meta,
  input  logic [7:0][7:0]  lookup_slot,
  output logic [7:0]       lookup_written,
  output logic [7:0]       lookup_has_data,
  output logic [255:0]     written,
  output logic [8:0]       free_slots
);

  logic [255:0]    available;
  logic [255:0]    has_data;
  logic [7:0]      take;
  logic [7:0][2:0] held;
  logic [7:0]      give_needed;
  logic [7:0]      own_found;
  logic [7:0][3:0] own_index;
  logic [7:0]      shared_request;
  logic [7:0]      give;
  logic [7:0][7:0] give_slot;
  logic [7:0]      group_any;
  logic [7:0]      group_two;
  logic [7:0][3:0] group_first;
  logic [7:0][3:0] group_second;
  logic [7:0][3:0] group_index;
  logic [7:0]      group_usable;
  logic [7:0][2:0] group_rank;
  logic [3:0]      group_count;
  logic [7:0]      group_taken;
  logic [7:0]      taken_last;
  logic [7:0][3:0] taken_index;
  logic [3:0]      request_count;
  logic [7:0][2:0] request_rank;
  logic [2:0]      shared_start;
  logic [7:0]      shared_grant;
  logic [7:0][6:0] shared_slot;
  logic [255:0]    reserve_mask;
  logic [255:0]    release_mask;
  logic [255:0]    read_mask;
  logic [255:0]    written_set;
  logic [255:0]    written_data;
  logic [3:0]      take_count;
  logic [2:0]      release_count;
  logic [3:0]      take_total;
  logic [2:0]      release_total;
  logic [4:0]      free_change;

  // boundary register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      take <= '0;
    end else begin
      take <= slot_take;
    end
  end

  // gifts, own slots first
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      give_needed[port] = held[port] < 3'(HELD) || take[port];
      own_found[port] = 1'b0;
      own_index[port] = '0;
      for (int position = 15; position >= 0; position--) begin
        if (available[16 * port + position]) begin
          own_found[port] = 1'b1;
          own_index[port] = 4'(position);
        end
      end
      shared_request[port] = give_needed[port] && !own_found[port];
    end
  end

  // shared search, first stage
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      logic [15:0] free;
      logic [15:0] rest;
      free = available[128 + 16 * group +: 16];
      rest = free & (free - 16'd1);
      group_any[group] <= free != 16'd0;
      group_two[group] <= rest != 16'd0;
      group_first[group] <= 4'd0;
      group_second[group] <= 4'd0;
      for (int position = 15; position >= 0; position--) begin
        if (free[position]) begin
          group_first[group] <= 4'(position);
        end
        if (rest[position]) begin
          group_second[group] <= 4'(position);
        end
      end
    end
  end

  // the slot that a group gave in the previous cycle still shows as free here and is skipped
  always_comb begin
    group_usable = group_any;
    for (int group = 0; group < 8; group++) begin
      group_index[group] = group_first[group];
      if (taken_last[group] && group_first[group] == taken_index[group]) begin
        group_usable[group] = group_two[group];
        group_index[group] = group_second[group];
      end
    end
  end

  // shared gifts
  // the k-th requesting port takes the slot of the k-th usable group, both counted from a start
  // that turns every cycle. Each group gives at most one slot a cycle, so up to eight ports are
  // served, and the turning start spreads the gifts over the groups.
  function automatic logic [7:0][2:0] turned_rank(logic [7:0] bits, logic [7:0] after);
    logic [3:0] counted;
    logic [3:0] counted_after;
    logic [3:0] count_after;
    count_after = '0;
    for (int index = 0; index < 8; index++) begin
      count_after = count_after + 4'(bits[index] && after[index]);
    end
    counted = '0;
    counted_after = '0;
    for (int index = 0; index < 8; index++) begin
      turned_rank[index] = after[index] ? counted_after[2:0] : 3'(count_after + counted);
      counted = counted + 4'(bits[index]);
      counted_after = counted_after + 4'(bits[index] && after[index]);
    end
  endfunction

  always_comb begin
    logic [7:0] after;
    for (int index = 0; index < 8; index++) begin
      after[index] = 3'(index) >= shared_start;
    end
    group_count = '0;
    request_count = '0;
    for (int index = 0; index < 8; index++) begin
      group_count = group_count + 4'(group_usable[index]);
      request_count = request_count + 4'(shared_request[index]);
    end
    group_rank = turned_rank(group_usable, after);
    request_rank = turned_rank(shared_request, after);

    for (int index = 0; index < 8; index++) begin
      group_taken[index] = group_usable[index] && {1'b0, group_rank[index]} < request_count;
      shared_grant[index] = shared_request[index] && {1'b0, request_rank[index]} < group_count;
    end

    for (int port = 0; port < 8; port++) begin
      shared_slot[port] = '0;
      for (int group = 0; group < 8; group++) begin
        if (group_usable[group] && group_rank[group] == request_rank[port]) begin
          shared_slot[port] = shared_slot[port] | {3'(group), group_index[group]};
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      give[port] = own_found[port] ? give_needed[port] : shared_grant[port];
      give_slot[port] = own_found[port] ? {1'b0, 3'(port), own_index[port]} : {1'b1, shared_slot[port]};
    end
  end

  // slot state updates
  always_comb begin
    reserve_mask = '0;
    take_count = '0;
    for (int port = 0; port < 8; port++) begin
      if (give_needed[port] && own_found[port]) begin
        reserve_mask[16 * port + own_index[port]] = 1'b1;
      end
      take_count = take_count + 4'(take[port]);
    end
    for (int group = 0; group < 8; group++) begin
      if (group_taken[group]) begin
        reserve_mask[128 + 16 * group + group_index[group]] = 1'b1;
      end
    end
    release_mask = '0;
    read_mask = '0;
    written_set = '0;
    written_data = '0;
    release_count = '0;
    // a message's beats can reach different banks out of order, so the has-data flag is set by
    // any beat that shows data and cleared with the slot's release
    for (int bank = 0; bank < 5; bank++) begin
      if (op_valid[bank] && op_write[bank]) begin
        if (op_meta[bank][5:3] == 3'd4 || (op_meta[bank][5:3] == 3'd0 && !op_meta[bank][6])) begin
          written_set[op_meta[bank][15:8]] = 1'b1;
        end
        if (op_meta[bank][5:3] != 3'd0 || op_meta[bank][6]) begin
          written_data[op_meta[bank][15:8]] = 1'b1;
        end
      end
      if (op_valid[bank] && !op_write[bank]) begin
        read_mask[op_meta[bank][15:8]] = 1'b1;
        if (op_meta[bank][5:3] == 3'd4 || (op_meta[bank][5:3] == 3'd0 && !op_meta[bank][6])) begin
          release_mask[op_meta[bank][15:8]] = 1'b1;
          release_count = release_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      available <= '1;
      written <= '0;
      has_data <= '0;
      free_slots <= 9'd256;
      take_total <= '0;
      release_total <= '0;
      free_change <= '0;
      taken_last <= '0;
      shared_start <= '0;
      held <= '0;
    end else begin
      available <= (available & ~reserve_mask) | release_mask;
      written <= (written | written_set) & ~release_mask;
      has_data <= (has_data | written_data) & ~release_mask;
      // A given slot holds no message yet and still counts as free. The counts and their
      // difference are registered before the sum, to keep the wires from the take registers
      // and the banks out of the adder.
      take_total <= take_count;
      release_total <= release_count;
      free_change <= 5'(release_total) - 5'(take_total);
      free_slots <= free_slots + {{4{free_change[4]}}, free_change};
      taken_last <= group_taken;
      shared_start <= shared_start + 3'd1;
      // both counts are formed from registers, so that the gift only selects one
      for (int port = 0; port < 8; port++) begin
        held[port] <= give[port] ? held[port] + 3'(!take[port]) : held[port] - 3'(take[port]);
      end
    end
  end

  // flag lookups for the read schedulers
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      lookup_written[port] = written[lookup_slot[port]];
      lookup_has_data[port] = has_data[lookup_slot[port]];
    end
  end

  // gift registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= give;
    end
  end

  always_ff @(posedge clk) begin
    slot_id <= give_slot;
    taken_index <= group_index;
  end

  take_of_held: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    (take & ~{held[7] != 3'd0, held[6] != 3'd0, held[5] != 3'd0, held[4] != 3'd0,
              held[3] != 3'd0, held[2] != 3'd0, held[1] != 3'd0, held[0] != 3'd0}) == 8'd0);
  reserve_free_only: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    (reserve_mask & ~available) == '0);
  shared_taken_once: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    $countones(group_taken) == $countones(shared_grant));
  read_written_only: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    (read_mask & ~(written | has_data)) == '0);

endmodule
