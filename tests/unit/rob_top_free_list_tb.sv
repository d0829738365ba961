module rob_top_free_list_tb;

  logic            clk;
  logic            srst_n;
  logic [7:0]      slot_valid;
  logic [7:0][7:0] slot_id;
  logic [7:0]      slot_take;
  logic [4:0]      op_valid;
  logic [4:0]      op_write;
  logic [4:0][15:0] op_meta;
  logic [255:0]    written;
  logic [7:0][7:0] lookup_slot;
  logic [7:0]      lookup_written;
  logic [7:0]      lookup_has_data;
  logic [8:0]      free_slots;

  logic [7:0]      want;
  logic [7:0]      given_valid;
  logic [7:0][7:0] given_id;
  int              stock [8][$];
  logic [255:0]    held;
  logic [255:0]    handed;
  int              owner [256];
  int              own_taken [8];
  int              shared_taken [8];
  int              failures;
  int              idle_cycles;
  int              first_take [8];
  int              last_take [8];
  int              gaps [8];
  int              cycle;
  int              turn;
  bit              pairing_check;
  int              shared_queue [$];
  int              shared_checked;

  rob_free_list u_dut (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (1'b0),
    .slot_valid(slot_valid),
    .slot_id   (slot_id),
    .slot_take (slot_take),
    .op_valid  (op_valid),
    .op_write  (op_write),
    .op_meta   (op_meta),
    .written   (written),
    .lookup_slot(lookup_slot),
    .lookup_written(lookup_written),
    .lookup_has_data(lookup_has_data),
    .free_slots(free_slots)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // cycles of each port's takes while it wants a slot: a gap is a cycle without one between two
  always @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (srst_n && want[port] && slot_take[port]) begin
        if (first_take[port] < 0) begin
          first_take[port] = cycle;
        end else if (cycle != last_take[port] + 1) begin
          gaps[port] += cycle - last_take[port] - 1;
        end
        last_take[port] = cycle;
      end
    end
  end

  // the start of the pairing turns on every clock edge out of reset, and a gift shows a cycle
  // after it is paired
  always @(posedge clk) begin
    turn <= srst_n ? turn + 1 : 0;
  end

  // free shared slots queue up in the order in which they are freed, in slot order after reset,
  // and the ports that take one in a cycle are given them in order from the start
  always @(negedge clk) begin
    if (pairing_check && srst_n) begin
      automatic int start = (turn + 7) % 8;
      for (int step = 0; step < 8; step++) begin
        automatic int port = (start + step) % 8;
        if (slot_valid[port] && slot_id[port][7]) begin
          automatic int slot = int'(slot_id[port]);
          automatic int expected = shared_queue.size() > 0 ? shared_queue.pop_front() : -1;
          if (slot != expected) begin
            $display("start %0d: port %0d given slot %0d, expected %0d", start, port, slot, expected);
            failures++;
          end
          shared_checked++;
        end
      end
    end
  end

  // each port as the partition does it: input register, a stock of four given slots used in order,
  // and slot_take registered
  always @(posedge clk) begin
    if (!srst_n) begin
      given_valid <= '0;
      slot_take <= '0;
      for (int port = 0; port < 8; port++) begin
        stock[port].delete();
      end
    end else begin
      given_valid <= slot_valid;
      given_id <= slot_id;
      for (int port = 0; port < 8; port++) begin
        automatic bit taking = want[port] && (stock[port].size() > 0 || given_valid[port]);
        if (given_valid[port]) begin
          automatic int slot = int'(given_id[port]);
          if (handed[slot]) begin
            $display("slot %0d given twice", slot);
            failures++;
          end
          handed[slot] = 1'b1;
          stock[port].push_back(slot);
        end
        if (taking) begin
          automatic int slot = stock[port].pop_front();
          held[slot] = 1'b1;
          owner[slot] = port;
          if (slot < 128) begin
            if (slot / 16 != port) begin
              $display("port %0d used slot %0d of port %0d", port, slot, slot / 16);
              failures++;
            end
            own_taken[port]++;
          end else begin
            if (own_taken[port] < 16) begin
              $display("port %0d used shared slot %0d with own slots left", port, slot);
              failures++;
            end
            shared_taken[port]++;
          end
        end
        if (stock[port].size() > 4) begin
          $display("port %0d holds %0d given slots", port, stock[port].size());
          failures++;
        end
        slot_take[port] <= taking;
      end
    end
  end

  function automatic logic [15:0] meta(int slot, int beat, bit data);
    logic [6:0] low;
    low = {data, 3'(beat), 3'(owner[slot])};
    return {8'(slot), ^low, low};
  endfunction

  // write and read a header-only message in slot, through bank 0
  task automatic complete(int slot);
    @(negedge clk);
    op_valid = 5'b00001;
    op_write = 5'b00001;
    op_meta[0] = meta(slot, 0, 1'b0);
    @(negedge clk);
    op_valid = '0;
    @(negedge clk);
    lookup_slot[3] = 8'(slot);
    #1;
    if (!written[slot] || !lookup_written[3] || lookup_has_data[3]) begin
      $display("slot %0d not marked written without data", slot);
      failures++;
    end
    op_valid = 5'b00001;
    op_write = 5'b00000;
    if (slot >= 128) begin
      shared_queue.push_back(slot);
    end
    @(negedge clk);
    op_valid = '0;
    held[slot] = 1'b0;
    handed[slot] = 1'b0;
    @(negedge clk);
    if (written[slot]) begin
      $display("slot %0d still marked written after its read", slot);
      failures++;
    end
  endtask

  task automatic restart();
    want = '0;
    srst_n = 1'b0;
    repeat (4) @(negedge clk);
    held = '0;
    handed = '0;
    for (int port = 0; port < 8; port++) begin
      own_taken[port] = 0;
      shared_taken[port] = 0;
      first_take[port] = -1;
      last_take[port] = -1;
      gaps[port] = 0;
    end
    shared_queue.delete();
    for (int slot = 128; slot < 256; slot++) begin
      shared_queue.push_back(slot);
    end
    shared_checked = 0;
    srst_n = 1'b1;
    repeat (12) @(negedge clk);
  endtask

  // the given ports take a slot in every cycle until the pool is used up. Each must take its own
  // sixteen and its share of the shared slots without a cycle's pause, and between them they must
  // take every slot, in the order of the free queue.
  task automatic take_together(logic [7:0] ports);
    int count;
    int total;
    count = $countones(ports);
    restart();
    pairing_check = 1'b1;
    want = ports;
    repeat (16 + 128 / count + 40) @(negedge clk);
    want = '0;
    repeat (8) @(negedge clk);
    pairing_check = 1'b0;
    total = 0;
    for (int port = 0; port < 8; port++) begin
      if (ports[port]) begin
        total += own_taken[port] + shared_taken[port];
        if (own_taken[port] != 16 || shared_taken[port] < 128 / count || shared_taken[port] > (127 + count) / count
            || gaps[port] != 0) begin
          $display("%0d ports together: port %0d took own %0d shared %0d with %0d cycles' pause", count, port,
            own_taken[port], shared_taken[port], gaps[port]);
          failures++;
        end
      end
    end
    if (total != 16 * count + 128) begin
      $display("%0d ports together took %0d slots", count, total);
      failures++;
    end
    if (shared_checked != 128) begin
      $display("%0d ports together: %0d shared gifts checked", count, shared_checked);
      failures++;
    end
    check_free($sformatf("%0d ports together", count));
  endtask

  // the free shared slots lie in two groups of sixteen while all eight ports take one in every
  // cycle: each port must still be given a slot in every cycle until the pool is used up
  task automatic take_from_few_groups();
    int total;
    restart();
    want = 8'b0000_0001;
    repeat (16 + 128 + 20) @(negedge clk);
    want = '0;
    for (int slot = 128; slot < 132; slot++) begin
      complete(slot);
    end
    for (int index = 0; index < 16; index++) begin
      complete(144 + index);
      complete(224 + index);
    end
    repeat (4) @(negedge clk);
    check_free("two groups freed");
    for (int port = 0; port < 8; port++) begin
      own_taken[port] = port == 0 ? 16 : 0;
      shared_taken[port] = 0;
      first_take[port] = -1;
      last_take[port] = -1;
      gaps[port] = 0;
    end
    want = 8'hff;
    repeat (60) @(negedge clk);
    want = '0;
    repeat (8) @(negedge clk);
    total = 0;
    for (int port = 0; port < 8; port++) begin
      total += shared_taken[port];
      if (own_taken[port] != 16 || gaps[port] != 0) begin
        $display("two groups: port %0d took own %0d shared %0d with %0d cycles' pause", port, own_taken[port],
          shared_taken[port], gaps[port]);
        failures++;
      end
    end
    if (total != 36) begin
      $display("two groups: %0d shared slots taken, expected 36", total);
      failures++;
    end
    check_free("two groups used up");
    if (free_slots != 9'd0) begin
      $display("two groups: FREE_SLOTS %0d after the pool is used up", free_slots);
      failures++;
    end
  endtask

  task automatic check_free(string when);
    int expected;
    expected = 256;
    for (int slot = 0; slot < 256; slot++) begin
      expected -= int'(held[slot]);
    end
    if (int'(free_slots) != expected) begin
      $display("%s: FREE_SLOTS %0d, expected %0d", when, free_slots, expected);
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    pairing_check = 1'b0;
    held = '0;
    handed = '0;
    want = '0;
    op_valid = '0;
    op_write = '0;
    op_meta = '0;
    srst_n = 1'b0;
    repeat (4) @(negedge clk);
    srst_n = 1'b1;

    // every port is given four slots ahead of need, which still count as free
    repeat (12) @(negedge clk);
    check_free("after the first gifts");
    if (free_slots != 9'd256) begin
      $display("FREE_SLOTS %0d after the first gifts, expected 256", free_slots);
      failures++;
    end

    // port 2 uses a slot every cycle and never waits for one
    want = 8'b0000_0100;
    idle_cycles = 0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(negedge clk);
      idle_cycles += int'(!slot_take[2]);
    end
    if (idle_cycles > 1) begin
      $display("port 2 went %0d cycles without a slot", idle_cycles);
      failures++;
    end

    // port 0 uses slots until none is given: 16 own and the shared part less what port 2 took
    want = 8'b0000_0001;
    repeat (400) @(negedge clk);
    check_free("after exhaustion");
    if (own_taken[0] != 16 || shared_taken[0] != 128 || shared_taken[2] != 0) begin
      $display("quota: port 0 own %0d shared %0d, port 2 shared %0d", own_taken[0], shared_taken[0], shared_taken[2]);
      failures++;
    end

    // the other ports still use their own sixteen
    want = 8'b1111_1110;
    repeat (60) @(negedge clk);
    for (int port = 1; port < 8; port++) begin
      if (own_taken[port] != 16 || shared_taken[port] != 0) begin
        $display("port %0d: own %0d shared %0d", port, own_taken[port], shared_taken[port]);
        failures++;
      end
    end
    check_free("after every port used its own");
    if (free_slots != 9'd0) begin
      $display("FREE_SLOTS %0d with every slot used", free_slots);
      failures++;
    end

    // a slot is free again once its last beat is read: an own slot goes back to its port, a shared one
    // to any port with room for it
    want = 8'hff;
    repeat (6) @(negedge clk);
    complete(200);
    complete(3);
    repeat (20) @(negedge clk);
    if (!handed[200] || !held[3] || owner[3] != 0) begin
      $display("freed slots not given again");
      failures++;
    end
    check_free("end");

    // several ports past their own slots each take a shared slot in every cycle
    take_together(8'b0000_0011);
    take_together(8'b1010_0100);
    take_together(8'b1111_1111);
    take_from_few_groups();

    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $display("TEST PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

endmodule
