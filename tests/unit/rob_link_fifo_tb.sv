module rob_link_fifo_tb;
  import rob_pkg::*;

  localparam int LNK_HALF = 500;
  localparam int CORE_HALF = 417;

  logic lnk_clk = 1'b0;
  logic core_clk = 1'b0;
  logic lnk_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic lnk_srst_n;
  logic core_srst_n;

  logic         lnk_rx_valid = 1'b0;
  logic         lnk_rx_sop = 1'b0;
  logic [127:0] lnk_rx_data = '0;
  logic         lnk_credit;

  logic         write_valid;
  logic         write_sop;
  logic [127:0] write_data;
  logic         write_flush;
  logic         write_commit;
  logic         write_drop;
  logic         beat_done;
  logic         core_reset_seen;
  logic         rx_message;
  logic         crc_error;
  logic         reset_discard;

  logic         head_valid;
  logic         head_sop;
  logic [127:0] head_data;
  logic         head_pop;

  // clocks with a random phase between the domains
  int unsigned seed;
  int          lnk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    lnk_phase = 1 + $urandom_range(0, 2 * LNK_HALF - 2);
    #(lnk_phase);
    forever #(LNK_HALF) lnk_clk = !lnk_clk;
  end

  initial begin
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  // design under test
  rob_reset_sync u_lnk_reset (
    .clk    (lnk_clk),
    .rst_n  (lnk_rst_n),
    .srst_n (lnk_srst_n)
  );

  rob_reset_sync u_core_reset (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .srst_n (core_srst_n)
  );

  rob_link_rx u_rx (
    .lnk_clk         (lnk_clk),
    .lnk_srst_n      (lnk_srst_n),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_sop      (lnk_rx_sop),
    .lnk_rx_data     (lnk_rx_data),
    .core_reset_seen (core_reset_seen),
    .write_valid     (write_valid),
    .write_sop       (write_sop),
    .write_data      (write_data),
    .write_flush     (write_flush),
    .write_commit    (write_commit),
    .write_drop      (write_drop),
    .beat_done       (beat_done),
    .rx_message      (rx_message),
    .crc_error       (crc_error),
    .reset_discard   (reset_discard)
  );

  rob_link_fifo u_fifo (
    .lnk_clk         (lnk_clk),
    .lnk_srst_n      (lnk_srst_n),
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .scan_en         (1'b0),
    .write_valid     (write_valid),
    .write_sop       (write_sop),
    .write_data      (write_data),
    .write_flush     (write_flush),
    .write_commit    (write_commit),
    .write_drop      (write_drop),
    .beat_done       (beat_done),
    .core_reset_seen (core_reset_seen),
    .lnk_credit      (lnk_credit),
    .head_valid      (head_valid),
    .head_sop        (head_sop),
    .head_data       (head_data),
    .head_pop        (head_pop)
  );

  // reference crc, one bit at a time
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [127:0] value, input int width);
    logic [31:0] result;
    logic        feedback;
    result = crc;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = result[31] ^ value[i];
      result = result << 1;
      if (feedback) begin
        result = result ^ 32'h04c1_1db7;
      end
    end
    return result;
  endfunction

  // messages
  typedef struct {
    logic         sop;
    logic [127:0] data;
    int           id;
    bit           last;
  } beat_t;

  typedef struct {
    logic [127:0] beats [5];
    int           length;
    bit           good;
    bit           must;
    bit           sent;
    bit           delivered;
  } message_t;

  message_t messages [int];
  beat_t    send_queue [$];
  int       next_id = 1;
  bit       must_deliver = 1'b1;
  int       errors = 0;
  int       expected_crc_errors = 0;
  int       expected_messages = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // kind: 0 good, 1 bad crc, 2 cut after some data beats, 3 lone data beat
  task automatic queue_message(input int kind, input bit has_data, input int cut = 0);
    message_t     message;
    logic [127:0] header;
    logic [31:0]  crc;
    int           id;
    int           flip;
    id = next_id++;
    if (kind == 3) begin
      send_queue.push_back('{sop: 1'b0, data: {$urandom, $urandom, $urandom, $urandom}, id: 0, last: 1'b1});
      expected_crc_errors++;
      return;
    end
    header = {$urandom, $urandom, $urandom, $urandom};
    header[1:0] = 2'($urandom_range(0, 2));
    header[HDR_HAS_DATA] = has_data;
    header[63:32] = 32'(id);
    header[HDR_CRC_LSB +: 32] = '0;
    message.length = has_data ? 5 : 1;
    message.beats[0] = header;
    for (int k = 1; k < message.length; k++) begin
      message.beats[k] = {$urandom, $urandom, $urandom, $urandom};
    end
    crc = 32'hffff_ffff;
    for (int k = 0; k < message.length; k++) begin
      crc = crc_bits(crc, message.beats[k], 128);
    end
    message.beats[0][HDR_CRC_LSB +: 32] = crc;
    if (kind == 1) begin
      flip = $urandom_range(0, 128 * message.length - 1);
      message.beats[flip / 128][flip % 128] = !message.beats[flip / 128][flip % 128];
    end
    if (kind == 2) begin
      message.length = 1 + cut;
    end
    message.good = kind == 0;
    message.must = must_deliver && kind == 0;
    message.sent = 1'b0;
    message.delivered = 1'b0;
    messages[id] = message;
    for (int k = 0; k < message.length; k++) begin
      send_queue.push_back('{sop: k == 0, data: message.beats[k], id: id, last: k == message.length - 1});
    end
    if (kind == 0) begin
      expected_messages++;
    end else begin
      expected_crc_errors++;
    end
  endtask

  // link partner
  time sample_time [int];
  int credits = 0;
  int stall_cycles = 0;
  int idle_percent = 0;
  bit sender_hold = 1'b0;
  int beats_sent = 0;
  int sent_id = 0;
  int sent_index = 0;

  always @(posedge lnk_clk) begin
    beat_t beat;
    if (!lnk_rst_n) begin
      credits = 0;
      lnk_rx_valid <= 1'b0;
      while (send_queue.size() > 0 && !send_queue[0].sop) begin
        void'(send_queue.pop_front());
      end
    end else begin
      if (lnk_credit) begin
        credits++;
      end
      if (credits > 32) begin
        fail($sformatf("sender holds %0d credits", credits));
      end
      if (send_queue.size() > 0 && credits > 0 && !sender_hold && $urandom_range(0, 99) >= idle_percent) begin
        beat = send_queue.pop_front();
        credits--;
        beats_sent++;
        sent_index = beat.sop ? 0 : sent_index + 1;
        sent_id = beat.id;
        lnk_rx_valid <= 1'b1;
        lnk_rx_sop <= beat.sop;
        lnk_rx_data <= beat.data;
        if (beat.last && beat.id != 0) begin
          messages[beat.id].sent = 1'b1;
          sample_time[beat.id] = $time + 2 * LNK_HALF;
        end
      end else begin
        lnk_rx_valid <= 1'b0;
        if (send_queue.size() > 0 && credits == 0 && !sender_hold) begin
          stall_cycles++;
        end
      end
    end
  end

  // event counts
  int rx_messages = 0;
  int crc_errors = 0;
  int reset_discards = 0;

  always @(posedge lnk_clk) begin
    if (rx_message) begin
      rx_messages++;
    end
    if (crc_error) begin
      crc_errors++;
    end
    if (reset_discard) begin
      reset_discards++;
    end
  end

  // the last core reset: when its pin rose, and whether it has taken effect. every message that
  // reached the link input before the pin rose was committed before the reset or is discarded.
  time core_pin_rise = 0;
  bit  core_reset_taken = 1'b0;

  always @(posedge core_rst_n) begin
    core_pin_rise = $time;
  end

  always @(negedge core_srst_n) begin
    core_reset_taken = 1'b1;
  end

  // when each message was committed, and when the link side last acknowledged the end of a core
  // reset. no entry committed up to that acknowledge may be delivered after it.
  time commit_time [int];
  int  writing_id = 0;
  time acknowledge_time = 0;

  always @(posedge lnk_clk) begin
    if (write_valid && write_sop) begin
      writing_id = int'(write_data[63:32]);
    end
    if (write_commit && lnk_srst_n) begin
      commit_time[writing_id] = $time;
    end
  end

  always @(posedge u_fifo.reset_acknowledge) begin
    acknowledge_time = $time;
  end

  // reader and checker
  int           reader_percent = 100;
  bit           reader_ready = 1'b1;
  logic [127:0] assembly [$];
  int           last_id = 0;
  int           delivered = 0;
  int           first_after_reset = -1;
  bit           track_first = 1'b0;

  assign head_pop = head_valid && reader_ready;

  always @(posedge core_clk) begin
    reader_ready <= $urandom_range(1, 100) <= reader_percent;
  end

  task automatic check_message();
    int       id;
    message_t message;
    id = int'(assembly[0][63:32]);
    if (!messages.exists(id)) begin
      fail($sformatf("unknown message id %0d", id));
      return;
    end
    message = messages[id];
    if (!message.good) begin
      fail($sformatf("bad message %0d delivered", id));
    end
    if (id <= last_id) begin
      fail($sformatf("message %0d delivered after %0d", id, last_id));
    end
    if (commit_time.exists(id) && commit_time[id] <= acknowledge_time) begin
      fail($sformatf("message %0d was committed at %0t, before the acknowledge at %0t, and was delivered after it",
                     id, commit_time[id], acknowledge_time));
    end
    if (core_reset_taken && sample_time[id] < core_pin_rise) begin
      fail($sformatf("message %0d reached the link before core_rst_n rose at %0t, and was delivered after the reset",
                     id, core_pin_rise));
    end
    for (int k = 0; k < assembly.size(); k++) begin
      if (assembly[k] !== message.beats[k]) begin
        fail($sformatf("message %0d beat %0d differs", id, k));
      end
    end
    if (track_first) begin
      first_after_reset = id;
      track_first = 1'b0;
    end
    messages[id].delivered = 1'b1;
    last_id = id;
    delivered++;
  endtask

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      assembly.delete();
    end else if (head_pop) begin
      if (head_sop != (assembly.size() == 0)) begin
        fail($sformatf("start bit %0b with %0d beats assembled", head_sop, assembly.size()));
        assembly.delete();
      end
      assembly.push_back(head_data);
      if (assembly.size() == (assembly[0][HDR_HAS_DATA] ? 5 : 1)) begin
        check_message();
        assembly.delete();
      end
    end
  end

  // the edge that loads a header into the head register
  time head_time [int];

  always @(posedge core_clk) begin
    #1;
    if (head_valid && head_sop && !head_time.exists(int'(head_data[63:32]))) begin
      head_time[int'(head_data[63:32])] = $time - 1;
    end
  end

  // core cycles spent in reset
  int reset_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_srst_n) begin
      reset_cycles++;
    end
  end

  // no control signal unknown once both resets have been seen
  bit settled = 1'b0;

  always @(posedge lnk_clk) begin
    if (settled && $isunknown({lnk_credit, core_reset_seen, write_valid, write_flush, write_commit,
                               write_drop, beat_done, rx_message, crc_error, reset_discard})) begin
      fail("unknown control signal in the link domain");
    end
  end

  always @(posedge core_clk) begin
    if (settled && $isunknown(head_valid)) begin
      fail("head_valid unknown");
    end
  end

  // no credit once the core reset has had time to cross
  int core_reset_age = 0;

  always @(posedge lnk_clk) begin
    core_reset_age = core_srst_n ? 0 : core_reset_age + 1;
    if (core_reset_age > 4 && lnk_credit) begin
      fail("credit returned while the core is in reset");
    end
  end

  // credits that the sender still holds while it sends at full rate; the rest are in the loop
  bit track_credits = 1'b0;
  int credits_least = 32;

  always @(posedge lnk_clk) begin
    if (track_credits && send_queue.size() > 0 && credits < credits_least) begin
      credits_least = credits;
    end
  end

  // credits returned
  int credit_pulses = 0;

  always @(posedge lnk_clk) begin
    if (lnk_credit) begin
      credit_pulses++;
    end
  end

  task automatic lnk_cycles(input int count);
    repeat (count) @(posedge lnk_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while ((send_queue.size() > 0 || head_valid) && guard < 20000) begin
      lnk_cycles(1);
      guard++;
    end
    lnk_cycles(60);
    if (guard >= 20000) begin
      fail("traffic did not drain");
    end
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0) begin
      lnk_cycles(1);
    end
    lnk_cycles(60);
  endtask

  task automatic check_settled(input string name);
    if (credits != 32) begin
      fail($sformatf("%s: sender holds %0d credits when idle, expected 32", name, credits));
    end
    foreach (messages[id]) begin
      if (messages[id].must && !messages[id].delivered) begin
        fail($sformatf("%s: message %0d was not delivered", name, id));
      end
    end
    $display("%s: delivered %0d, credits %0d, stalls %0d, rx %0d, crc errors %0d, discards %0d",
             name, delivered, credits, stall_cycles, rx_messages, crc_errors, reset_discards);
  endtask

  task automatic reset_both();
    lnk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lnk_cycles(10);
    lnk_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  task automatic random_traffic(input int count, input int error_percent);
    int roll;
    for (int n = 0; n < count; n++) begin
      roll = $urandom_range(0, 99);
      if (roll >= error_percent) begin
        queue_message(0, $urandom_range(0, 1) == 1);
      end else begin
        case ($urandom_range(0, 3))
          0: queue_message(1, $urandom_range(0, 1) == 1);
          1: begin
            queue_message(2, 1'b1, $urandom_range(0, 3));
            queue_message(0, $urandom_range(0, 1) == 1);
          end
          2: queue_message(3, 1'b0);
          default: begin
            queue_message(2, 1'b1, $urandom_range(1, 3));
            queue_message(1, 1'b0);
          end
        endcase
      end
    end
    queue_message(0, 1'b1);
  endtask

  // +inject=gray forces a two-bit jump of the published pointer, to see the crossing check fire
  task automatic inject_gray_jump();
    lnk_cycles(5);
    force u_fifo.publish_gray = u_fifo.publish_gray ^ 6'b000011;
    lnk_cycles(1);
    release u_fifo.publish_gray;
  endtask

  initial begin
    string inject;
    int    expected_first;

    // the reference against the published check value of this crc ("123456789")
    begin
      logic [31:0] check;
      string       text;
      text = "123456789";
      check = 32'hffff_ffff;
      for (int n = 0; n < text.len(); n++) begin
        check = crc_bits(check, 128'(text[n]), 8);
      end
      if (check != 32'h0376_e6e7) begin
        fail($sformatf("reference crc gives 0x%08h for the check string", check));
      end
    end

    // credit count after reset
    reset_both();
    settled = 1'b1;
    credit_pulses = 0;
    lnk_cycles(200);
    if (credit_pulses != 32 || credits != 32) begin
      fail($sformatf("%0d credits after reset, expected 32", credit_pulses));
    end
    check_settled("reset credits");

    if ($value$plusargs("inject=%s", inject) && inject == "gray") begin
      inject_gray_jump();
    end

    // an idle FIFO: the header reaches the head register three link edges after the edge that
    // samples the last beat (commit and publish together), then two synchronizer edges and the head
    // register edge of the core clock, at every phase
    for (int n = 0; n < 24; n++) begin
      int  id;
      time latency;
      time low;
      time high;
      low = 3 * 2 * LNK_HALF + 2 * 2 * CORE_HALF;
      high = 3 * 2 * LNK_HALF + 3 * 2 * CORE_HALF;
      id = next_id;
      queue_message(0, n % 3 == 2);
      wait_idle();
      lnk_cycles($urandom_range(0, 7));
      latency = head_time[id] - sample_time[id];
      if (latency < low || latency > high) begin
        fail($sformatf("message %0d at the head %0d ps after its last beat was sampled, expected %0d to %0d ps", id,
                       latency, low, high));
      end
    end
    check_settled("head latency");

    // full rate, reader always ready
    track_credits = 1'b1;
    random_traffic(400, 0);
    wait_idle();
    track_credits = 1'b0;
    if (stall_cycles != 0) begin
      fail($sformatf("%0d link stall cycles at full rate", stall_cycles));
    end
    // nine link cycles from the credit register to the publish of a five-beat message's header, up
    // to three core cycles to its read, and up to three link cycles to the next credit
    $display("credit loop: %0d of %0d credits in the loop at full rate", FIFO_DEPTH - credits_least, FIFO_DEPTH);
    if (FIFO_DEPTH - credits_least > 14) begin
      fail($sformatf("the credit loop holds %0d credits, more than its 14", FIFO_DEPTH - credits_least));
    end
    check_settled("full rate");

    // crc and framing errors
    random_traffic(400, 30);
    wait_idle();
    check_settled("errors");
    if (crc_errors != expected_crc_errors) begin
      fail($sformatf("%0d crc errors counted, expected %0d", crc_errors, expected_crc_errors));
    end
    if (rx_messages != expected_messages) begin
      fail($sformatf("%0d messages counted, expected %0d", rx_messages, expected_messages));
    end

    // slow reader
    reader_percent = 35;
    idle_percent = 10;
    random_traffic(300, 10);
    wait_idle();
    check_settled("slow reader");
    reader_percent = 100;
    idle_percent = 0;

    // link reset in the middle of a message, at every beat position
    for (int position = 0; position < 5; position++) begin
      int cut_id;
      must_deliver = 1'b1;
      for (int n = 0; n < 6; n++) begin
        queue_message(0, 1'b1);
      end
      must_deliver = 1'b0;
      cut_id = next_id + 2;
      for (int n = 0; n < 6; n++) begin
        queue_message(0, 1'b1);
      end
      while (sent_id != cut_id || sent_index != position) begin
        lnk_cycles(1);
      end
      lnk_rst_n = 1'b0;
      lnk_cycles(8);
      lnk_rst_n = 1'b1;
      must_deliver = 1'b1;
      for (int n = 0; n < 6; n++) begin
        queue_message(0, $urandom_range(0, 1) == 1);
      end
      wait_idle();
      check_settled($sformatf("link reset at beat %0d", position));
    end

    // core reset with the reader stalled, from one cycle up: every committed entry goes with it
    for (int trial = 1; trial <= 6; trial++) begin
      must_deliver = 1'b0;
      reader_percent = 0;
      lnk_cycles(4);
      for (int n = 0; n < 5; n++) begin
        queue_message(0, 1'b1);
      end
      wait_sent();
      reset_cycles = 0;
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      core_cycles(trial);
      core_rst_n <= 1'b1;
      @(posedge core_srst_n);
      track_first = 1'b1;
      lnk_cycles(20);
      reader_percent = 100;
      must_deliver = 1'b1;
      expected_first = next_id;
      for (int n = 0; n < 4; n++) begin
        queue_message(0, $urandom_range(0, 1) == 1);
      end
      wait_idle();
      if (first_after_reset != expected_first) begin
        fail($sformatf("after %0d reset cycles first message %0d, expected %0d", reset_cycles,
                       first_after_reset, expected_first));
      end
      check_settled($sformatf("core reset of %0d cycles on a stalled reader", reset_cycles));
    end

    // core reset of eight cycles on a full FIFO with the sender out of credit, then on a FIFO that
    // is still committing and publishing when the reset starts
    for (int trial = 0; trial < 16; trial++) begin
      must_deliver = 1'b0;
      if (trial == 0) begin
        reader_percent = 0;
        lnk_cycles(4);
        for (int n = 0; n < 9; n++) begin
          queue_message(0, n < 6);
        end
        wait_sent();
        if (credits != 0 || u_fifo.write_ptr - u_fifo.read_ptr != 6'(FIFO_DEPTH) || !head_valid) begin
          fail($sformatf("the FIFO is not full before the reset: %0d credits, %0d entries", credits,
                         6'(u_fifo.write_ptr - u_fifo.read_ptr)));
        end
      end else begin
        reader_percent = 30;
        random_traffic(10, 0);
        lnk_cycles(5 + 2 * trial);
      end
      @(posedge core_clk);
      #(trial * 53);
      core_rst_n = 1'b0;
      core_cycles(8);
      core_rst_n = 1'b1;
      lnk_cycles(10);
      reader_percent = 100;
      must_deliver = 1'b1;
      for (int n = 0; n < 20; n++) begin
        queue_message(0, n % 3 == 0);
      end
      wait_idle();
      check_settled($sformatf("core reset of eight cycles, %s", trial == 0 ? "full FIFO" : $sformatf("traffic %0d", trial)));
    end

    // one-cycle core reset pulses forced on the FIFO's reset input during full-rate traffic, alone
    // and a few cycles after the last handshake has closed. the link side's copy of the reset can
    // miss such a pulse, and the request alone must then stop it.
    for (int trial = 0; trial < 24; trial++) begin
      must_deliver = 1'b0;
      reader_percent = 50;
      random_traffic(12, 0);
      lnk_cycles(6 + trial % 7);
      @(posedge core_clk);
      #(trial * 17);
      force core_srst_n = 1'b0;
      @(posedge core_clk);
      #(trial * 17);
      release core_srst_n;
      core_pin_rise = $time;
      if (trial >= 12) begin
        @(negedge u_fifo.reset_request);
        core_cycles(trial % 6);
        #(trial * 17);
        force core_srst_n = 1'b0;
        @(posedge core_clk);
        #(trial * 17);
        release core_srst_n;
        core_pin_rise = $time;
      end
      lnk_cycles(10);
      reader_percent = 100;
      must_deliver = 1'b1;
      random_traffic(12, 0);
      wait_idle();
      check_settled($sformatf("one-cycle core reset %0d", trial));
    end

    // core reset during full-rate traffic
    for (int trial = 0; trial < 6; trial++) begin
      int discards_before;
      discards_before = reset_discards;
      must_deliver = 1'b0;
      random_traffic(40, 10);
      lnk_cycles($urandom_range(20, 80));
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      core_cycles($urandom_range(2, 40));
      core_rst_n <= 1'b1;
      lnk_cycles(10);
      must_deliver = 1'b1;
      random_traffic(20, 0);
      wait_idle();
      check_settled($sformatf("core reset in traffic %0d", trial));
      if (reset_discards == discards_before && trial == 0) begin
        $display("note: no beat arrived during the first core reset");
      end
    end

    // a core reset and a link reset that meet near their edges, in 50 ps steps: the link reset
    // starts from 1 ns before to 5 ns after the core reset pin rises (a), or the core reset starts
    // from 5 ns before to 4 ns after the link reset pin rises (b). both pointers are cleared or
    // neither is, so nothing leaves again, and the link grants its 32 credits again.
    for (int shape = 0; shape < 2; shape++) begin
      int trials;
      int cleared;
      trials = 0;
      cleared = 0;
      for (int offset = shape == 0 ? -1000 : -5000; offset <= (shape == 0 ? 5000 : 4000); offset += 50) begin
        int  delivered_before;
        time core_fall;
        time lnk_fall;
        must_deliver = 1'b1;
        queue_message(0, 1'b1);
        queue_message(0, 1'b0);
        queue_message(0, offset % 100 == 0);
        wait_idle();
        delivered_before = delivered;
        core_fall = shape == 0 ? 0 : 20 * LNK_HALF + offset;
        lnk_fall = shape == 0 ? 20 * CORE_HALF + offset : 0;
        @(posedge core_clk);
        #(100);
        fork
          begin
            #(core_fall);
            core_rst_n = 1'b0;
            #(20 * CORE_HALF);
            core_rst_n = 1'b1;
          end
          begin
            #(lnk_fall);
            lnk_rst_n = 1'b0;
            #(20 * LNK_HALF);
            lnk_rst_n = 1'b1;
          end
        join
        lnk_cycles(150);
        if (delivered != delivered_before) begin
          fail($sformatf("case %s at %0d ps: %0d messages delivered again", shape == 0 ? "a" : "b", offset,
                         delivered - delivered_before));
        end
        if (u_fifo.read_ptr != u_fifo.publish_ptr || u_fifo.publish_ptr != u_fifo.write_ptr) begin
          fail($sformatf("case %s at %0d ps: read pointer %0d, published %0d, write %0d", shape == 0 ? "a" : "b",
                         offset, u_fifo.read_ptr, u_fifo.publish_ptr, u_fifo.write_ptr));
        end
        trials++;
        if (u_fifo.write_ptr == 0) begin
          cleared++;
        end
        check_settled($sformatf("resets meeting, case %s at %0d ps", shape == 0 ? "a" : "b", offset));
      end
      $display("resets meeting, case %s: pointers cleared in %0d of %0d trials", shape == 0 ? "a" : "b", cleared,
               trials);
    end

    // both domains in reset
    must_deliver = 1'b0;
    random_traffic(30, 0);
    lnk_cycles(40);
    lnk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lnk_cycles(12);
    if (u_fifo.write_ptr != 0 || u_fifo.publish_ptr != 0) begin
      fail("write pointers not cleared with both domains in reset");
    end
    credit_pulses = 0;
    sender_hold = 1'b1;
    lnk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    lnk_cycles(100);
    if (u_fifo.read_ptr != 0) begin
      fail("read pointer not cleared after both domains were in reset");
    end
    if (credit_pulses != 32) begin
      fail($sformatf("%0d credits after both resets, expected 32", credit_pulses));
    end
    sender_hold = 1'b0;
    must_deliver = 1'b1;
    random_traffic(50, 0);
    wait_idle();
    check_settled("both resets");

    if (reset_discards == 0) begin
      fail("no beat was discarded during a core reset");
    end
    if (errors == 0) begin
      $display("PASS rob_link_fifo_tb seed %0d", seed);
    end else begin
      $fatal(1, "FAIL rob_link_fifo_tb seed %0d with %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "FAIL rob_link_fifo_tb time-out");
  end

endmodule
