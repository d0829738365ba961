module rob_stream_table
  import rob_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic        clk,
  input  logic        srst_n,

  input  logic        header_valid,
  input  logic [15:0] header_fields,
  input  logic [6:0]  incoming_fields,
  input  logic        stage_load,
  input  logic        beat_ready,
  input  logic        message_open,
  output logic        header_accept,
  output logic        decide_drop,
  output logic        decide_pool,
  output logic        decide_defer,
  output logic [7:0]  decide_ticket,
  output logic [5:0]  decide_stream,

  input  logic        slot_valid,
  input  logic [7:0]  slot_id,
  output logic [7:0]  slot_next,
  output logic        slot_use,

  input  logic        run_space,
  output logic        run_valid,
  output logic [5:0]  run_stream,
  output logic [3:0]  run_start,
  output logic [4:0]  run_length,
  output logic        run_own,
  output logic [7:0]  run_own_slot,
  output logic        run_wait,

  output logic        lookup_valid,
  output logic [5:0]  lookup_stream,

  output logic        pointer_valid,
  output logic [5:0]  pointer_stream,
  output logic [3:0]  pointer_position,
  output logic [7:0]  pointer_slot,

  input  logic        pool_done,
  input  logic        channel_held,
  input  logic [15:0] gap_tick,
  input  logic [5:0]  gap_limit,

  output logic        drop_stale,
  output logic        drop_far,
  output logic        drop_no_slot,
  output logic        gap_skip,
  output logic        resync,
  output logic        drop_unsupported
);

  localparam int INDEX_W = $clog2(STREAMS);
  localparam int SLOT_QUEUE = 4;

  typedef struct packed {
    logic [7:0]  expected;
    logic [15:1] window;
    logic [5:0]  timer;
    logic [7:0]  ticket;
    logic        in_sync;
    logic        far_armed;
    logic        draining;
  } entry_t;

  localparam entry_t ENTRY_RESET = '{expected: '0, window: '0, timer: '0, ticket: '0, in_sync: 1'b1, far_armed: 1'b0,
    draining: 1'b0};

  function automatic logic [4:0] first_zero(input logic [15:0] bits);
    first_zero = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (!bits[i]) begin
        first_zero = 5'(i);
      end
    end
  endfunction

  function automatic logic [3:0] first_one(input logic [15:0] bits);
    first_one = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        first_one = 4'(i);
      end
    end
  endfunction

  logic       count_enable;
  logic [7:0] done_ticket;

  // what every entry does in a cycle without a decision: timer ticks and the drain end
  function automatic entry_t idle(input entry_t entry, input logic count, input logic [5:0] limit,
                                  input logic done, input logic [7:0] done_at);
    idle = entry;
    if (count && (entry.window != 15'd0 || entry.far_armed) && entry.timer < limit) begin
      idle.timer = entry.timer + 6'd1;
    end
    if (done && entry.ticket == done_at) begin
      idle.draining = 1'b0;
    end
  endfunction

  // stream entries
  entry_t      entries [STREAMS];
  logic [7:0]  enqueued;
  logic [15:0] prescaler;
  logic        tick;

  // header fields
  logic [1:0]         message_class;
  logic [4:0]         source;
  logic [7:0]         sequence_number;
  logic               has_data;
  logic [5:0]         header_stream;
  logic [INDEX_W-1:0] header_index;
  logic [INDEX_W-1:0] incoming_index;
  logic               is_response;
  logic               is_ordered;
  logic               supported;

  assign message_class = header_fields[HDR_CLASS_LSB +: 2];
  assign source = header_fields[HDR_SOURCE_LSB +: 5];
  assign sequence_number = header_fields[HDR_SEQ_LSB +: 8];
  assign has_data = header_fields[HDR_HAS_DATA];
  assign header_stream = {source, message_class == CLASS_SNOOP};
  assign header_index = header_stream[INDEX_W-1:0];
  assign incoming_index = INDEX_W'({incoming_fields[HDR_SOURCE_LSB +: 5], incoming_fields[HDR_CLASS_LSB +: 2] == CLASS_SNOOP});
  assign is_response = message_class == CLASS_RESPONSE;
  assign is_ordered = message_class == CLASS_REQUEST || message_class == CLASS_SNOOP;
  assign supported = {1'b0, source} < 6'(STREAMS / 2);

  // given slots
  // the top gives slots ahead of need and holds at most four with the port, so the queue cannot
  // overflow. a slot still in the input register can be used at once, which keeps the loop to the
  // top and back at four cycles, so four slots sustain an early arrival in every cycle.
  logic [7:0] slot_queue [SLOT_QUEUE];
  logic [2:0] slot_count;
  logic       slot_ready;
  logic       slot_push;
  logic       slot_pop;

  assign slot_ready = slot_count != 3'd0 || slot_valid;
  assign slot_next = slot_count != 3'd0 ? slot_queue[0] : slot_id;
  assign slot_pop = slot_use && slot_count != 3'd0;
  assign slot_push = slot_valid && !(slot_use && slot_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 3'(slot_push) - 3'(slot_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOT_QUEUE; i++) begin
      if (slot_push && slot_count - 3'(slot_pop) == 3'(i)) begin
        slot_queue[i] <= slot_id;
      end else if (slot_pop && i < SLOT_QUEUE - 1) begin
        slot_queue[i] <= slot_queue[(i + 1) % SLOT_QUEUE];
      end
    end
  end

  // the entry of the next decision is read one cycle ahead into a working register, and the
  // entry that the current decision writes is passed to it directly. A header that stays in
  // its stage was not decided, so its working copy only ages like the table.
  entry_t             header_entry;
  entry_t             expiry_entry;
  logic               expiry_valid;
  logic [INDEX_W-1:0] expiry_stream;
  logic               expiry_ready;
  logic [INDEX_W-1:0] expiry_ready_stream;

  // selection
  logic               header_turn;
  logic               expiry_due;
  logic               expiry_acts;
  logic               own_header;
  logic               own_in_order;
  logic               expiry_yielded;
  logic [INDEX_W-1:0] select;
  logic               update;


  // arrival distance
  logic [15:0] header_window;
  logic [7:0]  distance;
  logic [7:0]  base;
  logic        in_order;
  logic        near;
  logic        too_far;
  logic        present;

  assign header_window = {header_entry.window, 1'b0};
  assign distance = sequence_number - header_entry.expected;
  assign base = header_entry.in_sync ? header_entry.expected : sequence_number;
  // a stream out of sync keeps its expected number and still drops an arrival 128 to 255 behind
  // it, because that can be a late copy of a message that was released before the expiry.
  assign in_order = header_entry.in_sync ? sequence_number == header_entry.expected : !distance[7];
  assign near = distance[7:4] == 4'd0;
  assign too_far = !distance[7] && distance[6:4] != 3'd0;
  assign present = header_window[distance[3:0]];

  // window bit i stands for sequence E + i. The jump is the distance from E to the first
  // absent sequence behind the released run, and the window shifts right by it.
  logic [15:0] arrival_bits;
  logic [4:0]  arrival_jump;
  logic [15:1] arrival_window;
  logic        arrival_empties;

  assign arrival_bits = header_window | 16'd1;
  assign arrival_jump = first_zero(arrival_bits);
  assign arrival_window = 15'(header_window >> (arrival_jump + 5'd1));
  assign arrival_empties = (arrival_bits & (arrival_bits + 16'd1)) == 16'd0;

  // skip of an expiry
  logic [15:0] expiry_window;
  logic [15:0] lowest_present;
  logic        skip_present;
  logic [3:0]  skip_first;
  logic [4:0]  skip_jump;
  logic [4:0]  skip_length;
  logic [15:1] skip_window;

  assign expiry_window = {expiry_entry.window, 1'b0};
  assign lowest_present = expiry_window & (~expiry_window + 16'd1);
  assign skip_present = expiry_window != 16'd0;
  assign skip_first = first_one(expiry_window);
  assign skip_jump = first_zero(expiry_window | (lowest_present - 16'd1));
  assign skip_length = skip_jump - {1'b0, skip_first};
  assign skip_window = 15'(expiry_window >> (skip_jump + 5'd1));

  // an expiry that can act takes the cycle from a waiting header, so that arrivals at the full
  // link rate cannot hold it off. A header of the expiring stream goes first, since a skip
  // would make it stale: an in-order one always, and any other once, so that a sender that
  // floods its stream cannot hold off its own expiry. The expiry is then read again.
  assign expiry_due = expiry_ready && gap_limit != 6'd0 && expiry_entry.timer >= gap_limit
    && (skip_present || expiry_entry.far_armed);
  assign expiry_acts = expiry_due && (!skip_present || run_space);
  assign own_header = is_ordered && supported && expiry_ready_stream == header_index;
  assign own_in_order = own_header && in_order;
  assign header_turn = header_valid && !(expiry_acts && !own_in_order && !(own_header && !expiry_yielded));
  assign select = header_turn ? header_index : expiry_ready_stream;
  assign update = header_turn ? is_ordered && supported && beat_ready : expiry_ready && gap_limit != 6'd0;

  // both pointer words of the selected stream are read in every decision cycle
  assign lookup_valid = header_valid || expiry_ready;
  assign lookup_stream = 6'(select);

  // arrival outcome
  logic ordered;
  logic defer;
  logic own_run;
  logic needs_slot;
  logic forms_run;
  logic held;
  logic arrival_stall;
  logic arrival_commit;
  logic commit_arrival;

  assign ordered = is_ordered && supported;

  // an in-order arrival of a draining stream waits at the top for the stream's last pool ticket,
  // unless more than two of the port's pool messages are still to leave; then it goes through
  // the pool at the head of its own run
  assign defer = in_order && header_entry.draining && header_entry.ticket - done_ticket < 8'd2;
  assign own_run = header_entry.draining && !defer;
  assign forms_run = own_run || header_entry.window[1];
  assign held = !in_order && near && !present;
  assign needs_slot = in_order ? own_run : held;
  assign arrival_stall = ordered && in_order && ((needs_slot && !slot_ready) || (forms_run && !run_space));
  assign arrival_commit = ordered && beat_ready && !arrival_stall;
  assign header_accept = header_turn && beat_ready && !arrival_stall;
  assign commit_arrival = header_turn && arrival_commit;

  assign decide_drop = !is_response && !(ordered && (in_order || (held && slot_ready)));
  assign decide_pool = ordered && needs_slot;
  assign decide_defer = ordered && defer;
  assign decide_ticket = header_entry.ticket;
  assign decide_stream = is_response ? 6'd0 : header_stream;
  assign slot_use = commit_arrival && needs_slot && slot_ready;

  // gap timer expiry, checked again on the entry as it is now
  logic expire;
  logic skip;
  logic resync_now;

  assign expire = !header_turn && expiry_due;
  assign skip = expire && skip_present && run_space;
  assign resync_now = expire && !skip_present;

  // next state of the selected entry
  logic        run_commit;
  logic        held_commit;
  logic [15:1] held_bit;
  entry_t      arrival_next;
  entry_t      expiry_next;
  entry_t      next;
  logic [3:0]  next_run_start;
  logic [4:0]  next_run_length;

  assign run_commit = (commit_arrival && in_order && forms_run) || skip;
  assign held_commit = commit_arrival && held && slot_ready;
  assign held_bit = 15'(16'd1 << distance[3:0] >> 1);

  // a port holds at most 144 slots, so live tickets stay within 256 of the completed count and
  // an 8-bit equality finds the last pool message of a stream.
  always_comb begin
    arrival_next = idle(header_entry, count_enable, gap_limit, pool_done, done_ticket);
    if (arrival_commit) begin
      if (in_order) begin
        arrival_next.in_sync = 1'b1;
        arrival_next.expected = base + 8'(arrival_jump);
        arrival_next.window = arrival_window;
        arrival_next.timer = '0;
        if (arrival_empties) begin
          arrival_next.far_armed = 1'b0;
        end
        if (own_run) begin
          arrival_next.ticket = enqueued + 8'(arrival_jump);
          arrival_next.draining = 1'b1;
        end else if (header_entry.window[1]) begin
          arrival_next.ticket = enqueued - 8'd1 + 8'(arrival_jump);
          arrival_next.draining = 1'b1;
        end
      end else if (held) begin
        if (slot_ready) begin
          arrival_next.window = header_entry.window | held_bit;
        end
      end else if (too_far) begin
        arrival_next.far_armed = 1'b1;
      end
    end
  end

  always_comb begin
    expiry_next = idle(expiry_entry, count_enable, gap_limit, pool_done, done_ticket);
    if (skip) begin
      expiry_next.expected = expiry_entry.expected + 8'(skip_jump);
      expiry_next.window = skip_window;
      expiry_next.timer = '0;
      expiry_next.ticket = enqueued + 8'(skip_length);
      expiry_next.draining = 1'b1;
    end else if (resync_now) begin
      expiry_next.timer = '0;
      expiry_next.in_sync = 1'b0;
      expiry_next.far_armed = 1'b0;
    end
  end

  assign next = header_turn ? arrival_next : expiry_next;

  always_comb begin
    if (!header_turn) begin
      next_run_start = expiry_entry.expected[3:0] + skip_first;
      next_run_length = skip_length;
    end else if (own_run) begin
      next_run_start = base[3:0];
      next_run_length = arrival_jump;
    end else begin
      next_run_start = base[3:0] + 4'd1;
      next_run_length = arrival_jump - 5'd1;
    end
  end

  // the decided entry reaches the table one cycle late, which takes the broadcast to all
  // entries out of the decision cycle. Until then reads take it from the write register.
  logic               pending_valid;
  logic [INDEX_W-1:0] pending_stream;
  entry_t             pending_entry;

  logic               pending_expiry;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pending_valid <= 1'b0;
      pending_expiry <= 1'b0;
    end else begin
      pending_valid <= update;
      pending_expiry <= update && !header_turn;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      pending_stream <= select;
      pending_entry <= next;
    end
  end

  // table write
  always_ff @(posedge clk) begin
    for (int k = 0; k < STREAMS; k++) begin
      if (!srst_n) begin
        entries[k] <= ENTRY_RESET;
      end else if (pending_valid && pending_stream == INDEX_W'(k)) begin
        entries[k] <= idle(pending_entry, count_enable, gap_limit, pool_done, done_ticket);
      end else begin
        entries[k] <= idle(entries[k], count_enable, gap_limit, pool_done, done_ticket);
      end
    end
  end

  // working registers for the next decision
  entry_t incoming_read;
  entry_t expiry_read;

  assign incoming_read = pending_valid && pending_stream == incoming_index ? pending_entry : entries[incoming_index];
  assign expiry_read = pending_valid && pending_stream == expiry_stream ? pending_entry : entries[expiry_stream];

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      header_entry <= ENTRY_RESET;
      expiry_entry <= ENTRY_RESET;
      expiry_ready <= 1'b0;
      expiry_ready_stream <= '0;
    end else begin
      if (stage_load) begin
        header_entry <= update && select == incoming_index ? next
          : idle(incoming_read, count_enable, gap_limit, pool_done, done_ticket);
      end else begin
        header_entry <= update && select == header_index ? next
          : idle(header_entry, count_enable, gap_limit, pool_done, done_ticket);
      end
      expiry_entry <= update && select == expiry_stream ? next
        : idle(expiry_read, count_enable, gap_limit, pool_done, done_ticket);
      expiry_ready <= expiry_valid;
      expiry_ready_stream <= expiry_stream;
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      enqueued <= '0;
      done_ticket <= 8'd1;
    end else begin
      if (run_commit) begin
        enqueued <= next.ticket;
      end
      if (pool_done) begin
        done_ticket <= done_ticket + 8'd1;
      end
    end
  end

  // gap timers
  logic [STREAMS-1:0] candidates;

  // the compare is inclusive, so a shorter tick written at run time takes effect at once
  assign tick = prescaler >= gap_tick;
  assign count_enable = tick && !channel_held && gap_limit != 6'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      prescaler <= '0;
    end else if (tick) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 16'd1;
    end
  end

  // expiry candidates
  always_comb begin
    for (int k = 0; k < STREAMS; k++) begin
      candidates[k] = gap_limit != 6'd0 && (entries[k].window != 15'd0 || entries[k].far_armed)
        && entries[k].timer >= gap_limit && !(update && !header_turn && select == INDEX_W'(k))
        && !(expiry_valid && expiry_stream == INDEX_W'(k)) && !(pending_expiry && pending_stream == INDEX_W'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      expiry_valid <= 1'b0;
      expiry_stream <= '0;
    end else begin
      expiry_valid <= candidates != '0;
      for (int k = STREAMS - 1; k >= 0; k--) begin
        if (candidates[k]) begin
          expiry_stream <= INDEX_W'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      expiry_yielded <= 1'b0;
    end else if (expire) begin
      expiry_yielded <= 1'b0;
    end else if (expiry_acts && header_turn && !own_in_order) begin
      expiry_yielded <= 1'b1;
    end
  end

  // requests to the pointer store and the drain engine
  // a run waits only for pool beats still on their way: the data beats of a draining arrival that
  // opens its own run, or those of a held message at an expiry. the filler's header leaves in the
  // cycle after its decision, before any drain request of its run.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pointer_valid <= 1'b0;
      run_valid <= 1'b0;
    end else begin
      pointer_valid <= held_commit;
      run_valid <= run_commit;
    end
  end

  // the pointer fields drive the macro pins and are loaded in every cycle, qualified by
  // pointer_valid, which keeps the wide fan-out to the macros out of an enable loop
  always_ff @(posedge clk) begin
    pointer_stream <= header_stream;
    pointer_position <= sequence_number[3:0];
    pointer_slot <= slot_next;
  end

  always_ff @(posedge clk) begin
    if (run_commit) begin
      run_stream <= 6'(select);
      run_start <= next_run_start;
      run_length <= next_run_length;
      run_own <= header_turn && own_run;
      run_own_slot <= slot_next;
      run_wait <= header_turn ? has_data && own_run : message_open;
    end
  end

  // counter events
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      drop_stale <= 1'b0;
      drop_far <= 1'b0;
      drop_no_slot <= 1'b0;
      gap_skip <= 1'b0;
      resync <= 1'b0;
      drop_unsupported <= 1'b0;
    end else begin
      drop_stale <= commit_arrival && !in_order && ((near && present) || distance[7]);
      drop_far <= commit_arrival && !in_order && too_far;
      drop_no_slot <= commit_arrival && held && !slot_ready;
      gap_skip <= skip;
      resync <= resync_now;
      drop_unsupported <= header_turn && beat_ready && !is_response && !(is_ordered && supported);
    end
  end

  slot_queue_overflow: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    slot_push |-> slot_count - 3'(slot_pop) < 3'(SLOT_QUEUE))
    else $error("more than four given slots held by the port");

endmodule
