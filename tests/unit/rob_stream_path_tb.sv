`timescale 1ns / 1ps

module rob_stream_path_tb;
  import rob_pkg::*;

  localparam int POOL_SLOTS = 48;
  localparam int READ_LATENCY = 6;

  logic clk = 1'b0;
  logic srst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // link FIFO model
  typedef struct packed {
    logic         sop;
    logic [127:0] data;
    int           ready;
  } fifo_beat_t;

  fifo_beat_t   fifo [$];
  int           last_ready = 0;
  int           beat_spacing = 0;
  logic         head_valid;
  logic         head_sop;
  logic [127:0] head_data;
  logic         head_pop;

  assign head_valid = fifo.size() != 0 && fifo[0].ready <= cycle;
  assign head_sop = fifo.size() != 0 ? fifo[0].sop : 1'b0;
  assign head_data = fifo.size() != 0 ? fifo[0].data : '0;

  always @(posedge clk) begin
    if (head_pop) begin
      void'(fifo.pop_front());
    end
  end

  // pins of the top side
  logic       beat_hold_pin = 1'b0;
  logic       read_hold_pin = 1'b0;
  logic       channel_held_pin = 1'b0;
  logic       slot_valid_pin;
  logic [7:0] slot_id_pin;
  logic       pool_done_pin;
  logic [15:0] gap_tick = 16'd3;
  logic [5:0]  gap_limit = 6'd0;

  // partition edge registers
  logic       beat_hold;
  logic       read_hold;
  logic       channel_held;
  logic       slot_valid;
  logic [7:0] slot_id;
  logic       pool_done;
  logic       slot_take;

  always @(posedge clk) begin
    beat_hold <= beat_hold_pin;
    read_hold <= read_hold_pin;
    channel_held <= channel_held_pin;
    slot_valid <= srst_n && slot_valid_pin;
    slot_id <= slot_id_pin;
    pool_done <= srst_n && pool_done_pin;
    slot_take <= srst_n && slot_use;
  end

  // units under test
  logic         header_valid;
  logic [15:0]  header_fields;
  logic [6:0]   incoming_fields;
  logic         stage_load;
  logic         header_accept;
  logic         decide_drop;
  logic         decide_pool;
  logic         decide_defer;
  logic [7:0]   decide_ticket;
  logic [5:0]   decide_stream;
  logic         beat_ready;
  logic         eop_sent;
  logic         message_open;
  logic         slot_use;
  logic [7:0]   slot_next;
  logic         run_space;
  logic         run_valid;
  logic [5:0]   run_stream;
  logic [3:0]   run_start;
  logic [4:0]   run_length;
  logic         run_own;
  logic [7:0]   run_own_slot;
  logic         run_wait;
  logic         lookup_valid;
  logic [5:0]   lookup_stream;
  logic         pointer_valid;
  logic [5:0]   pointer_stream;
  logic [3:0]   pointer_position;
  logic [7:0]   pointer_slot;
  logic [127:0] pointer_words;
  logic         drop_stale;
  logic         drop_far;
  logic         drop_no_slot;
  logic         gap_skip;
  logic         resync;
  logic         drop_unsupported;

  logic         beat_valid;
  logic         beat_pool;
  logic         beat_defer;
  logic         beat_sop;
  logic         beat_eop;
  logic [2:0]   beat_index;
  logic [5:0]   beat_stream;
  logic [7:0]   beat_slot;
  logic [127:0] beat_data;
  logic         read_valid;
  logic [7:0]   read_slot;
  logic [5:0]   read_stream;

  rob_port_out u_out (
    .clk           (clk),
    .srst_n        (srst_n),
    .head_valid    (head_valid),
    .head_sop      (head_sop),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .header_valid  (header_valid),
    .header_fields (header_fields),
    .incoming_fields (incoming_fields),
    .stage_load    (stage_load),
    .header_accept (header_accept),
    .decide_drop   (decide_drop),
    .decide_pool   (decide_pool),
    .decide_defer  (decide_defer),
    .decide_ticket (decide_ticket),
    .decide_stream (decide_stream),
    .decide_slot   (slot_next),
    .hold          (beat_hold),
    .beat_ready    (beat_ready),
    .eop_sent      (eop_sent),
    .message_open  (message_open),
    .beat_valid    (beat_valid),
    .beat_pool     (beat_pool),
    .beat_defer    (beat_defer),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_index    (beat_index),
    .beat_stream   (beat_stream),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data)
  );

  rob_stream_table #(
    .STREAMS (64)
  ) u_table (
    .clk              (clk),
    .srst_n           (srst_n),
    .header_valid     (header_valid),
    .header_fields    (header_fields),
    .incoming_fields  (incoming_fields),
    .stage_load       (stage_load),
    .beat_ready       (beat_ready),
    .message_open     (message_open),
    .header_accept    (header_accept),
    .decide_drop      (decide_drop),
    .decide_pool      (decide_pool),
    .decide_defer     (decide_defer),
    .decide_ticket    (decide_ticket),
    .decide_stream    (decide_stream),
    .slot_valid       (slot_valid),
    .slot_id          (slot_id),
    .slot_next        (slot_next),
    .slot_use         (slot_use),
    .run_space        (run_space),
    .run_valid        (run_valid),
    .run_stream       (run_stream),
    .run_start        (run_start),
    .run_length       (run_length),
    .run_own          (run_own),
    .run_own_slot     (run_own_slot),
    .run_wait         (run_wait),
    .lookup_valid     (lookup_valid),
    .lookup_stream    (lookup_stream),
    .pointer_valid    (pointer_valid),
    .pointer_stream   (pointer_stream),
    .pointer_position (pointer_position),
    .pointer_slot     (pointer_slot),
    .pool_done        (pool_done),
    .channel_held     (channel_held),
    .gap_tick         (gap_tick),
    .gap_limit        (gap_limit),
    .drop_stale       (drop_stale),
    .drop_far         (drop_far),
    .drop_no_slot     (drop_no_slot),
    .gap_skip         (gap_skip),
    .resync           (resync),
    .drop_unsupported (drop_unsupported)
  );

  rob_pointer_store u_pointers (
    .clk            (clk),
    .write_valid    (pointer_valid),
    .write_stream   (pointer_stream),
    .write_position (pointer_position),
    .write_slot     (pointer_slot),
    .read_valid     (lookup_valid),
    .read_stream    (lookup_stream),
    .read_words     (pointer_words)
  );

  rob_drain_engine u_drain (
    .clk           (clk),
    .srst_n        (srst_n),
    .run_valid     (run_valid),
    .run_stream    (run_stream),
    .run_start     (run_start),
    .run_length    (run_length),
    .run_own       (run_own),
    .run_own_slot  (run_own_slot),
    .run_wait      (run_wait),
    .run_space     (run_space),
    .pointer_words (pointer_words),
    .eop_sent      (eop_sent),
    .hold          (read_hold),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_stream   (read_stream)
  );

  // free list of the top: one slot given per cycle while the port holds fewer than four, counting
  // the take seen in this cycle at the top's boundary register
  int         free_slots [$];
  bit         give_enable = 1'b1;
  int         held = 0;
  int         given = 0;
  int         taken = 0;
  logic       give_valid;
  logic [7:0] give_slot;
  logic       take_seen;
  bit         owned [256];

  assign slot_valid_pin = give_valid;
  assign slot_id_pin = give_slot;

  always @(posedge clk) begin
    if (!srst_n) begin
      give_valid <= 1'b0;
      take_seen <= 1'b0;
      held = 0;
    end else begin
      take_seen <= slot_take;
      held = held - int'(take_seen);
      taken = taken + int'(take_seen);
      if (held < 0 || taken > given) begin
        $display("ERROR %0d: slot_take without a given slot", cycle);
        errors++;
        held = 0;
      end
      if (give_enable && held < 4 && free_slots.size() != 0) begin
        give_valid <= 1'b1;
        give_slot <= 8'(free_slots.pop_front());
        held++;
        given++;
      end else begin
        give_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (srst_n && slot_use) begin
      if (owned[slot_next]) begin
        $display("ERROR %0d: slot %0d used twice", cycle, slot_next);
        errors++;
      end
      owned[slot_next] = 1'b1;
    end
  end

  // trace
  bit trace = 0;

  always @(posedge clk) begin
    if (trace && srst_n) begin
      if (run_valid) $display("%0d run stream %0d start %0d length %0d own %0d/%0d wait %0d", cycle, run_stream,
        run_start, run_length, run_own, run_own_slot, run_wait);
      if (pointer_valid) $display("%0d pointer stream %0d position %0d slot %0d", cycle, pointer_stream,
        pointer_position, pointer_slot);
      if (read_valid) $display("%0d read slot %0d stream %0d", cycle, read_slot, read_stream);
      if (beat_valid && beat_sop) $display("%0d beat stream %0d seq %0d pool %0d defer %0d slot %0d", cycle,
        beat_stream, beat_data[HDR_SEQ_LSB +: 8], beat_pool, beat_defer, beat_slot);
    end
  end

  // pool contents and release log
  typedef struct {
    int  stream;
    int  seq;
    bit  has_data;
    int  beats;
    int  id;
  } message_t;

  message_t pool [256];
  bit       pool_busy [256];
  int       release_log [64][$];
  int       pool_log [64][$];
  int       open_stream = -1;
  int       open_id = -1;
  int       open_index = 0;
  bit       open_pool = 0;
  int       open_slot = 0;
  int       bypass_decided [64];
  int       bypass_sent [64];
  int       deferred_sent [64];
  int       beat_data_errors = 0;

  // deferred messages are released in the order of their decisions, each once the pool message
  // of its ticket has been requested. tickets count drain requests from 1, modulo 256
  typedef struct {
    int stream;
    int seq;
    int ticket;
  } deferred_t;

  deferred_t deferred [$];
  int        requested = 0;
  int        returned = 0;
  int        ticket_stream [256];
  bit        deferred_open [64];
  int        deferred_ticket [64];

  function automatic bit ticket_reached(int ticket, int count);
    int distance;
    distance = (ticket - count + 256) % 256;
    return distance == 0 || distance >= 128;
  endfunction

  task automatic release_deferred();
    while (deferred.size() != 0 && ticket_reached(deferred[0].ticket, requested)) begin
      if (ticket_stream[deferred[0].ticket] != deferred[0].stream) begin
        $display("ERROR %0d: deferred message of stream %0d awaits ticket %0d of stream %0d", cycle,
          deferred[0].stream, deferred[0].ticket, ticket_stream[deferred[0].ticket]);
        errors++;
      end
      release_log[deferred[0].stream].push_back(deferred[0].seq);
      void'(deferred.pop_front());
    end
  endtask

  function automatic int field_seq(logic [127:0] data);
    return int'(data[HDR_SEQ_LSB +: 8]);
  endfunction

  function automatic int field_stream(logic [127:0] data);
    return int'({data[HDR_SOURCE_LSB +: 5], data[HDR_CLASS_LSB +: 2] == CLASS_SNOOP});
  endfunction

  // beat bus
  task automatic watch_beats();
    if (srst_n && beat_valid) begin
      if (beat_sop) begin
        if (open_id >= 0) begin
          $display("ERROR %0d: header while message %0d is open", cycle, open_id);
          errors++;
        end
        open_id = int'(beat_data[HDR_TAG_LSB +: 16]);
        open_index = 0;
        open_pool = beat_pool;
        open_slot = int'(beat_slot);
        open_stream = int'(beat_stream);
        if (beat_data[1:0] != CLASS_RESPONSE && beat_stream != 6'(field_stream(beat_data))) begin
          $display("ERROR %0d: beat_stream %0d for stream %0d", cycle, beat_stream, field_stream(beat_data));
          errors++;
        end
        if (beat_pool) begin
          if (pool_busy[beat_slot] || !owned[beat_slot]) begin
            $display("ERROR %0d: pool write to slot %0d that is busy or not owned", cycle, beat_slot);
            errors++;
          end
          pool_busy[beat_slot] = 1'b1;
          pool[beat_slot].stream = field_stream(beat_data);
          pool[beat_slot].seq = field_seq(beat_data);
          pool[beat_slot].has_data = beat_data[HDR_HAS_DATA];
          pool[beat_slot].beats = 1;
          pool[beat_slot].id = open_id;
        end else if (beat_defer) begin
          deferred.push_back('{stream: int'(beat_stream), seq: field_seq(beat_data), ticket: int'(beat_slot)});
          deferred_sent[beat_stream]++;
          bypass_sent[beat_stream]++;
          deferred_open[beat_stream] = 1'b1;
          deferred_ticket[beat_stream] = int'(beat_slot);
          release_deferred();
        end else if (beat_data[1:0] != CLASS_RESPONSE) begin
          // the stream drains until the pool message of its last deferred ticket has left
          if (deferred_open[beat_stream] && !ticket_reached(deferred_ticket[beat_stream], returned)) begin
            $display("ERROR %0d: bypass message of stream %0d before ticket %0d has left", cycle, beat_stream,
              deferred_ticket[beat_stream]);
            errors++;
          end
          deferred_open[beat_stream] = 1'b0;
          release_log[beat_stream].push_back(field_seq(beat_data));
          bypass_sent[beat_stream]++;
        end
      end else begin
        open_index++;
        if (open_id < 0 || beat_index != 3'(open_index) || beat_pool != open_pool
            || (open_pool && int'(beat_slot) != open_slot) || int'(beat_stream) != open_stream
            || beat_data != {112'(open_id), 16'(open_index)}) begin
          $display("ERROR %0d: data beat %0d of message %0d out of place", cycle, beat_index, open_id);
          errors++;
        end
        if (open_pool) begin
          pool[open_slot].beats++;
        end
      end
      if (beat_eop) begin
        if (beat_index != (beat_sop ? 3'd0 : 3'd4)) begin
          $display("ERROR %0d: eop on beat %0d", cycle, beat_index);
          errors++;
        end
        open_id = -1;
      end
    end
  endtask

  // drain requests and the channel
  int request_slot [$];
  int request_due [$];
  int channel_busy = 0;
  int channel_slot = -1;

  // a drain request may leave with the header of a bypass message of its stream decided before
  // its run, but not ahead of it
  task automatic watch_requests();
    pool_done_pin <= 1'b0;
    if (srst_n && read_valid) begin
      if (!pool_busy[read_slot]) begin
        $display("ERROR %0d: drain request for empty slot %0d", cycle, read_slot);
        errors++;
      end else begin
        if (pool[read_slot].beats != (pool[read_slot].has_data ? 5 : 1)) begin
          $display("ERROR %0d: drain request before the pool write of slot %0d", cycle, read_slot);
          errors++;
        end
        if (bypass_sent[read_stream] != bypass_decided[read_stream]) begin
          $display("ERROR %0d: drain request of stream %0d ahead of a bypass header", cycle, read_stream);
          errors++;
        end
        if (int'(read_stream) != pool[read_slot].stream) begin
          $display("ERROR %0d: read_stream %0d for slot of stream %0d", cycle, read_stream, pool[read_slot].stream);
          errors++;
        end
        release_log[pool[read_slot].stream].push_back(pool[read_slot].seq);
        pool_log[pool[read_slot].stream].push_back(pool[read_slot].seq);
        request_slot.push_back(int'(read_slot));
        request_due.push_back(cycle + READ_LATENCY);
        requested = (requested + 1) % 256;
        ticket_stream[requested] = pool[read_slot].stream;
        release_deferred();
      end
    end
    if (channel_slot >= 0) begin
      channel_busy--;
      if (channel_busy == 0) begin
        pool_done_pin <= 1'b1;
        returned = (returned + 1) % 256;
        pool_busy[channel_slot] = 1'b0;
        owned[channel_slot] = 1'b0;
        free_slots.push_back(channel_slot);
        channel_slot = -1;
      end
    end
    if (channel_slot < 0 && request_slot.size() != 0 && request_due[0] <= cycle) begin
      channel_slot = request_slot.pop_front();
      void'(request_due.pop_front());
      channel_busy = pool[channel_slot].has_data ? 5 : 1;
    end
  endtask

  // the beat bus before the requests of the same cycle; the decisions of this cycle are on the bus
  // in the next one
  always @(posedge clk) begin
    watch_beats();
    watch_requests();
    if (srst_n && header_valid && header_accept && !decide_drop && !decide_pool
        && header_fields[HDR_CLASS_LSB +: 2] != CLASS_RESPONSE) begin
      bypass_decided[decide_stream]++;
    end
  end

  // hold rule at the pins
  logic [1:0] beat_hold_seen = '0;
  logic [1:0] read_hold_seen = '0;

  always @(posedge clk) begin
    beat_hold_seen <= {beat_hold_seen[0], beat_hold_pin};
    read_hold_seen <= {read_hold_seen[0], read_hold_pin};
    if (srst_n && beat_valid && beat_hold_seen[1]) begin
      $display("ERROR %0d: beat sent two cycles after beat_hold", cycle);
      errors++;
    end
    if (srst_n && read_valid && read_hold_seen[1]) begin
      $display("ERROR %0d: drain request sent two cycles after read_hold", cycle);
      errors++;
    end
  end

  // latency marks
  int pop_cycle [int];
  int first_read_cycle = -1;
  int last_eop_cycle = -1;
  int forwards = 0;

  always @(posedge clk) begin
    if (head_pop && head_sop) begin
      pop_cycle[int'(head_data[HDR_TAG_LSB +: 16])] = cycle;
    end
    if (srst_n && read_valid && first_read_cycle < 0) begin
      first_read_cycle = cycle;
    end
    if (srst_n && beat_valid && beat_eop) begin
      last_eop_cycle = cycle;
    end
    if (u_pointers.forward) begin
      forwards++;
    end
  end

  // event counters
  int count_stale = 0;
  int count_far = 0;
  int count_no_slot = 0;
  int count_skip = 0;
  int count_resync = 0;
  int count_unsupported = 0;
  int stall_cycles = 0;
  int slot_stall_cycles = 0;
  int port_slots = 0;

  always @(posedge clk) begin
    count_stale <= count_stale + int'(drop_stale);
    count_far <= count_far + int'(drop_far);
    count_no_slot <= count_no_slot + int'(drop_no_slot);
    count_skip <= count_skip + int'(gap_skip);
    count_resync <= count_resync + int'(resync);
    count_unsupported <= count_unsupported + int'(drop_unsupported);
    if (header_valid && beat_ready && !header_accept && !run_space) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (header_valid && beat_ready && !header_accept && run_space && port_slots == 0 && !slot_valid) begin
      slot_stall_cycles <= slot_stall_cycles + 1;
    end
  end

  // given slots that the port holds, counted at its pins
  always @(posedge clk) begin
    port_slots <= srst_n ? port_slots + int'(slot_valid) - int'(slot_use) : 0;
  end

  // stimulus
  int next_id = 1;

  task automatic send(int stream, int seq, bit has_data = 0, int message_class = -1);
    logic [127:0] header;
    int           id;
    id = next_id++;
    header = '0;
    header[HDR_CLASS_LSB +: 2] = message_class < 0 ? 2'(stream % 2) : 2'(message_class);
    header[HDR_SOURCE_LSB +: 5] = 5'(stream / 2);
    header[HDR_SEQ_LSB +: 8] = 8'(seq);
    header[HDR_HAS_DATA] = has_data;
    header[HDR_TAG_LSB +: 16] = 16'(id);
    last_ready = (last_ready > cycle ? last_ready : cycle) + beat_spacing;
    fifo.push_back('{sop: 1'b1, data: header, ready: last_ready});
    if (has_data) begin
      for (int k = 1; k <= 4; k++) begin
        last_ready = last_ready + beat_spacing;
        fifo.push_back('{sop: 1'b0, data: {112'(id), 16'(k)}, ready: last_ready});
      end
    end
  endtask

  task automatic settle(int cycles = 80);
    do begin
      repeat (cycles) @(posedge clk);
    end while (fifo.size() != 0 || request_slot.size() != 0 || channel_slot >= 0);
  endtask

  task automatic expect_log(string name, int stream, int expected [$], bit from_pool = 0);
    int got [$];
    got = from_pool ? pool_log[stream] : release_log[stream];
    if (got != expected) begin
      $display("ERROR %s: stream %0d %s released %p, expected %p", name, stream, from_pool ? "pool" : "all",
        got, expected);
      errors++;
    end else begin
      $display("ok    %s: stream %0d %p", name, stream, got);
    end
  endtask

  task automatic expect_count(string name, int got, int expected);
    if (got != expected) begin
      $display("ERROR %s: count %0d, expected %0d", name, got, expected);
      errors++;
    end
  endtask

  // random traffic: each stream sends 0..n-1 shuffled within blocks of eight, so no arrival
  // is a duplicate, stale or too far ahead
  task automatic random_traffic(int first_stream, int streams, int per_stream, int seed);
    int order [64][$];
    int cursor [64];
    int remaining;
    int pick;
    void'($urandom(seed));
    for (int s = 0; s < streams; s++) begin
      for (int b = 0; b < per_stream; b += 8) begin
        int block [$];
        for (int k = b; k < b + 8 && k < per_stream; k++) begin
          block.push_back(k);
        end
        block.shuffle();
        foreach (block[i]) order[s].push_back(block[i]);
      end
      cursor[s] = 0;
    end
    remaining = streams * per_stream;
    while (remaining > 0) begin
      pick = $urandom_range(streams - 1);
      if (cursor[pick] < per_stream) begin
        send(first_stream + pick, order[pick][cursor[pick]], 1'($urandom_range(1)));
        cursor[pick]++;
        remaining--;
        if ($urandom_range(7) == 0) begin
          send(0, 0, 1'($urandom_range(1)), int'(CLASS_RESPONSE));
        end
      end
      if (fifo.size() > 24) begin
        @(posedge clk);
        while (fifo.size() > 16) @(posedge clk);
      end
    end
  endtask

  initial begin
    int expected [$];
    int spacing;
    int skips_before;
    int far_before;
    int resyncs_before;
    int no_slot_before;
    int stall_before;
    int stale_before;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 0;

    for (int s = 0; s < POOL_SLOTS; s++) begin
      free_slots.push_back(s);
    end
    repeat (4) @(posedge clk);
    srst_n <= 1'b1;
    repeat (12) @(posedge clk);

    // in-order pass
    for (int q = 0; q < 4; q++) send(0, q, q[0]);
    settle();
    expect_log("in-order", 0, '{0, 1, 2, 3});
    expect_log("in-order bypass", 0, '{}, 1);

    // held then filler with run
    send(2, 1);
    send(2, 3, 1);
    send(2, 2);
    send(2, 0, 1);
    settle();
    expect_log("held run", 2, '{0, 1, 2, 3});
    expect_log("held run pool", 2, '{1, 2, 3}, 1);

    // latency of a held message behind a header-only filler, and behind a filler with data beats
    // that come at link rate: the drain request leaves three cycles after the filler left the head
    // register, one cycle after the filler's header
    send(14, 1);
    settle();
    first_read_cycle = -1;
    send(14, 0);
    settle();
    if (first_read_cycle - pop_cycle[next_id - 1] != 3) begin
      $display("ERROR latency: drain request %0d cycles after the filler's pop, expected 3",
        first_read_cycle - pop_cycle[next_id - 1]);
      errors++;
    end else begin
      $display("ok    latency: drain request 3 cycles after the header-only filler's pop");
    end
    beat_spacing = 1;
    send(16, 1);
    settle();
    first_read_cycle = -1;
    send(16, 0, 1);
    settle();
    beat_spacing = 0;
    if (first_read_cycle - pop_cycle[next_id - 1] != 3 || first_read_cycle >= last_eop_cycle) begin
      $display("ERROR latency: drain request %0d cycles after the data filler's pop, its last beat %0d cycles after",
        first_read_cycle - pop_cycle[next_id - 1], last_eop_cycle - pop_cycle[next_id - 1]);
      errors++;
    end else begin
      $display("ok    latency: drain request 3 cycles after the data filler's pop, ahead of its last beat");
    end

    // a draining arrival with data is deferred behind the one pool message of its stream
    beat_spacing = 2;
    send(17, 1);
    settle();
    send(17, 0);
    send(17, 2, 1);
    settle();
    expect_log("deferred", 17, '{0, 1, 2});
    expect_log("deferred pool", 17, '{1}, 1);
    expect_count("deferred", deferred_sent[17], 1);

    // with three pool messages still to leave it opens its own run instead, whose request waits
    // for its last pool beat
    for (int q = 4; q <= 6; q++) send(17, q);
    settle();
    send(17, 3);
    send(17, 7, 1);
    settle();
    beat_spacing = 0;
    expect_log("own run", 17, '{0, 1, 2, 3, 4, 5, 6, 7});
    expect_log("own run pool", 17, '{1, 4, 5, 6, 7}, 1);
    expect_count("own run deferred", deferred_sent[17], 1);

    // window reuse: 17 takes the position of 1 on the FIFO read right after the filler
    send(18, 1);
    settle();
    send(18, 0);
    send(18, 17);
    for (int q = 2; q <= 16; q++) send(18, q);
    settle();
    expected = {};
    for (int q = 0; q <= 17; q++) expected.push_back(q);
    expect_log("window reuse", 18, expected);

    // duplicate and stale
    send(4, 2);
    send(4, 2);
    send(4, 0);
    send(4, 1);
    send(4, 1);
    send(4, 200);
    settle();
    expect_log("duplicate", 4, '{0, 1, 2});
    expect_count("duplicate and stale", count_stale, 3);

    // back-to-back headers of one stream, then an in-order arrival of the draining stream
    beat_spacing = 0;
    send(10, 0);
    send(10, 1);
    send(10, 3);
    send(10, 2);
    send(10, 4);
    send(10, 5, 1);
    send(10, 6);
    settle();
    expect_log("back-to-back", 10, '{0, 1, 2, 3, 4, 5, 6});

    // draining stream: a long run is held back by read_hold while in-order arrivals follow
    read_hold_pin = 1'b1;
    for (int q = 1; q <= 15; q++) send(12, q, 1'(q % 3 == 0));
    send(12, 0);
    send(12, 16, 1);
    send(12, 17);
    send(12, 18);
    repeat (60) @(posedge clk);
    read_hold_pin = 1'b0;
    settle();
    expected = {};
    for (int q = 0; q <= 18; q++) expected.push_back(q);
    expect_log("draining", 12, expected);
    expected = {};
    for (int q = 1; q <= 18; q++) expected.push_back(q);
    expect_log("draining pool", 12, expected, 1);

    // run queue full: six streams each get a run while drain requests are held
    read_hold_pin = 1'b1;
    for (int s = 20; s < 26; s++) send(s, 1);
    for (int s = 20; s < 26; s++) send(s, 0);
    repeat (60) @(posedge clk);
    if (stall_cycles == 0) begin
      $display("ERROR run queue full: no stall seen");
      errors++;
    end
    read_hold_pin = 1'b0;
    settle();
    for (int s = 20; s < 26; s++) expect_log("run queue full", s, '{0, 1});
    $display("ok    run queue full: %0d stall cycles", stall_cycles);

    // gap skip: sequence 1 never comes
    gap_limit = 6'd4;
    send(30, 0);
    send(30, 2);
    send(30, 3, 1);
    send(30, 5);
    settle(100);
    expect_count("gap skip", count_skip, 2);
    send(30, 6);
    settle();
    expect_log("gap skip", 30, '{0, 2, 3, 5, 6});

    // far arrival, timer resync, then the stream restarts from its next arrival
    send(32, 40);
    settle(100);
    expect_count("far", count_far, 1);
    expect_count("far resync", count_resync, 1);
    send(32, 250);
    send(32, 90);
    send(32, 91);
    settle();
    expect_log("far resync", 32, '{90, 91});
    expect_count("far resync late copy", count_stale, 4);

    // a filler that meets the expiry of its own stream, at every distance from the held message,
    // after the tick is shortened at run time
    gap_tick = 16'd200;
    repeat (100) @(posedge clk);
    gap_tick = 16'd0;
    gap_limit = 6'd1;
    for (int d = 0; d < 12; d++) begin
      send(28, 2 * d + 1);
      repeat (d) @(posedge clk);
      send(28, 2 * d);
      settle(30);
    end
    for (int i = 0; i < release_log[28].size(); i++) begin
      if (i > 0 && release_log[28][i] <= release_log[28][i - 1]) begin
        $display("ERROR expiry race: stream 28 released %p", release_log[28]);
        errors++;
        break;
      end
    end
    if (release_log[28].size() < 12) begin
      $display("ERROR expiry race: stream 28 released %p", release_log[28]);
      errors++;
    end else begin
      $display("ok    expiry race: stream 28 %p", release_log[28]);
    end
    gap_tick = 16'd3;
    gap_limit = 6'd4;

    // timers pause while the channel is held
    skips_before = count_skip;
    channel_held_pin = 1'b1;
    send(34, 1);
    repeat (100) @(posedge clk);
    expect_count("channel held", count_skip, skips_before);
    channel_held_pin = 1'b0;
    settle(100);
    expect_count("channel held released", count_skip, skips_before + 1);
    expect_log("channel held", 34, '{1});

    // far drop, then the stream catches up
    // a resync in the quiet period would take 4 as in order and drop 3 as stale
    far_before = count_far;
    resyncs_before = count_resync;
    send(6, 0);
    send(6, 40);
    send(6, 1);
    send(6, 2);
    settle(100);
    expect_count("caught up far drop", count_far - far_before, 1);
    expect_count("caught up quiet", count_resync - resyncs_before, 0);
    send(6, 4);
    send(6, 3);
    settle();
    expect_log("caught up", 6, '{0, 1, 2, 3, 4});

    // a stream that always holds one message, each gap filled two arrivals after it opens, for
    // far longer than GAP_LIMIT ticks: every in-order arrival restarts the timer, so none expires
    gap_tick = 16'd15;
    skips_before = count_skip;
    stale_before = count_stale;
    no_slot_before = count_no_slot;
    beat_spacing = 2;
    send(26, 1);
    for (int k = 0; k < 60; k++) begin
      send(26, 2 * k + 3);
      send(26, 2 * k);
    end
    send(26, 120);
    settle();
    beat_spacing = 0;
    expect_count("gap per arrival skips", count_skip - skips_before, 0);
    expect_count("gap per arrival stale", count_stale - stale_before, 0);
    expect_count("gap per arrival no slot", count_no_slot - no_slot_before, 0);
    expected = {};
    for (int q = 0; q <= 121; q++) expected.push_back(q);
    expect_log("gap per arrival", 26, expected);
    gap_tick = 16'd3;
    gap_limit = 6'd0;

    // responses and unsupported class
    send(0, 9, 1, int'(CLASS_RESPONSE));
    send(0, 9, 0, 3);
    settle();
    expect_count("unsupported", count_unsupported, 1);

    // pool exhaustion: early arrivals beyond the slots are dropped and counted
    for (int q = 1; q <= 15; q++) send(36, q);
    for (int q = 1; q <= 15; q++) send(38, q);
    for (int q = 1; q <= 15; q++) send(40, q);
    for (int q = 1; q <= 15; q++) send(42, q);
    settle();
    if (count_no_slot == 0) begin
      $display("ERROR exhaustion: no DROP_NO_SLOT");
      errors++;
    end
    send(36, 0);
    send(38, 0);
    send(40, 0);
    send(42, 0);
    settle();
    $display("ok    exhaustion: %0d dropped for no slot", count_no_slot);
    if (release_log[36].size() + release_log[38].size() + release_log[40].size() + release_log[42].size()
        != 64 - count_no_slot) begin
      $display("ERROR exhaustion: released %0d", release_log[36].size() + release_log[38].size()
        + release_log[40].size() + release_log[42].size());
      errors++;
    end

    // early arrivals use the four given slots and only the fifth finds the queue empty
    give_enable = 1'b0;
    repeat (8) @(posedge clk);
    no_slot_before = count_no_slot;
    for (int s = 1; s <= 9; s += 2) send(s, 1);
    settle();
    expect_count("empty queue", count_no_slot - no_slot_before, 1);
    give_enable = 1'b1;
    for (int s = 1; s <= 9; s += 2) send(s, 0);
    settle();
    for (int s = 1; s <= 7; s += 2) expect_log("given slots", s, '{0, 1});
    expect_log("empty queue", 9, '{0});

    // an in-order arrival of a draining stream with three pool messages to leave waits for a
    // given slot
    read_hold_pin = 1'b1;
    for (int q = 1; q <= 3; q++) send(11, q);
    send(11, 0);
    settle(20);
    give_enable = 1'b0;
    send(13, 1);
    send(15, 1);
    send(19, 1);
    send(27, 1);
    repeat (20) @(posedge clk);
    stall_before = slot_stall_cycles;
    no_slot_before = count_no_slot;
    send(11, 4);
    send(29, 0);
    repeat (30) @(posedge clk);
    expect_count("slot stall drops", count_no_slot - no_slot_before, 0);
    if (slot_stall_cycles - stall_before < 25 || release_log[29].size() != 0) begin
      $display("ERROR slot stall: %0d stall cycles, stream 29 released %p", slot_stall_cycles - stall_before,
        release_log[29]);
      errors++;
    end
    give_enable = 1'b1;
    read_hold_pin = 1'b0;
    send(13, 0);
    send(15, 0);
    send(19, 0);
    send(27, 0);
    settle();
    expect_log("slot stall", 11, '{0, 1, 2, 3, 4});
    expect_log("slot stall pool", 11, '{1, 2, 3, 4}, 1);
    expect_log("slot stall behind", 29, '{0});
    expect_log("slot stall other", 27, '{0, 1});

    // fifteen early arrivals back to back: the given slots come back in time for one per cycle
    no_slot_before = count_no_slot;
    for (int q = 1; q <= 15; q++) send(31, q);
    settle();
    expect_count("slot rate", count_no_slot - no_slot_before, 0);
    send(31, 0);
    settle();
    expected = {};
    for (int q = 0; q <= 15; q++) expected.push_back(q);
    expect_log("slot rate", 31, expected);

    // random traffic with holds from the top, with the full quota of a port
    for (int s = POOL_SLOTS; s < 144; s++) begin
      free_slots.push_back(s);
    end
    beat_spacing = spacing;
    fork
      random_traffic(44, 20, 48, 7);
      begin
        repeat (3000) begin
          @(posedge clk);
          beat_hold_pin = $urandom_range(9) == 0;
          read_hold_pin = $urandom_range(5) == 0;
        end
        beat_hold_pin = 1'b0;
        read_hold_pin = 1'b0;
      end
    join
    beat_hold_pin = 1'b0;
    read_hold_pin = 1'b0;
    settle(200);
    for (int s = 44; s < 64; s++) begin
      expected = {};
      for (int q = 0; q < 48; q++) expected.push_back(q);
      if (release_log[s] != expected) begin
        $display("ERROR random: stream %0d released %p", s, release_log[s]);
        errors++;
      end
    end
    $display("ok    random: 20 streams of 48 messages, %0d cycles", cycle);
    if (forwards == 0) begin
      $display("ERROR forwarding: no pointer was forwarded");
      errors++;
    end else begin
      $display("ok    forwarding: %0d pointers forwarded", forwards);
    end

    if (deferred.size() != 0) begin
      $display("ERROR %0d deferred messages never released, the first of stream %0d", deferred.size(),
        deferred[0].stream);
      errors++;
    end

    for (int s = 0; s < 256; s++) begin
      if (pool_busy[s]) begin
        $display("ERROR slot %0d still holds a message", s);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("UNIT FAIL timeout");
    $finish;
  end

endmodule
