module rob_top_input_queue #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_pool,
  input  logic         beat_defer,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [2:0]   beat_index,
  input  logic [5:0]   beat_stream,
  input  logic [7:0]   beat_slot,
  input  logic [127:0] beat_data,
  output logic         beat_hold,
  output logic         bypass_valid,
  output logic         bypass_sop,
  output logic         bypass_eop,
  output logic [2:0]   bypass_index,
  output logic [127:0] bypass_data,
  input  logic         bypass_pop,
  output logic         write_send,
  output logic [4:0]   write_bank,
  output logic [2:0]   write_index,
  output logic [7:0]   write_slot,
  output logic         write_has_data,
  output logic [127:0] write_data,
  input  logic         write_room,
  input  logic         pool_start,
  output logic         deferred_queued,
  output logic         deferred_eligible,
  input  logic [5:0]   query_stream,
  output logic         query_hit,
  output logic         in_order_queued
);

  import rob_pkg::*;

  localparam int ENTRY_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int WIDTH = 1 + 1 + 3 + 8 + 1 + 128;

  logic [2:0]                  bank;
  logic                        response;
  logic                        message_response;
  logic                        has_data;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_valid_next;
  logic [DEPTH-1:0]            entry_in_order;
  logic                        in_order_stored;
  logic [DEPTH-1:0]            entry_bypass;
  logic [DEPTH-1:0]            entry_defer;
  logic [DEPTH-1:0][1:0]       entry_waits;
  logic [DEPTH-1:0]            entry_eligible;
  logic [DEPTH-1:0]            defer_select;
  logic [DEPTH-1:0]            entry_response;
  logic [DEPTH-1:0]            entry_eop;
  logic [DEPTH-1:0][5:0]       entry_stream;
  logic [7:0]                  slot_or_stream;
  logic                        data_or_response;
  logic [DEPTH-1:0][2:0]       entry_bank;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0]            free_select;
  logic [DEPTH-1:0]            bypass_select;
  logic [DEPTH-1:0]            order_select;
  logic [ENTRY_WIDTH-1:0]      free_entry;
  logic                        next_bypass_valid;
  logic [ENTRY_WIDTH-1:0]      next_bypass_entry;
  logic                        next_bypass_pop;
  logic                        next_defer_valid;
  logic [ENTRY_WIDTH-1:0]      next_defer_entry;
  logic                        next_defer_pop;
  logic                        direct_candidate;
  logic                        plain_blocked;
  logic                        head_blocked;
  logic                        head_blocked_q;
  logic                        head_checked;
  logic                        any_eligible;
  logic                        defer_ready;
  logic                        defer_whole;
  logic                        plain_room;
  logic                        plain_whole;
  logic [COUNT_WIDTH-1:0]      defer_count;
  logic [COUNT_WIDTH-1:0]      defer_count_next;
  logic                        defer_many;
  logic                        defer_few;
  logic                        take_defer;
  logic                        take_plain;
  logic                        in_message;
  logic                        message_deferred;
  logic [7:0]                  started;
  logic [7:0]                  ticket_distance;
  logic [1:0]                  waits_new;
  logic                        bypass_direct;
  logic                        bypass_free;
  logic                        bypass_load;
  logic                        bypass_clk;
  logic                        bypass_response;
  logic [5:0]                  bypass_stream;
  logic                        stored;
  logic                        order_valid;
  logic [ENTRY_WIDTH-1:0]      order_entry;
  logic                        order_pop;
  logic                        write_valid;
  logic                        write_free;
  logic                        write_clk;
  logic                        bypass_word_eop;
  logic                        bypass_word_response;
  logic [5:0]                  bypass_word_stream;
  logic                        defer_word_sop;
  logic                        defer_word_eop;
  logic [5:0]                  defer_word_stream;
  logic [DEPTH-1:0]            load_select;
  logic [132:0]                load_word;
  logic [WIDTH-3:0]            write_word;
  logic [2:0]                  write_word_bank;
  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      count_next;

  // entry fields
  rob_pool_bank_map u_bank_map (
    .slot(beat_slot),
    .beat(beat_index),
    .bank(bank)
  );

  assign response = beat_sop ? beat_data[HDR_CLASS_LSB +: 2] == CLASS_RESPONSE : message_response;
  assign has_data = beat_sop ? beat_data[HDR_HAS_DATA] : 1'b1;

  // a pool beat keeps its slot and has-data flag, a bypass beat its stream and response flag
  assign slot_or_stream = beat_pool ? beat_slot : {2'b00, beat_stream};
  assign data_or_response = beat_pool ? has_data : response;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop) begin
      message_response <= response;
    end
  end

  // shared entries, one order per lane, so a pool beat waiting for its bank never blocks a bypass beat
  always_comb begin
    free_entry = '0;
    free_select = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = ENTRY_WIDTH'(entry);
        free_select = DEPTH'(1) << entry;
      end
    end
  end

  // The first free entry takes the input beat in every cycle, so its clock gate waits only for
  // the entries' valid flags, not for the beat, which comes from the partition across the
  // channel. A capture without a stored beat leaves the entry free.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;
    logic             word_bypass;
    logic             word_defer;
    logic [2:0]       word_bank;

    rob_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (free_select[entry]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {beat_sop, beat_eop, beat_index, slot_or_stream, data_or_response, beat_data};
      word_bypass <= !beat_pool && !beat_defer;
      word_defer <= beat_defer;
      word_bank <= bank;
    end

    assign entry_data[entry] = word;
    assign entry_bypass[entry] = word_bypass;
    assign entry_defer[entry] = word_defer;
    assign entry_eop[entry] = word[WIDTH-2];
    assign entry_response[entry] = word[128];
    assign entry_stream[entry] = word[134:129];
    assign entry_bank[entry] = word_bank;
    assign bypass_select[entry] = next_bypass_entry == ENTRY_WIDTH'(entry);
    assign defer_select[entry] = next_defer_entry == ENTRY_WIDTH'(entry);
    assign order_select[entry] = order_entry == ENTRY_WIDTH'(entry);
  end

  // lane order
  rob_top_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(DEPTH)
  ) u_bypass_order (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .push      (beat_valid && !beat_pool && !beat_defer && !bypass_direct),
    .push_data (free_entry),
    .pop       (next_bypass_pop),
    .head_valid(next_bypass_valid),
    .head_data (next_bypass_entry)
  );

  rob_top_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(DEPTH)
  ) u_defer_order (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .push      (beat_valid && beat_defer),
    .push_data (free_entry),
    .pop       (next_defer_pop),
    .head_valid(next_defer_valid),
    .head_data (next_defer_entry)
  );

  rob_top_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(DEPTH)
  ) u_write_order (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .push      (beat_valid && beat_pool),
    .push_data (free_entry),
    .pop       (order_pop),
    .head_valid(order_valid),
    .head_data (order_entry)
  );

  // read muxes as and-or trees on decoded selects
  always_comb begin
    bypass_word_eop = 1'b0;
    load_word = '0;
    bypass_word_response = 1'b0;
    bypass_word_stream = '0;
    write_word = '0;
    write_word_bank = '0;
    defer_word_sop = 1'b0;
    defer_word_eop = 1'b0;
    defer_word_stream = '0;
    plain_whole = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      plain_whole = plain_whole | (entry_valid[entry] && entry_bypass[entry] && entry_eop[entry]);
      bypass_word_eop = bypass_word_eop | (bypass_select[entry] && entry_data[entry][WIDTH-2]);
      load_word = load_word | (load_select[entry] ? {entry_data[entry][WIDTH-1 -: 5], entry_data[entry][127:0]} : '0);
      defer_word_sop = defer_word_sop | (defer_select[entry] && entry_data[entry][WIDTH-1]);
      defer_word_eop = defer_word_eop | (defer_select[entry] && entry_data[entry][WIDTH-2]);
      defer_word_stream = defer_word_stream | (defer_select[entry] ? entry_stream[entry] : '0);
      bypass_word_response = bypass_word_response | (bypass_select[entry] && entry_response[entry]);
      bypass_word_stream = bypass_word_stream | (bypass_select[entry] ? entry_stream[entry] : '0);
      write_word = write_word | (order_select[entry] ? entry_data[entry][WIDTH-3:0] : '0);
      write_word_bank = write_word_bank | (order_select[entry] ? entry_bank[entry] : '0);
    end
  end

  // pool messages started and still awaited
  // A deferred message may follow its ticket into the bypass head register once the ticket's
  // header has left, because the channel finishes a message before it takes another. A
  // deferred entry keeps the number of pool messages that must still start before it, from the
  // awaited ticket and the count of started ones, and counts down with each start. Its eligible
  // flag is a register, so it rises two cycles after the ticket's header has left, and the
  // channel lets a new pool head wait two cycles for the checks that use it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      started <= '0;
    end else if (pool_start) begin
      started <= started + 8'd1;
    end
  end

  assign ticket_distance = beat_slot - started - 8'(pool_start);
  assign waits_new = ticket_distance[7] ? 2'd0 : ticket_distance[1:0];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_waits
    logic [1:0] waits_next;

    assign waits_next = stored && free_select[entry] ? waits_new
                      : entry_waits[entry] - 2'(pool_start && entry_waits[entry] != 2'd0);

    always_ff @(posedge clk) begin
      entry_waits[entry] <= waits_next;
    end

    always_ff @(posedge clk) begin
      if (!srst_n) begin
        entry_eligible[entry] <= 1'b0;
      end else begin
        entry_eligible[entry] <= waits_next == 2'd0 && (stored && free_select[entry] ? beat_defer
          : entry_valid[entry] && entry_defer[entry] && !(next_defer_pop && defer_select[entry]));
      end
    end
  end

  assign any_eligible = entry_eligible != '0;
  assign deferred_eligible = any_eligible;
  assign deferred_queued = next_defer_valid;

  // bypass lane head register
  // At a message boundary an eligible deferred message goes first. A bypass message waits while
  // a deferred message of its stream is eligible, because that one was decided before it. The
  // input beat goes straight into the register when no bypass entry waits, and is then not
  // stored; deferred beats are always stored.
  // Once a message has started here, the register waits for its later beats, which beat_hold
  // can stop in the partition. Only older entries are queued while they are missing, so a
  // message may start while the deferred entries, which cannot leave during it, stay below the
  // hold threshold, and the pool writes alone bring the count back under it. A deferred
  // message starts early only while the whole queue is below the threshold, and otherwise
  // waits for all its beats.
  // A bypass message with all its beats queued starts at any deferred count, because the
  // deferred messages can wait for the ticket of a pool message that waits for it. Only the
  // newest bypass message can be incomplete, so any queued bypass end beat means the order
  // head is whole.
  assign direct_candidate = beat_valid && !beat_pool && !beat_defer;
  assign defer_whole = defer_word_eop || defer_many || !beat_hold;
  assign defer_ready = next_defer_valid && (entry_eligible & defer_select) != '0 && defer_whole;
  assign plain_room = plain_whole || defer_few;

  // The stream check of the bypass head entry is registered, so it is known for a head that
  // stood in the previous cycle. A new head, or the input beat, waits while any deferred message
  // is eligible. A deferred message that becomes eligible later is later than the bypass
  // message, so the registered check can only be one cycle too cautious.
  always_comb begin
    head_blocked = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_eligible[entry] && entry_stream[entry] == bypass_word_stream) begin
        head_blocked = !bypass_word_response;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_checked <= 1'b0;
      head_blocked_q <= 1'b1;
    end else begin
      head_checked <= next_bypass_valid && !next_bypass_pop;
      head_blocked_q <= head_blocked;
    end
  end

  assign plain_blocked = next_bypass_valid && head_checked ? head_blocked_q : any_eligible;

  assign bypass_free = !bypass_valid || bypass_pop;

  always_comb begin
    if (in_message) begin
      take_defer = message_deferred && next_defer_valid;
      take_plain = !message_deferred && (next_bypass_valid || direct_candidate);
    end else begin
      take_defer = defer_ready;
      take_plain = !defer_ready && (next_bypass_valid || direct_candidate) && !plain_blocked && plain_room;
    end
  end

  assign next_defer_pop = bypass_free && take_defer;
  assign load_select = take_defer ? defer_select : bypass_select;
  assign next_bypass_pop = bypass_free && take_plain && next_bypass_valid;
  assign bypass_direct = bypass_free && take_plain && !next_bypass_valid;
  assign bypass_load = next_bypass_pop || bypass_direct || next_defer_pop;
  assign stored = beat_valid && !bypass_direct;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bypass_valid <= 1'b0;
      in_message <= 1'b0;
      message_deferred <= 1'b0;
    end else begin
      if (bypass_free) begin
        bypass_valid <= bypass_load;
      end
      if (bypass_load) begin
        in_message <= !(next_defer_pop ? defer_word_eop : next_bypass_pop ? bypass_word_eop : beat_eop);
        message_deferred <= next_defer_pop;
      end
    end
  end

  rob_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (bypass_load),
    .test_enable(scan_en),
    .gclk       (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    {bypass_sop, bypass_eop, bypass_index, bypass_data} <= next_defer_pop || next_bypass_pop ? load_word
                                                           : {beat_sop, beat_eop, beat_index, beat_data};
    bypass_response <= next_defer_pop ? 1'b0 : next_bypass_pop ? bypass_word_response : response;
    bypass_stream <= next_defer_pop ? defer_word_stream : next_bypass_pop ? bypass_word_stream : beat_stream;
  end

  // pool write head register
  // The register sits beside the queue, so the wire to the write registers beside the banks is
  // a stage of its own.
  assign write_free = !write_valid || write_send;
  assign order_pop = order_valid && write_free;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= order_pop;
    end
  end

  rob_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (order_pop),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= 5'(1) << write_word_bank;
    {write_index, write_slot, write_has_data, write_data} <= write_word;
  end

  // pool writes leave when the bank side has room
  // The bank side registers its room from its own two write registers, so neither side waits
  // for a signal that has crossed the die and come back in the same cycle.
  assign write_send = write_valid && write_room;

  // occupancy
  assign count_next = count + COUNT_WIDTH'(stored) - COUNT_WIDTH'(next_bypass_pop) - COUNT_WIDTH'(next_defer_pop)
                      - COUNT_WIDTH'(order_pop);

  assign defer_count_next = defer_count + COUNT_WIDTH'(beat_valid && beat_defer) - COUNT_WIDTH'(next_defer_pop);
  assign entry_valid_next = (entry_valid & ~(next_bypass_pop ? bypass_select : '0) & ~(next_defer_pop ? defer_select : '0)
                            & ~(order_pop ? order_select : '0)) | (stored ? free_select : '0);

  // The deferred count's thresholds are registered, so they stay off the head register's load select.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      entry_valid <= '0;
      entry_in_order <= '0;
      in_order_stored <= 1'b0;
      count <= '0;
      defer_count <= '0;
      defer_many <= 1'b0;
      defer_few <= 1'b1;
    end else begin
      defer_count <= defer_count_next;
      defer_many <= defer_count_next >= COUNT_WIDTH'(5);
      defer_few <= defer_count_next < COUNT_WIDTH'(DEPTH - 4);
      entry_valid <= entry_valid_next;
      entry_in_order <= entry_valid_next & (entry_in_order | (stored && direct_candidate && !response ? free_select : '0));
      in_order_stored <= (entry_in_order & ~bypass_select) != '0 || (entry_in_order & bypass_select) != '0 && !next_bypass_pop
                         || stored && direct_candidate && !response;
      count <= count_next;
    end
  end

  // four beats of skid
  // After this register rises, a beat in the register at the partition's edge and three more
  // from the partition can still arrive.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_hold <= 1'b1;
    end else begin
      beat_hold <= count_next >= COUNT_WIDTH'(DEPTH - 4);
    end
  end

  // queued bypass or eligible deferred message of a stream
  // A deferred message that is not yet eligible is later than every pool message of its stream
  // still to leave, so it must not hold one back.
  always_comb begin
    query_hit = beat_valid && !beat_pool && !beat_defer && !response && beat_stream == query_stream
                || bypass_valid && !bypass_response && bypass_stream == query_stream;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && entry_bypass[entry] && !entry_response[entry] && entry_stream[entry] == query_stream) begin
        query_hit = 1'b1;
      end
      if (entry_eligible[entry] && entry_stream[entry] == query_stream) begin
        query_hit = 1'b1;
      end
    end
  end

  // queued in-order message of any stream
  // The flags are on the ungated clock and carry no stream, so the channel's check of a new
  // pool head does not wait for the head's stream from its gated register. Their OR is
  // registered as well, since it goes on to the lane's clock gates. A beat in the input
  // register is later than the pool head in its stream, so it is left out.
  assign in_order_queued = in_order_stored;

  overflow: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stored |-> (entry_valid & free_select) == '0 && free_select != '0);
  count_matches: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    32'(count) == $countones(entry_valid));
  bypass_pop_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    bypass_pop |-> bypass_valid);
  bypass_head_latency: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    beat_valid && !beat_pool && !beat_defer && !next_bypass_valid && !next_defer_valid && !(in_message && message_deferred)
    && (!bypass_valid || bypass_pop)
    |=> bypass_valid && bypass_data == $past(beat_data));
  write_send_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    write_send |-> write_valid);
  bypass_order_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    next_bypass_pop |-> (entry_valid & entry_bypass & bypass_select) != '0);
  order_pop_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    order_pop |-> (entry_valid & ~entry_bypass & ~entry_defer & order_select) != '0);
  defer_pop_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    next_defer_pop |-> (entry_valid & entry_defer & defer_select) != '0);
  defer_in_reach: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    beat_valid && beat_defer |-> ticket_distance[7] || ticket_distance <= 8'd2)
    else $error("deferred beat awaits ticket %0d, more than two after the %0d started", $sampled(beat_slot), $sampled(started));
  defer_boundary: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    next_defer_pop && !in_message |-> defer_word_sop && (entry_eligible & defer_select) != '0);
  in_order_matches: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    entry_in_order == (entry_valid & entry_bypass & ~entry_response) && in_order_stored == (entry_in_order != '0));
  defer_flags_match: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    defer_many == (defer_count >= COUNT_WIDTH'(5)) && defer_few == (defer_count < COUNT_WIDTH'(DEPTH - 4)));
  defer_count_matches: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    32'(defer_count) == $countones(entry_valid & entry_defer));

endmodule
