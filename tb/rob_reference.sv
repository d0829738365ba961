package rob_reference;

  localparam int PORT_COUNT = 8;
  localparam int STREAM_COUNT = 64;
  localparam int WINDOW_SIZE = 16;
  localparam int PORT_SLOTS = 16;
  localparam int SHARED_SLOTS = 128;
  localparam int FIFO_ENTRIES = 32;
  localparam int CHANNEL_CREDIT_MAX = 127;

  // classes
  localparam bit [1:0] REQUEST = 2'd0;
  localparam bit [1:0] SNOOP = 2'd1;
  localparam bit [1:0] RESPONSE = 2'd2;
  localparam bit [1:0] RESERVED = 2'd3;

  // port registers
  localparam bit [7:0] REG_PORT_ID = 8'h00;
  localparam bit [7:0] REG_GAP_TICK = 8'h01;
  localparam bit [7:0] REG_GAP_LIMIT = 8'h02;
  localparam bit [7:0] REG_FIRST_COUNTER = 8'h03;

  // top registers
  localparam bit [7:0] REG_TOP_ID = 8'h00;
  localparam bit [7:0] REG_ECC_INJECT = 8'h01;
  localparam bit [7:0] REG_ECC_CORRECTED = 8'h02;
  localparam bit [7:0] REG_ECC_UNCORRECTABLE = 8'h03;
  localparam bit [7:0] REG_FREE_SLOTS = 8'h04;

  // port counters, in register order from 0x03
  localparam int RX_MESSAGES = 0;
  localparam int CRC_ERRORS = 1;
  localparam int RESET_DISCARDS = 2;
  localparam int DROP_STALE = 3;
  localparam int DROP_FAR = 4;
  localparam int DROP_NO_SLOT = 5;
  localparam int GAP_SKIPS = 6;
  localparam int RESYNCS = 7;
  localparam int DROP_UNSUPPORTED = 8;
  localparam int PORT_COUNTERS = 9;

  // top counters
  localparam int ECC_CORRECTED = 0;
  localparam int ECC_UNCORRECTABLE = 1;

  // decisions
  localparam int UNDECIDED = 0;
  localparam int PASSED = 1;
  localparam int HELD = 2;
  localparam int ANSWERED = 3;
  localparam int DROPPED = 4;
  localparam int DISCARDED = 5;

  // ecc expectation on the header beat
  localparam int ECC_NONE = 0;
  localparam int ECC_SINGLE = 1;
  localparam int ECC_DOUBLE = 2;

  function automatic string counter_name(int index);
    case (index)
      RX_MESSAGES: return "RX_MESSAGES";
      CRC_ERRORS: return "CRC_ERRORS";
      RESET_DISCARDS: return "RESET_DISCARDS";
      DROP_STALE: return "DROP_STALE";
      DROP_FAR: return "DROP_FAR";
      DROP_NO_SLOT: return "DROP_NO_SLOT";
      GAP_SKIPS: return "GAP_SKIPS";
      RESYNCS: return "RESYNCS";
      DROP_UNSUPPORTED: return "DROP_UNSUPPORTED";
      default: return "?";
    endcase
  endfunction

  function automatic bit is_link_counter(int index);
    return index == RX_MESSAGES || index == CRC_ERRORS || index == RESET_DISCARDS;
  endfunction

  // crc-32, polynomial 04c11db7, msb first, no reflection, no final inversion
  function automatic bit [31:0] crc_bit(bit [31:0] crc, bit data);
    bit feedback;
    feedback = crc[31] ^ data;
    crc = crc << 1;
    if (feedback) crc = crc ^ 32'h04c1_1db7;
    return crc;
  endfunction

  function automatic bit [31:0] crc_beat(bit [31:0] crc, bit [127:0] beat);
    for (int i = 127; i >= 0; i--) crc = crc_bit(crc, beat[i]);
    return crc;
  endfunction

  function automatic bit [31:0] crc_byte_table(bit [7:0] index);
    bit [31:0] value;
    value = {index, 24'd0};
    for (int i = 0; i < 8; i++) value = value[31] ? ((value << 1) ^ 32'h04c1_1db7) : (value << 1);
    return value;
  endfunction

  function automatic bit [31:0] crc_bytes(bit [7:0] data [$]);
    bit [31:0] table_value [256];
    bit [31:0] crc;
    for (int i = 0; i < 256; i++) table_value[i] = crc_byte_table(8'(i));
    crc = 32'hffff_ffff;
    foreach (data[i]) crc = (crc << 8) ^ table_value[crc[31:24] ^ data[i]];
    return crc;
  endfunction

  // xorshift64*, one per traffic source so that runs repeat in any simulator
  class rob_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class rob_message;
    int unsigned id;
    int port;
    bit [1:0] message_class;
    bit [4:0] source;
    bit [7:0] seq;
    bit has_data;
    bit [15:0] tag;
    bit [127:0] beat [5];
    int length;

    // link faults
    bit bad_crc;
    int cut_after;
    bit stray;
    int idle_before;

    // decision and release
    int outcome;
    int drop_counter;
    bit pool_expected;
    bit pool_ahead;
    bit maybe;
    int ecc_expect;
    bit released;
    bit from_pool;
    rob_message filler;
    longint pin_ps [5];
    longint release_ps [5];
    longint release_cycle [5];
    int check_latency;

    function new();
      id = 0;
      port = 0;
      message_class = 0;
      source = 0;
      seq = 0;
      has_data = 0;
      tag = 0;
      foreach (beat[i]) beat[i] = '0;
      length = 1;
      bad_crc = 0;
      cut_after = 0;
      stray = 0;
      idle_before = 0;
      outcome = UNDECIDED;
      drop_counter = -1;
      pool_expected = 0;
      pool_ahead = 0;
      maybe = 0;
      ecc_expect = ECC_NONE;
      released = 0;
      from_pool = 0;
      filler = null;
      foreach (pin_ps[i]) pin_ps[i] = 0;
      foreach (release_ps[i]) release_ps[i] = 0;
      foreach (release_cycle[i]) release_cycle[i] = 0;
      check_latency = 0;
    endfunction

    function int stream();
      return 2 * int'(source) + int'(message_class[0]);
    endfunction

    function int beats_on_link();
      if (stray) return 1;
      if (cut_after > 0) return cut_after;
      return length;
    endfunction

    function bit is_sop(int index);
      return !stray && index == 0;
    endfunction

    function string name();
      string kind;
      case (message_class)
        REQUEST: kind = "req";
        SNOOP: kind = "snp";
        RESPONSE: kind = "rsp";
        default: kind = "rsv";
      endcase
      return $sformatf("#%0d p%0d %s src%0d seq%0d%s", id, port, kind, source, seq, has_data ? " +data" : "");
    endfunction

    // header fields, payload carries the id in [95:64] so that a release can be traced
    function void build(rob_random random);
      bit [31:0] crc;
      length = has_data ? 5 : 1;
      beat[0] = '0;
      beat[0][1:0] = message_class;
      beat[0][6:2] = source;
      beat[0][14:7] = seq;
      beat[0][15] = has_data;
      beat[0][31:16] = tag;
      beat[0][63:32] = random.next();
      beat[0][95:64] = id;
      for (int i = 1; i < 5; i++) beat[i] = (i < length) ? random.wide() : '0;
      crc = 32'hffff_ffff;
      for (int i = 0; i < length; i++) crc = crc_beat(crc, beat[i]);
      beat[0][127:96] = bad_crc ? ~crc : crc;
    endfunction
  endclass

  class rob_model;
    int streams_per_port;
    bit slot_tracking;
    int errors;
    int error_limit;

    bit [7:0] expected_seq [PORT_COUNT * STREAM_COUNT];
    bit in_sync [PORT_COUNT * STREAM_COUNT];
    bit far_drop [PORT_COUNT * STREAM_COUNT];
    rob_message window [PORT_COUNT * STREAM_COUNT * WINDOW_SIZE];
    rob_message release_order [PORT_COUNT * STREAM_COUNT][$];
    rob_message responses [int unsigned];
    rob_message uncertain [int unsigned];
    rob_message known [int unsigned];
    int pool_use [PORT_COUNT];
    bit expiry_allowed [PORT_COUNT];

    int counter_low [PORT_COUNT][PORT_COUNTERS];
    int counter_high [PORT_COUNT][PORT_COUNTERS];
    int top_low [2];
    int top_high [2];

    int held_beats;
    int total_beats;
    int released_messages;
    int pool_beats;
    int released_beats;

    function new();
      streams_per_port = STREAM_COUNT;
      slot_tracking = 0;
      errors = 0;
      error_limit = 20;
      held_beats = 0;
      total_beats = 0;
      released_messages = 0;
      pool_beats = 0;
      released_beats = 0;
      foreach (pool_use[p]) pool_use[p] = 0;
      foreach (expiry_allowed[p]) expiry_allowed[p] = 0;
      foreach (counter_low[p, c]) begin
        counter_low[p][c] = 0;
        counter_high[p][c] = 0;
      end
      foreach (top_low[c]) begin
        top_low[c] = 0;
        top_high[c] = 0;
      end
      reset_streams();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL %0t %s", $realtime, text);
    endfunction

    function void count(int port, int index, int low, int high);
      counter_low[port][index] += low;
      counter_high[port][index] += high;
    endfunction

    function void count_top(int index, int low, int high);
      top_low[index] += low;
      top_high[index] += high;
    endfunction

    function void reset_streams();
      for (int i = 0; i < PORT_COUNT * STREAM_COUNT; i++) begin
        expected_seq[i] = 0;
        in_sync[i] = 1;
        far_drop[i] = 0;
        release_order[i].delete();
      end
      for (int i = 0; i < PORT_COUNT * STREAM_COUNT * WINDOW_SIZE; i++) window[i] = null;
      foreach (pool_use[p]) pool_use[p] = 0;
    endfunction

    function bit unsupported(rob_message message);
      if (message.message_class == RESERVED) return 1;
      if (message.message_class != RESPONSE && int'(message.source) >= streams_per_port / 2) return 1;
      return 0;
    endfunction

    function bit slot_free(int port);
      int shared_use;
      if (!slot_tracking) return 1;
      if (pool_use[port] < PORT_SLOTS) return 1;
      shared_use = 0;
      foreach (pool_use[p]) if (pool_use[p] > PORT_SLOTS) shared_use += pool_use[p] - PORT_SLOTS;
      return shared_use < SHARED_SLOTS;
    endfunction

    function void drop(rob_message message, int index);
      message.outcome = DROPPED;
      message.drop_counter = index;
      count(message.port, index, 1, 1);
    endfunction

    function void expect_release(int index, rob_message message, bit from_pool);
      message.pool_expected = from_pool;
      release_order[index].push_back(message);
    endfunction

    // a message of the stream that is still to leave and went, or may have gone, through the pool
    function bit pool_queued(int index);
      foreach (release_order[index][k]) if (release_order[index][k].pool_expected || release_order[index][k].pool_ahead) return 1;
      return 0;
    endfunction

    function bit present(int index);
      for (int i = 0; i < WINDOW_SIZE; i++) if (window[index * WINDOW_SIZE + i] != null) return 1;
      return 0;
    endfunction

    // move E past every present message behind it
    function void take_run(int index, rob_message trigger);
      rob_message held;
      forever begin
        held = window[index * WINDOW_SIZE + int'(expected_seq[index] % WINDOW_SIZE)];
        if (held == null || held.seq != expected_seq[index]) break;
        window[index * WINDOW_SIZE + int'(expected_seq[index] % WINDOW_SIZE)] = null;
        held.filler = trigger;
        expect_release(index, held, 1);
        expected_seq[index] = expected_seq[index] + 1;
      end
    endfunction

    // a good message committed to the link fifo, in the port's commit order
    function void arrive(rob_message message);
      int port;
      int index;
      bit [7:0] distance;
      int position;
      port = message.port;
      known[message.id] = message;
      count(port, RX_MESSAGES, 1, 1);
      total_beats += message.length;

      if (unsupported(message)) begin
        drop(message, DROP_UNSUPPORTED);
        return;
      end

      if (message.message_class == RESPONSE) begin
        message.outcome = ANSWERED;
        message.pool_expected = 0;
        responses[message.id] = message;
        return;
      end

      index = port * STREAM_COUNT + message.stream();
      // out of sync, the stream keeps its expected number: an arrival 128 to 255
      // behind it is stale, any other is taken as in order
      if (!in_sync[index]) begin
        distance = message.seq - expected_seq[index];
        if (distance >= 128) begin
          drop(message, DROP_STALE);
          return;
        end
        expected_seq[index] = message.seq;
        in_sync[index] = 1;
      end
      distance = message.seq - expected_seq[index];
      position = index * WINDOW_SIZE + int'(message.seq % WINDOW_SIZE);

      if (distance == 0) begin
        message.outcome = PASSED;
        message.pool_ahead = pool_queued(index);
        expect_release(index, message, 0);
        expected_seq[index] = expected_seq[index] + 1;
        take_run(index, message);
        if (!present(index)) far_drop[index] = 0;
      end else if (distance <= 15) begin
        if (window[position] != null) begin
          drop(message, DROP_STALE);
        end else if (!slot_free(port)) begin
          drop(message, DROP_NO_SLOT);
        end else begin
          message.outcome = HELD;
          window[position] = message;
          pool_use[port]++;
          held_beats += message.length;
        end
      end else if (distance <= 127) begin
        drop(message, DROP_FAR);
        far_drop[index] = 1;
      end else begin
        drop(message, DROP_STALE);
      end
    endfunction

    // a message that the link side may have committed while the core was entering reset
    function void arrive_uncertain(rob_message message);
      message.outcome = DISCARDED;
      message.maybe = 1;
      known[message.id] = message;
      count(message.port, RX_MESSAGES, 0, 1);
    endfunction

    // gap timer expiry of one stream, as the specification's decision describes it
    function bit expire(int port, int stream);
      int index;
      rob_message first;
      bit [7:0] distance;
      bit [7:0] best;
      index = port * STREAM_COUNT + stream;
      first = null;
      best = 8'hff;
      for (int i = 0; i < WINDOW_SIZE; i++) begin
        rob_message held;
        held = window[index * WINDOW_SIZE + i];
        if (held != null) begin
          distance = held.seq - expected_seq[index];
          if (distance <= best) begin
            best = distance;
            first = held;
          end
        end
      end
      if (first != null) begin
        expected_seq[index] = first.seq;
        take_run(index, first);
        count(port, GAP_SKIPS, 1, 1);
        return 1;
      end
      if (far_drop[index]) begin
        far_drop[index] = 0;
        in_sync[index] = 0;
        count(port, RESYNCS, 1, 1);
        return 1;
      end
      return 0;
    endfunction

    // every expiry that a long wait without arrivals gives
    function void settle_timers(int port);
      for (int s = 0; s < STREAM_COUNT; s++) begin
        while (expire(port, s)) begin
        end
      end
    endfunction

    // core reset: anything not yet released may have left or may be lost
    function void core_reset();
      foreach (responses[id]) begin
        responses[id].maybe = 1;
        uncertain[id] = responses[id];
      end
      responses.delete();
      for (int i = 0; i < PORT_COUNT * STREAM_COUNT; i++) begin
        foreach (release_order[i][k]) begin
          release_order[i][k].maybe = 1;
          uncertain[release_order[i][k].id] = release_order[i][k];
        end
      end
      for (int i = 0; i < PORT_COUNT * STREAM_COUNT * WINDOW_SIZE; i++) begin
        if (window[i] != null) begin
          window[i].maybe = 1;
          uncertain[window[i].id] = window[i];
        end
      end
      reset_streams();
      foreach (counter_low[p, c]) begin
        if (!is_link_counter(c)) begin
          counter_low[p][c] = 0;
          counter_high[p][c] = 0;
        end
      end
      foreach (top_low[c]) begin
        top_low[c] = 0;
        top_high[c] = 0;
      end
    endfunction

    // once the reset has ended nothing from before it may leave
    function void close_uncertain();
      uncertain.delete();
    endfunction

    // a whole message seen on channel 'port'
    function rob_message release_message(int port, bit [127:0] data [$], bit [39:0] sideband [$]);
      rob_message message;
      int unsigned id;
      int index;
      bit from_pool;
      string where;

      id = data[0][95:64];
      where = $sformatf("channel %0d", port);
      if (!known.exists(id)) begin
        fail($sformatf("%s released a message that was never sent or never committed (id %0d, header %h)", where, id, data[0]));
        return null;
      end
      message = known[id];
      if (message.port != port) begin
        fail($sformatf("%s released %s, which belongs to another port", where, message.name()));
        return null;
      end
      if (message.released) begin
        fail($sformatf("%s released %s a second time", where, message.name()));
        return null;
      end
      message.released = 1;
      released_messages++;
      released_beats += data.size();
      if (sideband[0][21]) pool_beats += data.size();

      // beats and sideband
      if (data.size() != message.length) begin
        fail($sformatf("%s released %s with %0d beats, sent with %0d", where, message.name(), data.size(), message.length));
      end
      from_pool = sideband[0][21];
      message.from_pool = from_pool;
      for (int k = 0; k < data.size() && k < message.length; k++) begin
        bit [39:0] want;
        bit [39:0] got;
        bit skip_data;
        want = '0;
        want[0] = (k == 0);
        want[1] = (k == message.length - 1);
        want[4:2] = 3'(k);
        want[6:5] = message.message_class;
        want[11:7] = message.source;
        want[19:12] = message.seq;
        want[20] = message.has_data;
        want[21] = from_pool;
        want[22] = (k == 0) && message.ecc_expect == ECC_SINGLE;
        want[23] = (k == 0) && message.ecc_expect == ECC_DOUBLE;
        want[39:24] = message.tag;
        got = sideband[k];
        skip_data = (k == 0) && message.ecc_expect == ECC_DOUBLE;
        if (got != want) begin
          fail($sformatf("%s %s beat %0d sideband %h, expected %h", where, message.name(), k, got, want));
        end
        if (!skip_data && data[k] != message.beat[k]) begin
          fail($sformatf("%s %s beat %0d data %h, expected %h", where, message.name(), k, data[k], message.beat[k]));
        end
      end

      if (message.maybe) begin
        if (!uncertain.exists(id)) begin
          fail($sformatf("%s released %s after the reset that should have removed it", where, message.name()));
        end
        uncertain.delete(id);
        return message;
      end

      case (message.outcome)
        ANSWERED: begin
          if (from_pool) fail($sformatf("%s response %s marked from_pool", where, message.name()));
          if (!responses.exists(id)) fail($sformatf("%s released response %s unexpectedly", where, message.name()));
          responses.delete(id);
        end
        PASSED, HELD: begin
          index = port * STREAM_COUNT + message.stream();

          // a gap timer may skip before the bench waits for it, in runs where timers run out
          if (message.outcome == HELD && message.filler == null && expiry_allowed[port]) begin
            while (message.filler == null && expire(port, message.stream())) begin
            end
          end
          if (message.outcome == HELD && message.filler == null) begin
            fail($sformatf("%s released %s while its gap was still open", where, message.name()));
          end else if (release_order[index].size() == 0 || release_order[index][0] != message) begin
            fail($sformatf("%s released %s out of stream order (expected %s)", where, message.name(),
                           release_order[index].size() ? release_order[index][0].name() : "nothing"));
            foreach (release_order[index][k]) begin
              if (release_order[index][k] == message) begin
                release_order[index].delete(k);
                break;
              end
            end
          end else begin
            void'(release_order[index].pop_front());
          end
          if (message.pool_expected && !from_pool) begin
            fail($sformatf("%s %s was held but released without from_pool", where, message.name()));
          end
          if (!message.pool_expected && from_pool && !message.pool_ahead) begin
            fail($sformatf("%s in-order %s marked from_pool although its stream had no pool message ahead", where, message.name()));
          end
          if (message.outcome == HELD && pool_use[port] > 0) pool_use[port]--;
        end
        default: begin
          fail($sformatf("%s released %s, which the model dropped (%s)", where, message.name(),
                         message.drop_counter >= 0 ? counter_name(message.drop_counter) : "discarded"));
        end
      endcase
      return message;
    endfunction

    function int outstanding();
      int total;
      total = responses.size();
      for (int i = 0; i < PORT_COUNT * STREAM_COUNT; i++) total += release_order[i].size();
      return total;
    endfunction

    function int outstanding_port(int port);
      int total;
      total = 0;
      foreach (responses[id]) if (responses[id].port == port) total++;
      for (int s = 0; s < STREAM_COUNT; s++) total += release_order[port * STREAM_COUNT + s].size();
      return total;
    endfunction

    function bit [7:0] expected(int port, int stream);
      return expected_seq[port * STREAM_COUNT + stream];
    endfunction

    // what was decided and never left
    function void final_check();
      int shown;
      shown = 0;
      for (int i = 0; i < PORT_COUNT * STREAM_COUNT; i++) begin
        foreach (release_order[i][k]) begin
          if (shown < 8) fail($sformatf("never released: %s", release_order[i][k].name()));
          shown++;
        end
      end
      foreach (responses[id]) begin
        if (shown < 8) fail($sformatf("never released: %s", responses[id].name()));
        shown++;
      end
      for (int i = 0; i < PORT_COUNT * STREAM_COUNT * WINDOW_SIZE; i++) begin
        if (window[i] != null) begin
          if (shown < 8) fail($sformatf("still held at the end: %s", window[i].name()));
          shown++;
        end
      end
    endfunction

    function void check_counter(int port, int index, int value);
      int low;
      int high;
      low = counter_low[port][index];
      high = counter_high[port][index];
      if (high - low >= 65536) return;
      if (((value - low) & 32'hffff) > high - low) begin
        if (low == high) fail($sformatf("port %0d %s reads %0d, expected %0d", port, counter_name(index), value, low & 32'hffff));
        else fail($sformatf("port %0d %s reads %0d, expected %0d to %0d", port, counter_name(index), value, low, high));
      end
    endfunction

    function void check_top_counter(int index, int value);
      int low;
      int high;
      low = top_low[index];
      high = top_high[index];
      if (((value - low) & 32'hffff) > high - low) begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", index == ECC_CORRECTED ? "ECC_CORRECTED" : "ECC_UNCORRECTABLE",
                       value, low, high));
      end
    endfunction
  endclass

endpackage
