module rob_read_scheduler #(
  parameter int CHANNEL = 0,
  parameter int QUEUE_DEPTH = 8,
  parameter int LANE_DEPTH = 6
) (
  input  logic           clk,
  input  logic           srst_n,
  input  logic           scan_en,
  input  logic           read_valid,
  input  logic [7:0]     read_slot,
  input  logic [5:0]     read_stream,
  input  logic [7:0]     read_slot_next,
  input  logic [4:0]     read_ahead,
  input  logic           write_taken,
  output logic           read_hold,
  output logic [7:0]     lookup_slot,
  input  logic           lookup_written,
  input  logic           lookup_has_data,
  input  logic [4:0]     op_valid,
  input  logic [4:0]     op_write,
  input  logic [4:0][15:0] op_meta,
  output logic           request,
  output logic [4:0]     request_bank,
  output logic [15:0]    request_meta,
  output logic [5:0]     request_stream,
  output logic           request_early,
  input  logic           grant,
  input  logic           lane_pop
);

  localparam int STORE = QUEUE_DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(LANE_DEPTH + 1);

  logic [STORE-1:0][13:0]    store_data;
  logic [COUNT_WIDTH-1:0]    store_count;
  logic [COUNT_WIDTH-1:0]    store_place;
  logic [COUNT_WIDTH-1:0]    count;
  logic                      head_valid;
  logic [7:0]                head_slot;
  logic [5:0]                head_stream;
  logic [4:0]                head_ahead;
  logic                      head_tracked;
  logic [5:0]                beat_reach;
  logic                      beat_stay;
  logic                      beat_step;
  logic                      beat_first;
  logic                      head_written;
  logic                      head_has_data;
  logic                      head_free;
  logic                      head_load;
  logic                      store_empty;
  logic                      head_from_store;
  logic                      head_from_push;
  logic                      store_push;
  logic [13:0]               next_head;
  logic [7:0]                next_slot;
  logic [7:0]                next_slot_held;
  logic [7:0]                next_slot_free;
  logic                      head_clk;
  logic                      pop;
  logic [2:0]                beat;
  logic                      last;
  logic [2:0]                first_bank;
  logic [4:0]                bank;
  logic [6:0]                meta_low;
  logic [CREDIT_WIDTH-1:0]   credit;
  logic [4:0]                last_write;
  logic [4:0]                data_write;
  logic                      next_written;
  logic                      next_has_data;
  logic                      next_event;
  logic                      next_event_data;
  logic                      head_event;
  logic                      head_event_data;
  logic                      beat_in;

  // request queue
  // The store shifts toward entry 0 as the head takes its oldest request, so the head's next
  // request is always a register and the flag lookup starts from it.
  assign pop = grant && last;
  assign head_free = !head_valid || pop;
  assign store_empty = store_count == '0;
  assign head_from_store = head_free && !store_empty;
  assign head_from_push = head_free && store_empty && read_valid;
  assign head_load = head_from_store || head_from_push;
  assign store_push = read_valid && !head_from_push;
  assign store_place = store_count - COUNT_WIDTH'(head_from_store);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid <= 1'b0;
      store_count <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      store_count <= store_place + COUNT_WIDTH'(store_push);
      count <= count + COUNT_WIDTH'(read_valid) - COUNT_WIDTH'(pop);
    end
  end

  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic        entry_shift;
    logic [13:0] next_word;

    assign entry_write = store_push && store_place == COUNT_WIDTH'(entry);
    assign entry_shift = head_from_store && store_count > COUNT_WIDTH'(entry + 1);

    if (entry == STORE - 1) begin : g_last
      assign next_word = {read_stream, read_slot};
    end else begin : g_inner
      assign next_word = entry_write ? {read_stream, read_slot} : store_data[entry + 1];
    end

    rob_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_write || entry_shift),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store_data[entry] <= next_word;
    end
  end

  assign next_head = store_empty ? {read_stream, read_slot} : store_data[0];

  // slot of the next head, one cycle ahead
  // The flag lookup, the event compares and the bank map start from this register rather than
  // from the store's select. Both choices are formed from registers, and the head's release,
  // which follows the grants, only picks one.
  always_comb begin
    if (store_count == '0) begin
      next_slot_held = read_valid ? read_slot : read_slot_next;
      next_slot_free = read_slot_next;
    end else begin
      next_slot_held = store_data[0][7:0];
      if (store_count == COUNT_WIDTH'(1)) begin
        next_slot_free = read_valid ? read_slot : read_slot_next;
      end else begin
        next_slot_free = store_data[1][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    next_slot <= head_free ? next_slot_free : next_slot_held;
  end

  rob_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  // first bank found as the head loads
  rob_pool_bank_map u_bank_map (
    .slot(next_slot),
    .beat(3'd0),
    .bank(first_bank)
  );

  always_ff @(posedge head_clk) begin
    {head_stream, head_slot} <= next_head;
  end

  // slot flags
  // A slot is written once its last beat is in the bank, and its has-data flag is set by the
  // first write that shows data. The free list looks the flags up for the request that becomes
  // the head, and writes that land later are caught from the banks' write events, so the lookup
  // needs no address that depends on the grant.
  function automatic logic slot_event(logic [7:0] slot, logic [4:0] events, logic [4:0][15:0] meta);
    logic found;
    found = 1'b0;
    for (int bank_index = 0; bank_index < 5; bank_index++) begin
      found = found | (events[bank_index] && meta[bank_index][15:8] == slot);
    end
    return found;
  endfunction

  always_comb begin
    for (int bank_index = 0; bank_index < 5; bank_index++) begin
      last_write[bank_index] = op_valid[bank_index] && op_write[bank_index]
                               && (op_meta[bank_index][5:3] == 3'd4 || (op_meta[bank_index][5:3] == 3'd0 && !op_meta[bank_index][6]));
      data_write[bank_index] = op_valid[bank_index] && op_write[bank_index]
                               && (op_meta[bank_index][5:3] != 3'd0 || op_meta[bank_index][6]);
    end
    next_event = slot_event(next_slot, last_write, op_meta);
    next_event_data = slot_event(next_slot, data_write, op_meta);
    head_event = slot_event(head_slot, last_write, op_meta);
    head_event_data = slot_event(head_slot, data_write, op_meta);
    next_written = lookup_written || next_event;
    next_has_data = lookup_has_data || next_event_data;
  end

  assign lookup_slot = next_slot;

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_written <= next_written;
      head_has_data <= next_has_data;
    end else begin
      head_written <= head_written || head_event;
      head_has_data <= head_has_data || head_event_data;
    end
  end

  // pool beats still ahead of the head's last beat on the way into the banks
  // The port's pool beats enter the banks' write stages in the order in which they left the
  // partition, and a drain request leaves no earlier than the last beat of its message. The
  // count of beats that left before the request and are not yet in a write stage therefore
  // includes the message's own beats, and beat k of a five-beat message is in its bank or staged
  // ahead of the read once the count is at most 4 - k. Only a request that becomes the head as
  // it arrives is tracked, since one that waited in the store is mostly written.
  // The grants arrive late, so the next beat's check is formed for every case before them. A
  // beat read or a write taken moves the limit on the sum of beat and count by one.
  always_comb begin
    beat_reach = 6'(beat) + 6'(head_ahead);
    beat_stay = write_taken ? beat_reach <= 6'd5 : beat_reach <= 6'd4;
    beat_step = write_taken ? beat_reach <= 6'd4 : beat_reach <= 6'd3;
    beat_first = write_taken ? read_ahead <= 5'd5 : read_ahead <= 5'd4;
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_tracked <= head_from_push;
      head_ahead <= read_ahead - 5'(write_taken && read_ahead != '0);
      beat_in <= head_from_push && beat_first;
    end else begin
      head_ahead <= head_ahead - 5'(write_taken && head_ahead != '0);
      beat_in <= head_tracked && (grant ? beat_step : beat_stay);
    end
  end

  // beat reads in bank order
  assign last = head_has_data ? beat == 3'd4 : 1'b1;

  assign meta_low = {head_has_data, beat, 3'(CHANNEL)};
  // a read before the written flag makes the bank take the port's staged writes first
  assign request = head_valid && (head_written || head_has_data && beat_in) && credit != '0;
  assign request_early = !head_written;
  assign request_bank = bank;
  assign request_meta = {head_slot, ^meta_low, meta_low};
  assign request_stream = head_stream;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat <= 3'd0;
      credit <= CREDIT_WIDTH'(LANE_DEPTH);
    end else begin
      if (grant) begin
        beat <= last ? 3'd0 : beat + 3'd1;
      end
      credit <= credit - CREDIT_WIDTH'(grant) + CREDIT_WIDTH'(lane_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      bank <= 5'(1) << first_bank;
    end else if (grant) begin
      bank <= {bank[3:0], bank[4]};
    end
  end

  // four requests of skid
  // A request held at the partition's edge and three more from the partition can arrive after
  // this register rises. Pops are left out of the sum to keep the bank grants off this path.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_hold <= 1'b1;
    end else begin
      read_hold <= count + COUNT_WIDTH'(read_valid) >= COUNT_WIDTH'(QUEUE_DEPTH - 4);
    end
  end

  grant_needs_request: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    grant |-> request);
  overflow: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    read_valid && !pop |-> count != COUNT_WIDTH'(QUEUE_DEPTH));
  store_bound: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    store_count <= COUNT_WIDTH'(STORE) && !(store_push && store_place == COUNT_WIDTH'(STORE)));
  bank_order: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    head_valid |-> bank == 5'(1) << ((32'(head_slot) + 32'(beat)) % 5));
  credit_bound: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    credit <= CREDIT_WIDTH'(LANE_DEPTH));
  next_slot_ahead: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    head_load |-> next_slot == next_head[7:0]);
  beat_in_count: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    head_valid && beat <= 3'd4 |-> beat_in == (head_tracked && 5'(beat) + head_ahead <= 5'd4));

endmodule
