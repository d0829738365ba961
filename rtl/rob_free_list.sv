module rob_free_list #(
  parameter int HELD = 4
) (
  input  logic             clk,
  input  logic             srst_n,
  input  logic             scan_en,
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

  logic [127:0]    available;
  logic [255:0]    has_data;
  logic [7:0]      take;
  logic [7:0][2:0] held;
  logic [7:0][2:0] held_next;
  logic [7:0]      give_needed;
  logic [7:0]      own_found;
  logic [7:0]      own_next;
  logic [7:0][3:0] own_index;
  logic [7:0]      shared_request;
  logic [7:0]      request_next;
  logic [7:0]      give;
  logic [7:0][7:0] give_slot;
  logic [7:0][7:0] request_rank;
  logic [7:0]      request_more;
  logic [27:0]     order;
  logic [27:0]     order_next;
  logic [7:0][7:0] ahead;
  logic [7:0][7:0] ahead_next;
  logic [7:0][7:0] request_ahead;
  logic [7:0]      shared_grant;
  logic [7:0][6:0] shared_slot;
  logic [15:0][7:0][6:0] queue;
  logic [6:0]      queue_head;
  logic [7:0]      queue_count;
  logic [7:0]      queue_more;
  logic [7:0][6:0] bank_slot;
  logic [3:0]      pop_count;
  logic [6:0]      queue_tail;
  logic [4:0]      freed_valid;
  logic [4:0][6:0] freed_slot;
  logic [4:0]      freed_next;
  logic [4:0][6:0] freed_next_slot;
  logic [2:0]      push_count;
  logic [7:0]      write_valid;
  logic [7:0][3:0] write_row;
  logic [7:0][6:0] write_slot;
  logic [127:0]    reserve_mask;
  logic [255:0]    release_mask;
  logic [15:0]     release_block;
  logic [255:0]    read_mask;
  logic [255:0]    written_set;
  logic [255:0]    written_data;
  logic [3:0]      take_count;
  logic [2:0]      release_count;
  logic [3:0]      take_total;
  logic [2:0]      release_total;
  logic [4:0]      free_change;

  function automatic logic [3:0] lowest(logic [15:0] bits);
    lowest = '0;
    for (int position = 15; position >= 0; position--) begin
      if (bits[position]) begin
        lowest = 4'(position);
      end
    end
  endfunction

  // count as a thermometer: bit k is set when more than k bits are set
  function automatic logic [7:0] more_than(logic [7:0] bits);
    logic [7:0] sorted;
    sorted = bits;
    {sorted[0], sorted[2]} = {sorted[0] | sorted[2], sorted[0] & sorted[2]};
    {sorted[1], sorted[3]} = {sorted[1] | sorted[3], sorted[1] & sorted[3]};
    {sorted[4], sorted[6]} = {sorted[4] | sorted[6], sorted[4] & sorted[6]};
    {sorted[5], sorted[7]} = {sorted[5] | sorted[7], sorted[5] & sorted[7]};

    {sorted[0], sorted[4]} = {sorted[0] | sorted[4], sorted[0] & sorted[4]};
    {sorted[1], sorted[5]} = {sorted[1] | sorted[5], sorted[1] & sorted[5]};
    {sorted[2], sorted[6]} = {sorted[2] | sorted[6], sorted[2] & sorted[6]};
    {sorted[3], sorted[7]} = {sorted[3] | sorted[7], sorted[3] & sorted[7]};

    {sorted[0], sorted[1]} = {sorted[0] | sorted[1], sorted[0] & sorted[1]};
    {sorted[2], sorted[3]} = {sorted[2] | sorted[3], sorted[2] & sorted[3]};
    {sorted[4], sorted[5]} = {sorted[4] | sorted[5], sorted[4] & sorted[5]};
    {sorted[6], sorted[7]} = {sorted[6] | sorted[7], sorted[6] & sorted[7]};

    {sorted[2], sorted[4]} = {sorted[2] | sorted[4], sorted[2] & sorted[4]};
    {sorted[3], sorted[5]} = {sorted[3] | sorted[5], sorted[3] & sorted[5]};

    {sorted[1], sorted[4]} = {sorted[1] | sorted[4], sorted[1] & sorted[4]};
    {sorted[3], sorted[6]} = {sorted[3] | sorted[6], sorted[3] & sorted[6]};

    {sorted[1], sorted[2]} = {sorted[1] | sorted[2], sorted[1] & sorted[2]};
    {sorted[3], sorted[4]} = {sorted[3] | sorted[4], sorted[3] & sorted[4]};
    {sorted[5], sorted[6]} = {sorted[5] | sorted[6], sorted[5] & sorted[6]};
    more_than = sorted;
  endfunction

  // bit k of a thermometer rank: the position is exactly the k-th
  function automatic logic rank_is(logic [7:0] rank, int k);
    rank_is = !rank[k] && (k == 0 || rank[k - 1]);
  endfunction

  // boundary register
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      take <= '0;
    end else begin
      take <= slot_take;
    end
  end

  // own slots
  always_comb begin
    for (int port = 0; port < 8; port++) begin
      logic [15:0] free;
      logic        two;
      free = available[16 * port +: 16];
      two = (free & (free - 16'd1)) != 16'd0;
      give_needed[port] = held[port] < 3'(HELD) || take[port];
      own_index[port] = lowest(free);
      own_next[port] = (give_needed[port] ? two : own_found[port]) || release_block[port];
    end
  end

  // order of the positions from the start
  // one bit for each pair of positions, set when the lower one comes first. A turn of the start
  // moves every pair on by one position.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      for (int other = 0; other < 8; other++) begin
        if (other < index) begin
          ahead[index][other] = order[index * (index - 1) / 2 + other];
        end else if (other > index) begin
          ahead[index][other] = !order[other * (other - 1) / 2 + index];
        end else begin
          ahead[index][other] = 1'b0;
        end
      end
    end
    for (int index = 0; index < 8; index++) begin
      for (int other = 0; other < 8; other++) begin
        ahead_next[index][other] = ahead[(index + 7) % 8][(other + 7) % 8];
      end
    end
    for (int index = 1; index < 8; index++) begin
      for (int other = 0; other < index; other++) begin
        order_next[index * (index - 1) / 2 + other] = ahead_next[index][other];
      end
    end
  end

  // shared gifts
  // Free shared slots wait in a queue in the order in which they were freed. The k-th port that
  // needs one, counted from a start that turns every cycle, takes the k-th slot of the queue, so
  // every such port is served while the queue holds enough.
  always_comb begin
    request_more = more_than(shared_request);
    for (int index = 0; index < 8; index++) begin
      request_rank[index] = more_than(request_ahead[index]);
      queue_more[index] = queue_count > 8'(index);
    end

    // the eight entries from the head lie one in each bank
    for (int bank = 0; bank < 8; bank++) begin
      logic [3:0] row;
      row = queue_head[6:3] + 4'(bank < int'(queue_head[2:0]));
      bank_slot[bank] = queue[row][bank] ^ {row, 3'(bank)};
    end

    for (int index = 0; index < 8; index++) begin
      logic [2:0] rank;
      rank = '0;
      for (int k = 0; k < 7; k++) begin
        rank = rank + 3'(request_rank[index][k]);
      end
      shared_grant[index] = shared_request[index] && (queue_more & ~request_rank[index]) != 8'd0;
      shared_slot[index] = bank_slot[queue_head[2:0] + rank];
    end

    pop_count = '0;
    for (int k = 0; k < 8; k++) begin
      pop_count = pop_count + 4'(request_more[k] && queue_more[k]);
    end
  end

  // slots freed in the previous cycle join the queue at its tail
  always_comb begin
    logic [6:0] position;
    position = queue_tail;
    push_count = '0;
    write_valid = '0;
    write_row = '0;
    write_slot = '0;
    for (int source = 0; source < 5; source++) begin
      if (freed_valid[source]) begin
        write_valid[position[2:0]] = 1'b1;
        write_row[position[2:0]] = position[6:3];
        write_slot[position[2:0]] = freed_slot[source];
        position = position + 7'd1;
        push_count = push_count + 3'd1;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      give[port] = own_found[port] ? give_needed[port] : shared_grant[port];
      give_slot[port] = own_found[port] ? {1'b0, 3'(port), own_index[port]} : {1'b1, shared_slot[port]};
      held_next[port] = give[port] ? held[port] + 3'(!take[port]) : held[port] - 3'(take[port]);
      request_next[port] = (held_next[port] < 3'(HELD) || slot_take[port]) && !own_next[port];
    end
  end

  // slot state updates
  always_comb begin
    reserve_mask = '0;
    take_count = '0;
    for (int port = 0; port < 8; port++) begin
      if (give_needed[port] && own_found[port]) begin
        reserve_mask[16 * port + 32'(own_index[port])] = 1'b1;
      end
      take_count = take_count + 4'(take[port]);
    end
    release_mask = '0;
    release_block = '0;
    freed_next = '0;
    freed_next_slot = '0;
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
          release_block[op_meta[bank][15:12]] = 1'b1;
          freed_next[bank] = op_meta[bank][15];
          freed_next_slot[bank] = op_meta[bank][14:8];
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
      held <= '0;
      own_found <= '1;
      shared_request <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= 8'd128;
      freed_valid <= '0;
      request_ahead <= '0;
      order <= '1;
    end else begin
      available <= (available & ~reserve_mask) | release_mask[127:0];
      written <= (written | written_set) & ~release_mask;
      has_data <= (has_data | written_data) & ~release_mask;
      // A given slot holds no message yet and still counts as free. The counts and their
      // difference are registered before the sum, to keep the wires from the take registers
      // and the banks out of the adder.
      take_total <= take_count;
      release_total <= release_count;
      free_change <= 5'(release_total) - 5'(take_total);
      free_slots <= free_slots + {{4{free_change[4]}}, free_change};
      // the ranking starts from registers only: the requests, the start and the requests ahead
      // of each position are formed a cycle ahead, and own_found is the OR of the port's free
      // own slots
      held <= held_next;
      own_found <= own_next;
      shared_request <= request_next;
      queue_head <= queue_head + 7'(pop_count);
      queue_tail <= queue_tail + 7'(push_count);
      queue_count <= queue_count - 8'(pop_count) + 8'(push_count);
      freed_valid <= freed_next;
      for (int index = 0; index < 8; index++) begin
        request_ahead[index] <= request_next & ahead_next[index];
      end
      order <= order_next;
    end
  end

  // queue entries
  // An entry holds its slot XOR its own place, so that the reset, which writes zero to every
  // entry at once, leaves the queue in slot order.
  for (genvar row = 0; row < 16; row++) begin : g_row
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      logic entry_clk;

      rob_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (!srst_n || (write_valid[bank] && write_row[bank] == 4'(row))),
        .test_enable(scan_en),
        .gclk       (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        queue[row][bank] <= srst_n ? write_slot[bank] ^ {4'(row), 3'(bank)} : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    freed_slot <= freed_next_slot;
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
  queue_within_pool: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    queue_count + 8'(push_count) <= 8'd128 && queue_tail == queue_head + queue_count[6:0]);
  read_written_only: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    (read_mask & ~(written | has_data)) == '0);
  own_found_kept: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    own_found == {available[127:112] != '0, available[111:96] != '0, available[95:80] != '0, available[79:64] != '0,
                  available[63:48] != '0, available[47:32] != '0, available[31:16] != '0, available[15:0] != '0});
  request_ahead_kept: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    request_ahead == {shared_request & ahead[7], shared_request & ahead[6], shared_request & ahead[5],
                      shared_request & ahead[4], shared_request & ahead[3], shared_request & ahead[2],
                      shared_request & ahead[1], shared_request & ahead[0]});
  request_kept: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    shared_request == (give_needed & ~own_found));

endmodule
