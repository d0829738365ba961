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
  logic            group_found;
  logic [2:0]      group_pick;
  logic            shared_used;
  logic [2:0]      shared_group;
  logic [3:0]      shared_index;
  logic [7:0]      shared_grant;
  logic [2:0]      shared_last;
  logic [7:0]      shared_slot;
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

  // the slot given in the previous cycle still shows as free here and is skipped
  always_comb begin
    group_usable = group_any;
    for (int group = 0; group < 8; group++) begin
      group_index[group] = group_first[group];
      if (shared_used && shared_group == 3'(group) && group_first[group] == shared_index) begin
        group_usable[group] = group_two[group];
        group_index[group] = group_second[group];
      end
    end
    group_found = group_usable != 8'd0;
    group_pick = '0;
    for (int group = 7; group >= 0; group--) begin
      if (group_usable[group]) begin
        group_pick = 3'(group);
      end
    end
    shared_slot = {1'b1, group_pick, group_index[group_pick]};
  end

  // shared gift, round robin
  always_comb begin
    logic [7:0] above;
    logic [7:0] upper;
    logic [7:0] candidates;
    candidates = group_found ? shared_request : 8'd0;
    above = ~((8'd2 << shared_last) - 8'd1);
    upper = candidates & above;
    shared_grant = upper != 8'd0 ? upper & (~upper + 8'd1) : candidates & (~candidates + 8'd1);
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      give[port] = give_needed[port] && (own_found[port] || shared_grant[port]);
      give_slot[port] = own_found[port] ? {1'b0, 3'(port), own_index[port]} : shared_slot;
    end
  end

  // slot state updates
  always_comb begin
    reserve_mask = '0;
    take_count = '0;
    for (int port = 0; port < 8; port++) begin
      if (give[port]) begin
        reserve_mask[give_slot[port]] = 1'b1;
      end
      take_count = take_count + 4'(take[port]);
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
      shared_used <= 1'b0;
      shared_group <= '0;
      shared_index <= '0;
      shared_last <= 3'd7;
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
      shared_used <= shared_grant != 8'd0;
      shared_group <= group_pick;
      shared_index <= group_index[group_pick];
      for (int port = 0; port < 8; port++) begin
        if (shared_grant[port]) begin
          shared_last <= 3'(port);
        end
        held[port] <= held[port] + 3'(give[port]) - 3'(take[port]);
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
  end

  take_of_held: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    (take & ~{held[7] != 3'd0, held[6] != 3'd0, held[5] != 3'd0, held[4] != 3'd0,
              held[3] != 3'd0, held[2] != 3'd0, held[1] != 3'd0, held[0] != 3'd0}) == 8'd0);
  reserve_free_only: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    (reserve_mask & ~available) == '0);
  read_written_only: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    (read_mask & ~(written | has_data)) == '0);

endmodule
