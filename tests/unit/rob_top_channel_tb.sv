module rob_top_channel_tb;

  import rob_pkg::*;

  logic         clk;
  logic         srst_n;
  logic         beat_valid;
  logic         beat_pool;
  logic         beat_defer;
  logic         beat_sop;
  logic         beat_eop;
  logic [2:0]   beat_index;
  logic [5:0]   beat_stream;
  logic [7:0]   beat_slot;
  logic [127:0] beat_data;
  logic         beat_hold;
  logic         bypass_valid;
  logic         bypass_sop;
  logic         bypass_eop;
  logic [2:0]   bypass_index;
  logic [127:0] bypass_data;
  logic         bypass_pop;
  logic         write_send;
  logic [4:0]   write_bank;
  logic [2:0]   write_index;
  logic [7:0]   write_slot;
  logic         write_has_data;
  logic [127:0] write_data;
  logic [5:0]   pool_stream;
  logic         bypass_blocked;
  logic         in_order_queued;
  logic         lane_valid;
  logic [2:0]   lane_beat;
  logic         lane_last;
  logic [5:0]   lane_stream;
  logic [127:0] lane_data;
  logic         lane_corrected;
  logic         lane_uncorrectable;
  logic         lane_pop;
  logic         rel_valid;
  logic [127:0] rel_data;
  logic [39:0]  rel_sideband;
  logic         rel_credit;
  logic         pool_done;
  logic         pool_started;
  logic         deferred_queued;
  logic         deferred_eligible;
  logic         channel_held;

  int           failures;
  int           cycle;
  logic [127:0] sent_data [$];
  logic [39:0]  sent_sideband [$];
  int           sent_cycle [$];
  int           done_count;

  rob_top_input_queue u_queue (
    .clk          (clk),
    .srst_n       (srst_n),
    .scan_en      (1'b0),
    .beat_valid   (beat_valid),
    .beat_pool    (beat_pool),
    .beat_defer   (beat_defer),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_index   (beat_index),
    .beat_stream  (beat_stream),
    .beat_slot    (beat_slot),
    .beat_data    (beat_data),
    .beat_hold     (beat_hold),
    .bypass_valid  (bypass_valid),
    .bypass_sop    (bypass_sop),
    .bypass_eop    (bypass_eop),
    .bypass_index  (bypass_index),
    .bypass_data   (bypass_data),
    .bypass_pop    (bypass_pop),
    .write_send    (write_send),
    .write_bank    (write_bank),
    .write_index   (write_index),
    .write_slot    (write_slot),
    .write_has_data(write_has_data),
    .write_data    (write_data),
    .write_room    (1'b0),
    .pool_start    (pool_started),
    .deferred_queued(deferred_queued),
    .deferred_eligible(deferred_eligible),
    .query_stream (pool_stream),
    .query_hit    (bypass_blocked),
    .in_order_queued(in_order_queued)
  );

  rob_channel u_channel (
    .clk               (clk),
    .srst_n            (srst_n),
    .scan_en           (1'b0),
    .bypass_valid      (bypass_valid),
    .bypass_sop        (bypass_sop),
    .bypass_eop        (bypass_eop),
    .bypass_index      (bypass_index),
    .bypass_data       (bypass_data),
    .bypass_blocked    (bypass_blocked),
    .in_order_queued   (in_order_queued),
    .deferred_queued   (deferred_queued),
    .deferred_eligible (deferred_eligible),
    .bypass_pop        (bypass_pop),
    .pool_stream       (pool_stream),
    .lane_valid        (lane_valid),
    .lane_beat         (lane_beat),
    .lane_last         (lane_last),
    .lane_stream       (lane_stream),
    .lane_data         (lane_data),
    .lane_corrected    (lane_corrected),
    .lane_uncorrectable(lane_uncorrectable),
    .lane_pop          (lane_pop),
    .rel_valid         (rel_valid),
    .rel_data          (rel_data),
    .rel_sideband      (rel_sideband),
    .rel_credit        (rel_credit),
    .pool_done         (pool_done),
    .pool_start        (pool_started),
    .channel_held      (channel_held)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // record every beat that leaves
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (srst_n && rel_valid) begin
      sent_data.push_back(rel_data);
      sent_sideband.push_back(rel_sideband);
      sent_cycle.push_back(cycle);
    end
    if (srst_n && pool_done) begin
      done_count <= done_count + 1;
    end
  end

  function automatic logic [127:0] header(int kind, int source, int seq, bit data, int tag);
    logic [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[HDR_CLASS_LSB +: 2] = 2'(kind);
    word[HDR_SOURCE_LSB +: 5] = 5'(source);
    word[HDR_SEQ_LSB +: 8] = 8'(seq);
    word[HDR_HAS_DATA] = data;
    word[HDR_TAG_LSB +: 16] = 16'(tag);
    return word;
  endfunction

  // one beat from the port, on the partition's output register
  task automatic port_beat(bit pool, int index, bit eop, int stream, logic [127:0] data);
    beat_valid = 1'b1;
    beat_pool = pool;
    beat_sop = index == 0;
    beat_eop = eop;
    beat_index = 3'(index);
    beat_stream = 6'(stream);
    beat_slot = 8'd17;
    beat_data = data;
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  // one deferred beat from the port, awaiting the pool message that is started as the ticket
  task automatic deferred_beat(int index, bit eop, int stream, int ticket, logic [127:0] data);
    beat_valid = 1'b1;
    beat_pool = 1'b0;
    beat_defer = 1'b1;
    beat_sop = index == 0;
    beat_eop = eop;
    beat_index = 3'(index);
    beat_stream = 6'(stream);
    beat_slot = 8'(ticket);
    beat_data = data;
    @(negedge clk);
    beat_valid = 1'b0;
    beat_defer = 1'b0;
  endtask

  // one credit in every third cycle
  task automatic sparse_credits(int count);
    repeat (count) begin
      rel_credit = 1'b1;
      @(negedge clk);
      rel_credit = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // one beat from the read crossbar
  task automatic lane_push(int beat, bit last, int stream, logic [127:0] data, bit corrected);
    lane_valid = 1'b1;
    lane_beat = 3'(beat);
    lane_last = last;
    lane_stream = 6'(stream);
    lane_data = data;
    lane_corrected = corrected;
    lane_uncorrectable = 1'b0;
    @(negedge clk);
    lane_valid = 1'b0;
  endtask

  task automatic credits(int count);
    rel_credit = 1'b1;
    repeat (count) @(negedge clk);
    rel_credit = 1'b0;
  endtask

  task automatic expect_beat(int position, logic [127:0] data, bit from_pool, string what);
    if (position >= sent_data.size()) begin
      $display("%s: beat %0d never left", what, position);
      failures++;
    end else if (sent_data[position] != data || sent_sideband[position][SB_FROM_POOL] != from_pool) begin
      $display("%s: beat %0d is not the expected one", what, position);
      failures++;
    end
  endtask

  logic [127:0] bypass_header;
  logic [127:0] pool_header;
  logic [127:0] other_header;
  logic [127:0] data_beat [5];
  logic [127:0] pool_beats [5];
  int           first;
  bit           pool_first;
  int           bypass_start;
  int           pool_start;
  int           push_cycle;
  int           overdue_position;
  int           ticket;
  logic [127:0] deferred_beats [5];
  logic [127:0] later_header;
  logic [127:0] order_data [$];
  bit           order_pool [$];

  initial begin
    failures = 0;
    cycle = 0;
    done_count = 0;
    beat_valid = 1'b0;
    beat_pool = 1'b0;
    beat_defer = 1'b0;
    beat_sop = 1'b0;
    beat_eop = 1'b0;
    beat_index = '0;
    beat_stream = '0;
    beat_slot = '0;
    beat_data = '0;
    lane_valid = 1'b0;
    lane_beat = '0;
    lane_last = 1'b0;
    lane_stream = '0;
    lane_data = '0;
    lane_corrected = 1'b0;
    lane_uncorrectable = 1'b0;
    rel_credit = 1'b0;
    srst_n = 1'b0;
    repeat (4) @(negedge clk);
    srst_n = 1'b1;
    @(negedge clk);

    // a pool message waits for the bypass message of its stream, even once its head is overdue
    bypass_header = header(0, 2, 9, 1'b0, 'h1111);
    pool_header = header(0, 2, 10, 1'b0, 'h2222);
    other_header = header(1, 3, 4, 1'b0, 'h3333);
    lane_push(0, 1'b1, 4, pool_header, 1'b0);
    lane_push(0, 1'b1, 7, other_header, 1'b0);
    port_beat(1'b0, 0, 1'b1, 4, bypass_header);
    repeat (2) @(negedge clk);
    if (!channel_held) begin
      $display("channel_held low with beats waiting and no credit");
      failures++;
    end
    repeat (16) @(negedge clk);
    credits(3);
    repeat (4) @(negedge clk);
    expect_beat(0, bypass_header, 1'b0, "same stream");
    expect_beat(1, pool_header, 1'b1, "same stream");
    expect_beat(2, other_header, 1'b1, "same stream");
    if (done_count != 2) begin
      $display("pool_done pulses %0d, expected 2", done_count);
      failures++;
    end

    // waiting bypass messages go ahead of another stream's pool message
    first = sent_data.size();
    port_beat(1'b0, 0, 1'b1, 4, bypass_header);
    port_beat(1'b0, 0, 1'b1, 4, other_header);
    lane_push(0, 1'b1, 9, pool_header, 1'b0);
    repeat (2) @(negedge clk);
    credits(3);
    repeat (4) @(negedge clk);
    expect_beat(first, bypass_header, 1'b0, "bypass first");
    expect_beat(first + 1, other_header, 1'b0, "bypass first");
    expect_beat(first + 2, pool_header, 1'b1, "bypass first");

    // a pool head that has waited 15 cycles goes next, though a bypass beat waits in every cycle.
    // it is at the lane head in the cycle after its push and at the pins in the cycle after it is
    // taken, which is 17 cycles after the push
    credits(4);
    first = sent_data.size();
    rel_credit = 1'b1;
    for (int beat = 0; beat < 30; beat++) begin
      if (beat == 5) begin
        push_cycle = cycle;
        lane_valid = 1'b1;
        lane_beat = 3'd0;
        lane_last = 1'b1;
        lane_stream = 6'd9;
        lane_data = pool_header;
        lane_corrected = 1'b0;
      end
      port_beat(1'b0, 0, 1'b1, 12, header(0, 6, beat, 1'b0, beat));
      lane_valid = 1'b0;
    end
    repeat (4) @(negedge clk);
    rel_credit = 1'b0;
    overdue_position = -1;
    for (int position = first; position < sent_data.size(); position++) begin
      if (sent_sideband[position][SB_FROM_POOL]) begin
        overdue_position = position;
      end
    end
    if (overdue_position < first + 15 || sent_cycle[overdue_position] - push_cycle != 17
        || sent_data[overdue_position] != pool_header || sent_data.size() - first != 31) begin
      $display("overdue pool head: beat %0d of %0d, %0d cycles after its push", overdue_position - first,
        sent_data.size() - first, overdue_position < 0 ? -1 : sent_cycle[overdue_position] - push_cycle);
      failures++;
    end else begin
      for (int position = overdue_position - 15; position < overdue_position; position++) begin
        if (sent_sideband[position][SB_FROM_POOL] || sent_cycle[position + 1] - sent_cycle[position] != 1) begin
          $display("overdue pool head: bypass lane idle at beat %0d", position - first);
          failures++;
          break;
        end
      end
    end

    // a bypass message with gaps keeps its beats together, and data beats carry its header fields
    first = sent_data.size();
    rel_credit = 1'b1;
    bypass_header = header(0, 5, 33, 1'b1, 'habcd);
    for (int beat = 0; beat < 5; beat++) begin
      data_beat[beat] = {$urandom, $urandom, $urandom, $urandom};
    end
    data_beat[0] = bypass_header;
    port_beat(1'b0, 0, 1'b0, 10, data_beat[0]);
    lane_push(0, 1'b0, 11, pool_header, 1'b1);
    for (int beat = 1; beat < 5; beat++) begin
      pool_beats[beat] = {$urandom, $urandom, $urandom, $urandom};
    end
    lane_push(1, 1'b0, 11, pool_beats[1], 1'b0);
    for (int beat = 1; beat < 5; beat++) begin
      @(negedge clk);
      port_beat(1'b0, beat, beat == 4, 10, data_beat[beat]);
    end
    lane_push(2, 1'b0, 11, pool_beats[2], 1'b0);
    lane_push(3, 1'b0, 11, pool_beats[3], 1'b0);
    lane_push(4, 1'b1, 11, pool_beats[4], 1'b0);
    repeat (12) @(negedge clk);
    rel_credit = 1'b0;
    // either message may go first, but each keeps its five beats together
    pool_first = sent_sideband[first][SB_FROM_POOL];
    bypass_start = pool_first ? first + 5 : first;
    pool_start = pool_first ? first : first + 5;
    for (int beat = 0; beat < 5; beat++) begin
      expect_beat(bypass_start + beat, data_beat[beat], 1'b0, "bypass message");
      expect_beat(pool_start + beat, beat == 0 ? pool_header : pool_beats[beat], 1'b1, "pool message");
    end
    if (sent_sideband[bypass_start + 3][SB_TAG_LSB +: 16] != 16'habcd || sent_sideband[bypass_start + 3][SB_SEQ_LSB +: 8] != 8'd33
        || sent_sideband[bypass_start + 3][SB_BEAT_LSB +: 3] != 3'd3 || !sent_sideband[bypass_start + 4][SB_EOP]
        || !sent_sideband[bypass_start][SB_SOP] || !sent_sideband[bypass_start + 3][SB_HAS_DATA]
        || sent_sideband[bypass_start + 4][SB_FROM_POOL]) begin
      $display("bypass sideband wrong: %h", sent_sideband[bypass_start + 3]);
      failures++;
    end
    if (!sent_sideband[pool_start][SB_ECC_CORRECTED] || sent_sideband[pool_start + 1][SB_ECC_CORRECTED]
        || sent_sideband[pool_start + 2][SB_SEQ_LSB +: 8] != 8'd10 || !sent_sideband[pool_start + 4][SB_EOP]) begin
      $display("pool sideband wrong: %h", sent_sideband[pool_start + 2]);
      failures++;
    end

    // latency: from the queue's input register to the channel pins in two cycles, through the
    // bypass head register
    credits(4);
    repeat (4) @(negedge clk);
    first = sent_data.size();
    port_beat(1'b0, 0, 1'b1, 12, other_header);
    if (sent_data.size() != first || rel_valid) begin
      $display("bypass beat on the channel pins one cycle after the queue's input register");
      failures++;
    end
    @(negedge clk);
    if (sent_data.size() != first || !rel_valid || rel_data != other_header) begin
      $display("bypass beat not on the channel pins two cycles after the queue's input register");
      failures++;
    end
    repeat (2) @(negedge clk);

    // A pool head that reaches the lane as the bypass head register empties behind a deferred
    // message of its stream waits for the bypass message of its stream queued behind that one.
    // The registered check of the queued message's stream still holds the deferred entry in that
    // cycle, so the queue loads the bypass message a cycle late. The receiver returns a credit
    // in every third cycle, and the last beat of the deferred message is sent when two credits
    // have gathered.
    while (u_channel.credits != 7'd0) begin
      port_beat(1'b0, 0, 1'b1, 13, header(2, 1, 0, 1'b0, 0));
      repeat (2) @(negedge clk);
    end
    repeat (4) @(negedge clk);
    first = sent_data.size();
    ticket = int'(u_queue.started) + 1;
    pool_header = header(0, 10, 40, 1'b0, 'h4040);
    deferred_beats[0] = header(0, 10, 41, 1'b1, 'h4141);
    for (int beat = 1; beat < 5; beat++) begin
      deferred_beats[beat] = {$urandom, $urandom, $urandom, $urandom};
    end
    bypass_header = header(0, 10, 42, 1'b0, 'h4242);
    later_header = header(0, 10, 43, 1'b0, 'h4343);
    lane_push(0, 1'b1, 20, pool_header, 1'b0);
    for (int beat = 0; beat < 4; beat++) begin
      deferred_beat(beat, 1'b0, 20, ticket, deferred_beats[beat]);
    end
    sparse_credits(1);
    repeat (4) @(negedge clk);
    if (!bypass_valid || bypass_data != deferred_beats[0]) begin
      $display("deferred message not in the bypass head register after its ticket started");
      failures++;
    end
    port_beat(1'b0, 0, 1'b1, 20, bypass_header);
    sparse_credits(6);
    deferred_beat(4, 1'b1, 20, ticket, deferred_beats[4]);
    @(negedge clk);
    if (!bypass_valid || !bypass_eop || !bypass_pop || u_channel.credits < 7'd2) begin
      $display("last deferred beat not leaving on the first of two gathered credits");
      failures++;
    end
    lane_push(0, 1'b1, 20, later_header, 1'b0);
    sparse_credits(3);
    repeat (4) @(negedge clk);
    order_data = '{pool_header, deferred_beats[0], deferred_beats[1], deferred_beats[2], deferred_beats[3], deferred_beats[4],
                   bypass_header, later_header};
    order_pool = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1};
    if (sent_data.size() - first != 8) begin
      $display("pool head after a deferred message: %0d beats left, expected 8", sent_data.size() - first);
      failures++;
    end
    foreach (order_data[position]) begin
      expect_beat(first + position, order_data[position], order_pool[position], "pool head after a deferred message");
    end

    // A new pool head behind a header-only pool message waits while a deferred message is queued.
    // The deferred message awaits the first pool message as its ticket and becomes eligible two
    // cycles after that header leaves, so the second pool message of its stream must not start in
    // the cycle between.
    while (u_channel.credits != 7'd0) begin
      port_beat(1'b0, 0, 1'b1, 13, header(2, 1, 0, 1'b0, 0));
      repeat (2) @(negedge clk);
    end
    repeat (4) @(negedge clk);
    first = sent_data.size();
    ticket = int'(u_queue.started) + 1;
    pool_header = header(0, 11, 50, 1'b0, 'h5050);
    deferred_beats[0] = header(0, 11, 51, 1'b0, 'h5151);
    later_header = header(0, 11, 52, 1'b0, 'h5252);
    deferred_beat(0, 1'b1, 22, ticket, deferred_beats[0]);
    lane_push(0, 1'b1, 22, pool_header, 1'b0);
    lane_push(0, 1'b1, 22, later_header, 1'b0);
    repeat (2) @(negedge clk);
    if (!deferred_queued || deferred_eligible || bypass_valid || in_order_queued) begin
      $display("deferred message not waiting alone for its ticket");
      failures++;
    end
    credits(4);
    repeat (8) @(negedge clk);
    order_data = '{pool_header, deferred_beats[0], later_header};
    order_pool = '{1'b1, 1'b0, 1'b1};
    if (sent_data.size() - first != 3) begin
      $display("new pool head after its ticket: %0d beats left, expected 3", sent_data.size() - first);
      failures++;
    end
    foreach (order_data[position]) begin
      expect_beat(first + position, order_data[position], order_pool[position], "new pool head after its ticket");
    end

    // credit saturates at 127: with 200 returned and beats offered for 300 cycles, 127 leave
    repeat (4) @(negedge clk);
    credits(200);
    repeat (2) @(negedge clk);
    first = sent_data.size();
    for (int attempt = 0; attempt < 300; attempt++) begin
      if (beat_hold) begin
        @(negedge clk);
      end else begin
        port_beat(1'b0, 0, 1'b1, 13, header(2, 1, attempt, 1'b0, attempt));
      end
    end
    repeat (10) @(negedge clk);
    if (sent_data.size() - first != 127) begin
      $display("%0d beats left on a full credit count", sent_data.size() - first);
      failures++;
    end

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
