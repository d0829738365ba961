module kobellite_rob_tb;
  import rob_reference::*;

  localparam int PORTS = PORT_COUNT;
  localparam real LINK_PERIOD_PS = 999.7;
  localparam real RING_PERIOD_PS = 4000.0;

  // The pins do not show when a domain leaves reset, so every access that must be taken in the
  // first cycle after a reset is made this many cycles after the pin rises.
  localparam int RESET_RELEASE_CYCLES = 16;
  // interface, "First access after a reset": the packet at ring edge 7 is the first taken
  localparam int FIRST_RING_EDGE = 7;

  // Link pin to FIFO read: input register, CRC check, FIFO write with commit and the published
  // pointer (four link edges, one more per data beat behind the header), then two synchronizer
  // flops and the read register (three core edges).
  localparam int LINK_PIPE_EDGES = 4;
  localparam int SYNC_READ_EDGES = 3;
  localparam int BYPASS_CYCLES = 9;
  localparam int HELD_CYCLES = 13;

  // The held header is decided in cycle 2 and its gap starts in cycle 3, so the tick that brings the
  // timer to GAP_LIMIT comes by cycle 2 + GAP_LIMIT x (GAP_TICK + 1). The expiry is decided in the
  // third cycle after that tick, and its run leaves as a held message does, 11 cycles after the
  // decision that finds it.
  localparam int EXPIRY_CYCLES = 3;

  // A header of the expiring stream that waits in that cycle is decided first and puts the expiry
  // back by two cycles, only once for each expiry unless it is in order.
  localparam int OWN_YIELD_CYCLES = 2;

  localparam int RX_IDLE = 0;
  localparam int RX_FULL = 1;
  localparam int RX_NONE = 2;
  localparam int RX_ONE = 3;
  localparam int RX_COUNT = 4;

  // run control
  string test_name;
  int seed;
  real period_ns;
  longint core_period_ps = 0;
  bit clocks_go = 0;
  bit checks_on;
  bit finishing;
  int unsigned next_id;
  rob_model model;
  rob_random bench_random;

  // dut pins
  logic core_clk;
  logic core_rst_n;
  logic [PORTS-1:0] lnk_clk;
  logic lnk_rst_n [PORTS];
  logic lnk_rx_valid [PORTS];
  logic lnk_rx_sop [PORTS];
  logic [127:0] lnk_rx_data [PORTS];
  wire lnk_credit [PORTS];
  wire rel_valid [PORTS];
  wire [127:0] rel_data [PORTS];
  wire [39:0] rel_sideband [PORTS];
  logic rel_credit [PORTS];
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic [11:0] ring_in_addr;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_ack;
  wire [11:0] ring_out_addr;
  wire [31:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [71:0] scan_in;
  wire [71:0] scan_out;

  kobellite_rob dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lnk0_clk(lnk_clk[0]),
    .lnk0_rst_n(lnk_rst_n[0]),
    .lnk0_rx_valid(lnk_rx_valid[0]),
    .lnk0_rx_sop(lnk_rx_sop[0]),
    .lnk0_rx_data(lnk_rx_data[0]),
    .lnk0_credit(lnk_credit[0]),
    .lnk1_clk(lnk_clk[1]),
    .lnk1_rst_n(lnk_rst_n[1]),
    .lnk1_rx_valid(lnk_rx_valid[1]),
    .lnk1_rx_sop(lnk_rx_sop[1]),
    .lnk1_rx_data(lnk_rx_data[1]),
    .lnk1_credit(lnk_credit[1]),
    .lnk2_clk(lnk_clk[2]),
    .lnk2_rst_n(lnk_rst_n[2]),
    .lnk2_rx_valid(lnk_rx_valid[2]),
    .lnk2_rx_sop(lnk_rx_sop[2]),
    .lnk2_rx_data(lnk_rx_data[2]),
    .lnk2_credit(lnk_credit[2]),
    .lnk3_clk(lnk_clk[3]),
    .lnk3_rst_n(lnk_rst_n[3]),
    .lnk3_rx_valid(lnk_rx_valid[3]),
    .lnk3_rx_sop(lnk_rx_sop[3]),
    .lnk3_rx_data(lnk_rx_data[3]),
    .lnk3_credit(lnk_credit[3]),
    .lnk4_clk(lnk_clk[4]),
    .lnk4_rst_n(lnk_rst_n[4]),
    .lnk4_rx_valid(lnk_rx_valid[4]),
    .lnk4_rx_sop(lnk_rx_sop[4]),
    .lnk4_rx_data(lnk_rx_data[4]),
    .lnk4_credit(lnk_credit[4]),
    .lnk5_clk(lnk_clk[5]),
    .lnk5_rst_n(lnk_rst_n[5]),
    .lnk5_rx_valid(lnk_rx_valid[5]),
    .lnk5_rx_sop(lnk_rx_sop[5]),
    .lnk5_rx_data(lnk_rx_data[5]),
    .lnk5_credit(lnk_credit[5]),
    .lnk6_clk(lnk_clk[6]),
    .lnk6_rst_n(lnk_rst_n[6]),
    .lnk6_rx_valid(lnk_rx_valid[6]),
    .lnk6_rx_sop(lnk_rx_sop[6]),
    .lnk6_rx_data(lnk_rx_data[6]),
    .lnk6_credit(lnk_credit[6]),
    .lnk7_clk(lnk_clk[7]),
    .lnk7_rst_n(lnk_rst_n[7]),
    .lnk7_rx_valid(lnk_rx_valid[7]),
    .lnk7_rx_sop(lnk_rx_sop[7]),
    .lnk7_rx_data(lnk_rx_data[7]),
    .lnk7_credit(lnk_credit[7]),
    .rel0_valid(rel_valid[0]),
    .rel0_data(rel_data[0]),
    .rel0_sideband(rel_sideband[0]),
    .rel0_credit(rel_credit[0]),
    .rel1_valid(rel_valid[1]),
    .rel1_data(rel_data[1]),
    .rel1_sideband(rel_sideband[1]),
    .rel1_credit(rel_credit[1]),
    .rel2_valid(rel_valid[2]),
    .rel2_data(rel_data[2]),
    .rel2_sideband(rel_sideband[2]),
    .rel2_credit(rel_credit[2]),
    .rel3_valid(rel_valid[3]),
    .rel3_data(rel_data[3]),
    .rel3_sideband(rel_sideband[3]),
    .rel3_credit(rel_credit[3]),
    .rel4_valid(rel_valid[4]),
    .rel4_data(rel_data[4]),
    .rel4_sideband(rel_sideband[4]),
    .rel4_credit(rel_credit[4]),
    .rel5_valid(rel_valid[5]),
    .rel5_data(rel_data[5]),
    .rel5_sideband(rel_sideband[5]),
    .rel5_credit(rel_credit[5]),
    .rel6_valid(rel_valid[6]),
    .rel6_data(rel_data[6]),
    .rel6_sideband(rel_sideband[6]),
    .rel6_credit(rel_credit[6]),
    .rel7_valid(rel_valid[7]),
    .rel7_data(rel_data[7]),
    .rel7_sideband(rel_sideband[7]),
    .rel7_credit(rel_credit[7]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  function automatic longint core_cycle();
    return (now_ps() + core_period_ps / 2) / core_period_ps;
  endfunction

  task automatic wait_ns(real delay);
    #(delay * 1ns);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  function automatic void fail(string text);
    model.fail(text);
  endfunction

  // clocks
  initial begin
    longint high_ps;
    core_clk = 0;
    wait (clocks_go);
    high_ps = core_period_ps / 2;
    forever begin
      #(high_ps * 1ps);
      core_clk = 1;
      #((core_period_ps - high_ps) * 1ps);
      core_clk = 0;
    end
  end

  real link_phase_ps [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : link_clock
    initial begin
      real ideal_ps;
      real step;
      lnk_clk[p] = 0;
      wait (clocks_go);
      ideal_ps = link_phase_ps[p];
      forever begin
        step = real'(longint'(ideal_ps + 0.5) - now_ps());
        #(step * 1ps);
        lnk_clk[p] = ~lnk_clk[p];
        ideal_ps = ideal_ps + LINK_PERIOD_PS / 2.0;
      end
    end
  end

  initial begin
    real half;
    ring_clk = 0;
    half = RING_PERIOD_PS / 2.0;
    wait (clocks_go);
    #(1300 * 1ps);
    forever begin
      ring_clk = 1;
      #(half * 1ps);
      ring_clk = 0;
      #(half * 1ps);
    end
  end

  // reset state seen by the environment
  int core_zone;
  longint core_assert_ps;
  bit core_in_reset;
  longint link_assert_ps [PORTS];
  longint ring_assert_ps;

  // link senders
  rob_message tx_queue [PORTS][$];
  rob_message tx_current [PORTS];
  int tx_beat [PORTS];
  int tx_idle [PORTS];
  int tx_zone [PORTS];
  rob_message tx_driven [PORTS];
  int tx_driven_beat [PORTS];
  int tx_credits [PORTS];
  bit tx_pause [PORTS];
  bit tx_await_credit [PORTS];
  longint tx_last_beat_ps [PORTS];
  int stall_cycles [PORTS];
  int window_beats [PORTS];
  int window_cycles [PORTS];
  bit measuring;

  // traffic generator
  rob_random gen_random [PORTS];
  bit gen_enable [PORTS];
  int gen_hold_pct [PORTS];
  int gen_response_pct [PORTS];
  int gen_data_pct [PORTS];
  int gen_group_min [PORTS];
  int gen_group_max [PORTS];
  int gen_defer_max [PORTS];
  int gen_idle_pct [PORTS];
  int gen_idle_max [PORTS];
  int gen_source_low [PORTS];
  int gen_source_high [PORTS];
  bit [7:0] next_seq [PORTS][STREAM_COUNT];
  bit stream_open [PORTS][STREAM_COUNT];
  rob_message deferred [PORTS][$];
  int deferred_wait [PORTS][$];

  function automatic rob_message make_message(int port, bit [1:0] message_class, int source, bit [7:0] seq, bit has_data,
                                              rob_random random);
    rob_message message;
    message = new();
    message.id = next_id;
    next_id++;
    message.port = port;
    message.message_class = message_class;
    message.source = 5'(source);
    message.seq = seq;
    message.has_data = has_data;
    message.tag = 16'(random.next());
    message.build(random);
    return message;
  endfunction

  // next message of a stream, numbered by the sender
  function automatic rob_message stream_message(int port, bit [1:0] message_class, int source, bit has_data);
    rob_message message;
    int stream;
    stream = 2 * source + int'(message_class[0]);
    message = make_message(port, message_class, source, next_seq[port][stream], has_data, bench_random);
    next_seq[port][stream] = next_seq[port][stream] + 1;
    return message;
  endfunction

  function automatic rob_message response_message(int port, bit has_data, rob_random random);
    return make_message(port, RESPONSE, random.below(32), 8'(random.next()), has_data, random);
  endfunction

  function automatic void send(rob_message message, int idle = 0);
    message.idle_before = idle;
    tx_queue[message.port].push_back(message);
  endfunction

  function automatic void generate_traffic(int port);
    rob_random random;
    int source;
    int message_class;
    int stream;
    int group;
    int wait_messages;
    bit [7:0] base;
    rob_message message;
    rob_message messages [$];

    random = gen_random[port];

    // fillers that have waited long enough
    for (int i = 0; i < deferred[port].size(); i++) deferred_wait[port][i]--;
    while (deferred[port].size() > 0 && deferred_wait[port][0] <= 0) begin
      message = deferred[port].pop_front();
      void'(deferred_wait[port].pop_front());
      stream_open[port][message.stream()] = 0;
      messages.push_back(message);
    end

    stream = -1;
    if (!random.chance(gen_response_pct[port])) begin
      for (int tries = 0; tries < 8 && stream < 0; tries++) begin
        source = gen_source_low[port] + random.below(gen_source_high[port] - gen_source_low[port] + 1);
        message_class = random.below(2);
        if (!stream_open[port][2 * source + message_class]) stream = 2 * source + message_class;
      end
    end

    if (stream < 0) begin
      messages.push_back(response_message(port, random.chance(gen_data_pct[port]), random));
    end else begin
      group = gen_group_min[port] + random.below(gen_group_max[port] - gen_group_min[port] + 1);
      base = next_seq[port][stream];
      next_seq[port][stream] = base + 8'(group);
      if (group >= 2 && random.chance(gen_hold_pct[port])) begin
        for (int i = 1; i < group; i++) begin
          messages.push_back(make_message(port, 2'(message_class), source, base + 8'(i), random.chance(gen_data_pct[port]),
                                          random));
        end
        message = make_message(port, 2'(message_class), source, base, random.chance(gen_data_pct[port]), random);
        wait_messages = random.below(gen_defer_max[port] + 1);
        if (wait_messages == 0) begin
          messages.push_back(message);
        end else begin
          stream_open[port][stream] = 1;
          deferred[port].push_back(message);
          deferred_wait[port].push_back(wait_messages);
        end
      end else begin
        for (int i = 0; i < group; i++) begin
          messages.push_back(make_message(port, 2'(message_class), source, base + 8'(i), random.chance(gen_data_pct[port]),
                                          random));
        end
      end
    end

    foreach (messages[i]) begin
      int idle;
      idle = random.chance(gen_idle_pct[port]) ? 1 + random.below(gen_idle_max[port]) : 0;
      send(messages[i], idle);
    end
  endfunction

  function automatic void flush_generator(int port);
    while (deferred[port].size() > 0) begin
      rob_message message;
      message = deferred[port].pop_front();
      void'(deferred_wait[port].pop_front());
      stream_open[port][message.stream()] = 0;
      send(message);
    end
  endfunction

  function automatic void restart_senders(int port);
    tx_queue[port].delete();
    deferred[port].delete();
    deferred_wait[port].delete();
    for (int s = 0; s < STREAM_COUNT; s++) begin
      next_seq[port][s] = 0;
      stream_open[port][s] = 0;
    end
  endfunction

  function automatic void traffic(int port, int hold_pct, int response_pct, int data_pct, int idle_pct);
    gen_hold_pct[port] = hold_pct;
    gen_response_pct[port] = response_pct;
    gen_data_pct[port] = data_pct;
    gen_idle_pct[port] = idle_pct;
    gen_idle_max[port] = 8;
    gen_group_min[port] = 1;
    gen_group_max[port] = 4;
    gen_defer_max[port] = 4;
    gen_source_low[port] = 0;
    gen_source_high[port] = model.streams_per_port / 2 - 1;
  endfunction

  // a message has crossed the pins in full
  function automatic void message_sent(int port, rob_message message);
    if (message.stray || message.cut_after > 0) begin
      message.outcome = DISCARDED;
      if (tx_zone[port] == 0) model.count(port, CRC_ERRORS, 1, 1);
      else model.count(port, CRC_ERRORS, 0, 1);
      return;
    end
    if (tx_zone[port] == 2) begin
      message.outcome = DISCARDED;
      return;
    end
    if (tx_zone[port] == 1) begin
      if (message.bad_crc) begin
        message.outcome = DISCARDED;
        model.count(port, CRC_ERRORS, 0, 1);
      end else begin
        model.arrive_uncertain(message);
      end
      return;
    end
    if (message.bad_crc) begin
      message.outcome = DISCARDED;
      model.count(port, CRC_ERRORS, 1, 1);
      return;
    end
    model.arrive(message);
  endfunction

  // RX_MESSAGES as counted at the pins, for reads taken under traffic
  bit age_recording;
  longint rx_count_ps [PORTS][$];
  int rx_count_low [PORTS][$];
  int rx_count_high [PORTS][$];

  function automatic void note_rx_count(int port);
    rx_count_ps[port].push_back(now_ps());
    rx_count_low[port].push_back(model.counter_low[port][RX_MESSAGES]);
    rx_count_high[port].push_back(model.counter_high[port][RX_MESSAGES]);
  endfunction

  // entry in force at a time, or -1 before the history starts
  function automatic int rx_count_entry(int port, longint time_ps);
    int found;
    found = -1;
    foreach (rx_count_ps[port][i]) begin
      if (rx_count_ps[port][i] > time_ps) break;
      found = i;
    end
    return found;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : sender
    always @(posedge lnk_clk[p]) begin
      lnk_rx_valid[p] <= 1'b0;
      lnk_rx_sop[p] <= 1'b0;

      if (!lnk_rst_n[p]) begin
        // beats not yet committed are lost: send the whole message again
        if (tx_current[p] != null && tx_beat[p] > 0) begin
          tx_queue[p].push_front(tx_current[p]);
          tx_current[p] = null;
        end
        if (tx_driven[p] != null && tx_current[p] == null && tx_driven_beat[p] == tx_driven[p].beats_on_link() - 1) begin
          fail($sformatf("bench: link %0d reset while the last beat of %s was on the pins", p, tx_driven[p].name()));
        end
        tx_driven[p] = null;
        tx_credits[p] = 0;
        tx_idle[p] = 0;
        if (checks_on && now_ps() > link_assert_ps[p] + 40000 && lnk_credit[p] !== 1'b0) begin
          fail($sformatf("link %0d returned a credit while its link reset was asserted", p));
        end
      end else begin
        // the beat that the port samples at this edge
        if (tx_driven[p] != null) begin
          rob_message message;
          int beat;
          message = tx_driven[p];
          beat = tx_driven_beat[p];
          message.pin_ps[beat] = now_ps();
          tx_last_beat_ps[p] = now_ps();
          if (core_zone == 2) model.count(p, RESET_DISCARDS, 1, 1);
          if (core_zone == 1) model.count(p, RESET_DISCARDS, 0, 1);
          if (core_zone > tx_zone[p]) tx_zone[p] = core_zone;
          if (beat == message.beats_on_link() - 1) begin
            message_sent(p, message);
            if (age_recording) note_rx_count(p);
          end
          tx_driven[p] = null;
        end

        // credit returned in the cycle before this edge
        if (checks_on && lnk_credit[p] !== 1'b0 && lnk_credit[p] !== 1'b1) begin
          fail($sformatf("link %0d credit is unknown", p));
        end
        if (lnk_credit[p] === 1'b1) begin
          if (checks_on && core_in_reset && now_ps() > core_assert_ps + 40000) begin
            fail($sformatf("link %0d returned a credit while the core was in reset", p));
          end
          tx_credits[p]++;
          if (tx_await_credit[p]) begin
            tx_await_credit[p] = 0;
          end
          if (tx_credits[p] > FIFO_ENTRIES) begin
            fail($sformatf("link %0d granted %0d credits, more than its %0d FIFO entries", p, tx_credits[p], FIFO_ENTRIES));
          end
        end

        // next beat
        if (tx_current[p] == null && !tx_pause[p] && !tx_await_credit[p]) begin
          if (gen_enable[p] && tx_queue[p].size() < 4) generate_traffic(p);
          if (tx_queue[p].size() > 0) begin
            tx_current[p] = tx_queue[p].pop_front();
            tx_beat[p] = 0;
            tx_idle[p] = tx_current[p].idle_before;
            tx_zone[p] = core_zone;
          end
        end
        if (tx_current[p] != null) begin
          if (tx_idle[p] > 0) begin
            tx_idle[p]--;
          end else if (tx_credits[p] > 0) begin
            lnk_rx_valid[p] <= 1'b1;
            lnk_rx_sop[p] <= tx_current[p].is_sop(tx_beat[p]);
            lnk_rx_data[p] <= tx_current[p].beat[tx_beat[p]];
            tx_credits[p]--;
            tx_driven[p] = tx_current[p];
            tx_driven_beat[p] = tx_beat[p];
            tx_beat[p]++;
            if (tx_beat[p] == tx_current[p].beats_on_link()) tx_current[p] = null;
            if (measuring) window_beats[p]++;
          end else if (measuring) begin
            stall_cycles[p]++;
          end
        end
        if (measuring) window_cycles[p]++;
      end
    end
  end

  function automatic bit sender_idle(int port);
    return tx_queue[port].size() == 0 && tx_current[port] == null && tx_driven[port] == null && deferred[port].size() == 0;
  endfunction

  // release channel receivers
  int rx_mode [PORTS];
  int rx_outstanding [PORTS];
  int rx_budget [PORTS];
  int rx_beats [PORTS];
  bit rx_open [PORTS];
  bit [127:0] rx_data [PORTS][$];
  bit [39:0] rx_sideband [PORTS][$];
  longint rx_time [PORTS][$];
  longint rx_cycles [PORTS][$];
  bit channel_busy [PORTS][longint];
  longint rx_single_ps [PORTS];
  longint rx_start_ps [PORTS];
  longint latency_worst_ps [2];
  rob_message latency_worst [2];
  longint pool_left_ps [PORTS][STREAM_COUNT];

  // beats released on channel 0 by message id, in counted core clock edges, since the
  // simulator's time steps can make the clock period differ from core_period_ps
  longint core_edge;
  longint release_edge [int unsigned][$];
  int unsigned release_id;

  always @(posedge core_clk) begin
    core_edge++;
    if (test_name == "latency" && rel_valid[0] === 1'b1) begin
      if (rel_sideband[0][0]) release_id = rel_data[0][95:64];
      release_edge[release_id].push_back(core_edge);
    end
  end

  // Every message measured for latency, with the message whose FIFO read starts its count
  // (itself on the bypass lane, its filler when held), its limit in core cycles, and whether
  // it was sent into contention. A monitor that sees inside the design reads these to count
  // the cycles from the read exactly.
  int latency_port [$];
  int unsigned latency_id [$];
  int unsigned latency_trigger [$];
  int latency_limit [$];
  bit latency_contended [$];
  bit contended_message [int unsigned];

  function automatic void publish_latency(rob_message message, rob_message trigger, int limit);
    latency_port.push_back(message.port);
    latency_id.push_back(message.id);
    latency_trigger.push_back(trigger.id);
    latency_limit.push_back(limit);
    latency_contended.push_back(contended_message.exists(message.id));
  endfunction

  function automatic void check_latency(rob_message message);
    longint bound;
    longint over;
    longint link_ps;
    link_ps = longint'(LINK_PERIOD_PS + 0.5);
    if (message.check_latency == 1) begin
      publish_latency(message, message, BYPASS_CYCLES);
      for (int k = 0; k < message.length; k++) begin
        bound = message.pin_ps[message.length - 1] + (LINK_PIPE_EDGES + k) * link_ps
              + (SYNC_READ_EDGES + BYPASS_CYCLES) * core_period_ps;
        over = message.release_ps[k] - bound;
        if (over > latency_worst_ps[0] || latency_worst[0] == null) begin
          latency_worst_ps[0] = over;
          latency_worst[0] = message;
        end
        if (over > 0) begin
          fail($sformatf("%s beat %0d left %0d ps after its last beat's pin edge, bypass bound %0d ps", message.name(), k,
                         message.release_ps[k] - message.pin_ps[message.length - 1], bound - message.pin_ps[message.length - 1]));
        end
      end
    end
    if (message.check_latency == 2) begin
      if (message.filler == null) begin
        fail($sformatf("%s has no filler to measure from", message.name()));
        return;
      end
      publish_latency(message, message.filler, HELD_CYCLES);
      bound = message.filler.pin_ps[message.filler.length - 1] + LINK_PIPE_EDGES * link_ps
            + (SYNC_READ_EDGES + HELD_CYCLES) * core_period_ps;
      over = message.release_ps[0] - bound;
      if (over > latency_worst_ps[1] || latency_worst[1] == null) begin
        latency_worst_ps[1] = over;
        latency_worst[1] = message;
      end
      if (over > 0) begin
        fail($sformatf("held %s left %0d ps after the pin edge of its filler's last beat, bound %0d ps", message.name(),
                       message.release_ps[0] - message.filler.pin_ps[message.filler.length - 1],
                       bound - message.filler.pin_ps[message.filler.length - 1]));
      end
    end
  endfunction

  // an in-order arrival goes through the pool only while earlier pool messages of its stream are
  // still on the channel, so a header that reached the pins after they had all left must bypass
  function automatic void check_draining_end(int port, rob_message message);
    int stream;
    if (message.message_class == RESPONSE || message.maybe) return;
    stream = message.stream();
    if (message.outcome == PASSED && message.from_pool && message.pin_ps[0] > pool_left_ps[port][stream]) begin
      fail($sformatf("in-order %s came from the pool, although its header reached the pins %0d ps after the stream's last pool message had left",
                     message.name(), message.pin_ps[0] - pool_left_ps[port][stream]));
    end
    if (message.from_pool) pool_left_ps[port][stream] = message.release_ps[message.length - 1];
  endfunction

  function automatic void message_received(int port);
    rob_message message;
    message = model.release_message(port, rx_data[port], rx_sideband[port]);
    if (message != null) begin
      for (int k = 0; k < rx_time[port].size() && k < 5; k++) begin
        message.release_ps[k] = rx_time[port][k];
        message.release_cycle[k] = rx_cycles[port][k];
      end
      if (message.check_latency != 0) check_latency(message);
      check_draining_end(port, message);
    end
    rx_data[port].delete();
    rx_sideband[port].delete();
    rx_time[port].delete();
    rx_cycles[port].delete();
    rx_open[port] = 0;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : receiver
    always @(posedge core_clk) begin
      bit give;
      if (checks_on && rel_valid[p] !== 1'b0 && rel_valid[p] !== 1'b1) begin
        fail($sformatf("channel %0d valid is unknown", p));
      end
      if (checks_on && rel_valid[p] === 1'b1) begin
        if (core_in_reset && now_ps() > core_assert_ps + RESET_RELEASE_CYCLES * core_period_ps) begin
          fail($sformatf("channel %0d sent a beat while the core was in reset", p));
        end
        if (rx_outstanding[p] < 1) begin
          fail($sformatf("channel %0d sent a beat without credit", p));
        end else begin
          rx_outstanding[p]--;
        end
        rx_beats[p]++;
        if (rx_mode[p] == RX_ONE) rx_mode[p] = RX_FULL;
        if (rel_sideband[p][0]) begin
          if (rx_open[p] && !core_in_reset) begin
            fail($sformatf("channel %0d started a message before the last one ended (%0d beats)", p, rx_data[p].size()));
          end
          rx_data[p].delete();
          rx_sideband[p].delete();
          rx_time[p].delete();
          rx_cycles[p].delete();
          rx_open[p] = 1;
        end
        if (!rx_open[p]) begin
          fail($sformatf("channel %0d sent a beat outside a message: sideband %h", p, rel_sideband[p]));
        end else begin
          rx_data[p].push_back(rel_data[p]);
          rx_sideband[p].push_back(rel_sideband[p]);
          rx_time[p].push_back(now_ps() - core_period_ps);
          rx_cycles[p].push_back(core_cycle());
          channel_busy[p][core_cycle()] = 1'b1;
          if (rel_sideband[p][1] || rx_data[p].size() == 5) message_received(p);
        end
      end

      give = 0;
      case (rx_mode[p])
        RX_FULL: give = rx_outstanding[p] < CHANNEL_CREDIT_MAX && now_ps() >= rx_start_ps[p];
        RX_ONE: begin
          give = rx_single_ps[p] != 0 && now_ps() >= rx_single_ps[p];
          if (give) rx_single_ps[p] = 0;
        end
        RX_COUNT: begin
          give = rx_budget[p] > 0;
          if (give) rx_budget[p]--;
        end
        default: give = 0;
      endcase
      if (core_in_reset) give = 0;
      // the channel keeps at most 127 credits and drops the rest. The count is exact only while
      // the channel is idle, which is when the runs give it more than it can hold.
      if (give && rx_outstanding[p] < CHANNEL_CREDIT_MAX) rx_outstanding[p]++;
      rel_credit[p] <= give;
    end
  end

  // ring master
  typedef struct packed {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
  } ring_request_t;

  ring_request_t ring_waiting [$];
  int ring_waiting_ticket [$];
  ring_request_t ring_flight [$];
  int ring_flight_ticket [$];
  longint ring_flight_ps [$];
  bit [31:0] ring_result [int];
  bit ring_done [int];
  longint ring_launch_ps [int];
  int ring_next_ticket;
  longint ring_packets;

  always @(posedge ring_clk) begin
    ring_in_valid <= 1'b0;
    ring_in_write <= 1'b0;
    ring_in_ack <= 1'b0;
    ring_in_addr <= '0;
    ring_in_data <= '0;
    if (!ring_rst_n) begin
      // packets inside the ring are lost with the reset
      while (ring_flight.size() > 0) begin
        ring_done[ring_flight_ticket[0]] = 1;
        ring_result[ring_flight_ticket[0]] = 32'hdead_0000;
        void'(ring_flight.pop_front());
        void'(ring_flight_ticket.pop_front());
        void'(ring_flight_ps.pop_front());
      end
      if (checks_on && now_ps() > ring_assert_ps + RESET_RELEASE_CYCLES * 4000 && ring_out_valid !== 1'b0) begin
        fail("ring forwarded a packet while in reset");
      end
    end else begin
      if (checks_on && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) fail("ring_out_valid is unknown");
      if (checks_on && ring_out_valid === 1'b1) begin
        if (ring_flight.size() == 0) begin
          fail($sformatf("ring returned a packet that was not sent: addr %h data %h", ring_out_addr, ring_out_data));
        end else begin
          ring_request_t sent;
          int ticket;
          bit served;
          sent = ring_flight.pop_front();
          ticket = ring_flight_ticket.pop_front();
          void'(ring_flight_ps.pop_front());
          served = sent.addr[11:8] <= 4'd8;
          if (ring_out_addr !== sent.addr || ring_out_write !== sent.write) begin
            fail($sformatf("ring packet came back as addr %h write %b, sent as addr %h write %b", ring_out_addr, ring_out_write,
                           sent.addr, sent.write));
          end
          if (ring_out_ack !== served) begin
            fail($sformatf("ring packet to %h came back with ack %b", sent.addr, ring_out_ack));
          end
          if ((sent.write || !served) && ring_out_data !== sent.data) begin
            fail($sformatf("ring packet to %h changed its data from %h to %h", sent.addr, sent.data, ring_out_data));
          end
          ring_result[ticket] = ring_out_data;
          ring_done[ticket] = 1;
          ring_packets++;
        end
      end
      if (ring_flight.size() > 0 && now_ps() - ring_flight_ps[0] > 40 * 4000) begin
        fail($sformatf("ring packet to %h did not come back within 40 ring cycles", ring_flight[0].addr));
        ring_done[ring_flight_ticket[0]] = 1;
        ring_result[ring_flight_ticket[0]] = 32'hdead_0000;
        void'(ring_flight.pop_front());
        void'(ring_flight_ticket.pop_front());
        void'(ring_flight_ps.pop_front());
      end
      if (ring_waiting.size() > 0) begin
        ring_request_t next;
        next = ring_waiting.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_write <= next.write;
        ring_in_addr <= next.addr;
        ring_in_data <= next.data;
        ring_flight.push_back(next);
        ring_launch_ps[ring_waiting_ticket[0]] = now_ps();
        ring_flight_ticket.push_back(ring_waiting_ticket.pop_front());
        ring_flight_ps.push_back(now_ps());
      end
    end
  end

  function automatic int ring_post(bit write, int station, bit [7:0] register, bit [31:0] data);
    ring_request_t request;
    int ticket;
    request.write = write;
    request.addr = {4'(station), register};
    request.data = data;
    ticket = ring_next_ticket;
    ring_next_ticket++;
    ring_done[ticket] = 0;
    ring_waiting.push_back(request);
    ring_waiting_ticket.push_back(ticket);
    return ticket;
  endfunction

  task automatic ring_wait(int ticket, output bit [31:0] data);
    while (!ring_done[ticket]) @(posedge ring_clk);
    data = ring_result[ticket];
    ring_done.delete(ticket);
    ring_result.delete(ticket);
    ring_launch_ps.delete(ticket);
  endtask

  task automatic ring_read(int station, bit [7:0] register, output bit [31:0] data);
    ring_wait(ring_post(0, station, register, 0), data);
  endtask

  task automatic ring_write(int station, bit [7:0] register, bit [31:0] data);
    bit [31:0] ignored;
    ring_wait(ring_post(1, station, register, data), ignored);
  endtask

  int expect_ticket [$];
  int expect_station [$];
  bit [7:0] expect_address [$];
  bit [31:0] expect_mask [$];
  bit [31:0] expect_value [$];

  function automatic void expect_register(int station, bit [7:0] register, bit [31:0] mask, bit [31:0] value);
    expect_ticket.push_back(ring_post(0, station, register, 0));
    expect_station.push_back(station);
    expect_address.push_back(register);
    expect_mask.push_back(mask);
    expect_value.push_back(value);
  endfunction

  task automatic check_registers();
    bit [31:0] data;
    while (expect_ticket.size() > 0) begin
      ring_wait(expect_ticket[0], data);
      if ((data & expect_mask[0]) !== expect_value[0]) begin
        fail($sformatf("station %0d register %h reads %h, expected %h under mask %h", expect_station[0], expect_address[0], data,
                       expect_value[0], expect_mask[0]));
      end
      void'(expect_ticket.pop_front());
      void'(expect_station.pop_front());
      void'(expect_address.pop_front());
      void'(expect_mask.pop_front());
      void'(expect_value.pop_front());
    end
  endtask

  task automatic set_gap_timer(int tick, int limit);
    int tickets [$];
    bit [31:0] ignored;
    for (int p = 0; p < PORTS; p++) begin
      tickets.push_back(ring_post(1, p, REG_GAP_TICK, tick));
      tickets.push_back(ring_post(1, p, REG_GAP_LIMIT, limit));
    end
    foreach (tickets[i]) ring_wait(tickets[i], ignored);
    wait_ring(24);
  endtask

  function automatic longint gap_timeout_ps(int tick, int limit);
    return longint'(limit + 1) * longint'(tick + 1) * core_period_ps;
  endfunction

  // identity, reset values and the ring's pass-through
  task automatic ring_identify();
    bit [31:0] data;
    int streams;
    ring_read(0, REG_PORT_ID, data);
    streams = int'(data[15:8]);
    if (streams < 16 || streams > 64 || streams % 2 != 0) begin
      fail($sformatf("PORT_ID of station 0 reads %h: STREAMS out of range", data));
      streams = 64;
    end
    model.streams_per_port = streams;
    for (int p = 0; p < PORTS; p++) begin
      expect_register(p, REG_PORT_ID, 32'h0000_ff0f, {16'd0, 8'(streams), 4'd0, 4'(p)});
      expect_register(p, REG_GAP_TICK, 32'h0000_ffff, 32'h0000_00ff);
      expect_register(p, REG_GAP_LIMIT, 32'h0000_003f, 32'h0000_0010);
    end
    expect_register(8, REG_TOP_ID, 32'h0000_000f, 32'h0000_0008);
    expect_register(8, REG_FREE_SLOTS, 32'h0000_01ff, 32'd256);
    expect_register(3, 8'h3f, 32'hffff_ffff, 32'h0);
    expect_register(8, 8'h3f, 32'hffff_ffff, 32'h0);
    expect_register(12, REG_PORT_ID, 32'hffff_ffff, 32'h0);
    check_registers();
  endtask

  // every counter against the model; traffic must be quiet
  task automatic check_counters();
    int tickets [PORTS][PORT_COUNTERS];
    int top_tickets [3];
    bit [31:0] data;
    wait_ring(24);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) tickets[p][c] = ring_post(0, p, REG_FIRST_COUNTER + 8'(c), 0);
    end
    top_tickets[0] = ring_post(0, 8, REG_ECC_CORRECTED, 0);
    top_tickets[1] = ring_post(0, 8, REG_ECC_UNCORRECTABLE, 0);
    top_tickets[2] = ring_post(0, 8, REG_FREE_SLOTS, 0);
    for (int p = 0; p < PORTS; p++) begin
      for (int c = 0; c < PORT_COUNTERS; c++) begin
        ring_wait(tickets[p][c], data);
        model.check_counter(p, c, int'(data[15:0]));
      end
    end
    ring_wait(top_tickets[0], data);
    model.check_top_counter(ECC_CORRECTED, int'(data[15:0]));
    ring_wait(top_tickets[1], data);
    model.check_top_counter(ECC_UNCORRECTABLE, int'(data[15:0]));
    ring_wait(top_tickets[2], data);
    if (data[8:0] != 9'd256) fail($sformatf("FREE_SLOTS reads %0d with the pool empty", data[8:0]));
  endtask

  // a link counter read is served at its port's stop and may return the count of any instant
  // in the 16 ring cycles before. the bench sees only the last beat at the pins, and the count
  // follows it through the commit and two more registers: the event and the counter.
  localparam int COUNT_EDGES = LINK_PIPE_EDGES + 2;
  localparam int COUNTER_AGE_RING_CYCLES = 16;
  longint counter_age_worst_ps;

  function automatic void check_rx_count_age(int port, longint served_ps, int value);
    longint ring_ps;
    longint link_ps;
    longint oldest_ps;
    int oldest;
    int newest;
    int low;
    int high;
    ring_ps = longint'(RING_PERIOD_PS);
    link_ps = longint'(LINK_PERIOD_PS + 0.5);
    oldest_ps = served_ps - COUNTER_AGE_RING_CYCLES * ring_ps - COUNT_EDGES * link_ps;
    oldest = rx_count_entry(port, oldest_ps);
    newest = rx_count_entry(port, served_ps);
    if (oldest < 0) begin
      fail($sformatf("port %0d RX_MESSAGES served at %0d ps reaches back before the pin record", port, served_ps));
      return;
    end
    low = rx_count_low[port][oldest];
    high = rx_count_high[port][newest];
    if (((value - low) & 32'hffff) > high - low) begin
      fail($sformatf("port %0d RX_MESSAGES reads %0d under traffic, served at %0d ps; the pins counted %0d at %0d ps and %0d then",
                     port, value, served_ps, low, oldest_ps, high));
    end

    // lag behind the pins
    for (int i = oldest; i <= newest; i++) begin
      if (((rx_count_low[port][i] - low) & 32'hffff) > ((value - low) & 32'hffff)) begin
        if (served_ps - rx_count_ps[port][i] > counter_age_worst_ps) counter_age_worst_ps = served_ps - rx_count_ps[port][i];
        break;
      end
    end
  endfunction

  // RX_MESSAGES of every port in turn, back to back, while the links run
  task automatic check_counter_age(real length_ns);
    int tickets [PORTS];
    bit [31:0] data;
    longint served_ps;
    longint until_ps;
    int reads;
    until_ps = now_ps() + longint'(length_ns * 1000.0);
    for (int p = 0; p < PORTS; p++) begin
      rx_count_ps[p].delete();
      rx_count_low[p].delete();
      rx_count_high[p].delete();
      note_rx_count(p);
    end
    age_recording = 1;
    counter_age_worst_ps = 0;
    reads = 0;
    wait_ring(COUNTER_AGE_RING_CYCLES + 8);

    while (now_ps() < until_ps) begin
      for (int p = 0; p < PORTS; p++) tickets[p] = ring_post(0, p, REG_FIRST_COUNTER + 8'(RX_MESSAGES), 0);
      for (int p = 0; p < PORTS; p++) begin
        while (!ring_done[tickets[p]]) @(posedge ring_clk);
        // one ring cycle on the pins, then one at the top's stop and at each port stop before p
        served_ps = ring_launch_ps[tickets[p]] + longint'(2 + p) * longint'(RING_PERIOD_PS);
        ring_wait(tickets[p], data);
        check_rx_count_age(p, served_ps, int'(data[15:0]));
        reads++;
      end
    end

    age_recording = 0;
    if (reads < 8 * PORTS) fail($sformatf("only %0d counter reads under traffic", reads));
    $display("counter reads under traffic: %0d, lagging the pins by up to %0.1f ring cycles", reads,
             real'(counter_age_worst_ps) / RING_PERIOD_PS);
  endtask

  // wait until everything sent has left or been dropped
  task automatic wait_quiet(real limit_ns);
    longint deadline;
    bit quiet;
    deadline = now_ps() + longint'(limit_ns * 1000.0);
    for (int p = 0; p < PORTS; p++) begin
      gen_enable[p] = 0;
      flush_generator(p);
    end
    forever begin
      wait_core(8);
      quiet = 1;
      for (int p = 0; p < PORTS; p++) if (!sender_idle(p)) quiet = 0;
      if (quiet) break;
      if (now_ps() > deadline) break;
    end
    wait_ns(40);
    while (model.outstanding() > 0 && now_ps() < deadline) wait_core(16);
    if (!quiet || model.outstanding() > 0) begin
      fail($sformatf("traffic did not drain within %0.0f ns: %0d messages outstanding", limit_ns, model.outstanding()));
      for (int p = 0; p < PORTS; p++) begin
        if (!sender_idle(p)) fail($sformatf("link %0d still has %0d messages to send, %0d credits", p, tx_queue[p].size(),
                                            tx_credits[p]));
      end
      model.final_check();
      finish_run();
    end
    wait_core(32);
  endtask

  task automatic wait_sent(int port);
    while (!sender_idle(port)) @(posedge lnk_clk[port]);
    repeat (4) @(posedge lnk_clk[port]);
  endtask

  // the time a committed message needs to reach its stream decision
  task automatic wait_decided();
    wait_ns(40);
  endtask

  // resets
  task automatic release_receivers_after_reset(int mode);
    for (int p = 0; p < PORTS; p++) begin
      rx_outstanding[p] = 0;
      rx_open[p] = 0;
      rx_data[p].delete();
      rx_sideband[p].delete();
      rx_time[p].delete();
      rx_cycles[p].delete();
      rx_single_ps[p] = now_ps() + RESET_RELEASE_CYCLES * core_period_ps - core_period_ps / 2;
      rx_start_ps[p] = rx_single_ps[p];
      if (rx_mode[p] != RX_NONE) rx_mode[p] = mode;
    end
  endtask

  task automatic core_reset(real length_ns, bit restart);
    longint release_at;
    @(posedge core_clk);
    #(core_period_ps / 3 * 1ps);
    core_rst_n = 0;
    core_in_reset = 1;
    core_assert_ps = now_ps();
    core_zone = 1;
    model.core_reset();
    for (int p = 0; p < PORTS; p++) model.count(p, CRC_ERRORS, 0, 1);
    wait_ns(40);
    core_zone = 2;
    wait_ns(length_ns - 80);
    for (int p = 0; p < PORTS; p++) tx_pause[p] = 1;
    wait_ns(40);
    @(posedge core_clk);
    #(core_period_ps / 3 * 1ps);
    core_rst_n = 1;
    core_in_reset = 0;
    model.close_uncertain();
    release_receivers_after_reset(RX_ONE);
    core_zone = 0;
    for (int p = 0; p < PORTS; p++) begin
      tx_current[p] = null;
      if (restart) restart_senders(p);
      tx_await_credit[p] = 1;
      tx_pause[p] = 0;
    end
    release_at = now_ps();
    $display("core reset from %0d to %0d ps", core_assert_ps, release_at);
  endtask

  task automatic check_after_core_reset();
    longint deadline;
    deadline = now_ps() + 3000000;
    for (int p = 0; p < PORTS; p++) begin
      while (tx_await_credit[p] && now_ps() < deadline) wait_core(8);
      if (tx_await_credit[p]) fail($sformatf("link %0d returned no credit after the core reset", p));
    end
  endtask

  // called between two link edges, with no message's last beat on the pins
  task automatic link_reset(int port, int cycles);
    lnk_rst_n[port] = 0;
    link_assert_ps[port] = now_ps();
    model.counter_low[port][RX_MESSAGES] = 0;
    model.counter_high[port][RX_MESSAGES] = 0;
    model.counter_low[port][CRC_ERRORS] = 0;
    model.counter_high[port][CRC_ERRORS] = 0;
    model.counter_low[port][RESET_DISCARDS] = 0;
    model.counter_high[port][RESET_DISCARDS] = 0;
    repeat (cycles) @(posedge lnk_clk[port]);
    #(300 * 1ps);
    lnk_rst_n[port] = 1;
    tx_await_credit[port] = 1;
    $display("link %0d reset from %0d to %0d ps", port, link_assert_ps[port], now_ps());
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(1000 * 1ps);
    ring_rst_n = 0;
    ring_assert_ps = now_ps();
    wait_ring(cycles);
    #(1000 * 1ps);
    ring_rst_n = 1;
    $display("ring reset from %0d to %0d ps", ring_assert_ps, now_ps());
  endtask

  // runs
  int share_start [5];

  function automatic void share_mark();
    share_start = '{model.released_messages, model.held_beats, model.total_beats, model.pool_beats, model.released_beats};
  endfunction

  // messages and beats since share_mark, with the part of them that went through the pool
  function automatic void share_report(string label);
    $display("%s: %0d messages, %0d of %0d beats arrived early, %0d of %0d released beats came from the pool", label,
             model.released_messages - share_start[0], model.held_beats - share_start[1], model.total_beats - share_start[2],
             model.pool_beats - share_start[3], model.released_beats - share_start[4]);
  endfunction

  // stall cycles of every link over a window in which each sender has a beat in every cycle
  task automatic measure_stalls(real length_ns, output int total);
    for (int p = 0; p < PORTS; p++) begin
      stall_cycles[p] = 0;
      window_beats[p] = 0;
      window_cycles[p] = 0;
    end
    measuring = 1;
    wait_ns(length_ns);
    measuring = 0;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      total += stall_cycles[p];
      if (window_beats[p] + stall_cycles[p] != window_cycles[p]) begin
        fail($sformatf("bench: link %0d sent %0d beats and stalled %0d cycles in a window of %0d link cycles", p, window_beats[p],
                       stall_cycles[p], window_cycles[p]));
      end
    end
  endtask

  // random streams on every port at the full link rate, with counter reads under the traffic
  task automatic window_workload(output int total);
    share_mark();
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 45, 10, 40, 0);
      gen_enable[p] = 1;
    end
    wait_ns(200);
    fork
      measure_stalls(1500, total);
      check_counter_age(1400);
    join
    wait_quiet(2500);
    share_report("workload");
    check_counters();
  endtask

  // eight streams a port in longer groups, with longer gaps, more responses and mostly
  // header-only messages
  task automatic window_mix(output int total);
    share_mark();
    for (int p = 0; p < PORTS; p++) begin
      gen_random[p] = new(64'(seed) * 64'd6700417 + 64'(p) * 64'd15485863 + 64'd29);
      traffic(p, 38, 25, 30, 0);
      gen_group_max[p] = 6;
      gen_defer_max[p] = 10;
      gen_source_low[p] = (4 * p) % (model.streams_per_port / 2);
      gen_source_high[p] = gen_source_low[p] + 3;
      gen_enable[p] = 1;
    end
    wait_ns(200);
    measure_stalls(1200, total);
    wait_quiet(2500);
    share_report("workload_mix");
    check_counters();
  endtask

  // one stream a port in five-beat messages at the full link rate. Of every four messages the third
  // is sent ahead of the second, which fills its gap, so a quarter of the beats are held.
  task automatic window_busy(output int total);
    rob_message group [4];
    share_mark();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 80; k++) begin
        foreach (group[i]) group[i] = stream_message(p, 2'(p % 2), 2 * p + 1, 1);
        send(group[0]);
        send(group[2]);
        send(group[1]);
        send(group[3]);
      end
    end
    wait_ns(250);
    measure_stalls(1250, total);
    wait_quiet(6000);
    share_report("busy_stream");
    check_counters();
  endtask

  // Three loads in turn, each measured over its own window. The goal on link stalls covers all
  // three, so the figure is their sum, and stalls alone do not fail this run.
  task automatic run_workload();
    string names [3] = '{"workload", "mix", "busy"};
    int stalls [3];
    int total;
    window_workload(stalls[0]);
    window_mix(stalls[1]);
    window_busy(stalls[2]);
    total = 0;
    foreach (stalls[i]) begin
      $display("workload: window %s stalled %0d link cycles", names[i], stalls[i]);
      total += stalls[i];
    end
    $display("FIGURE link_stall_cycles %0d", total);
  endtask

  // the mix and busy windows as runs of their own, in which any stall fails
  task automatic run_workload_mix();
    int total;
    window_mix(total);
    $display("FIGURE link_stall_cycles %0d", total);
    if (total > 0) fail($sformatf("links stalled %0d cycles in the mixed workload", total));
  endtask

  // beats on each channel while the links are measured
  int channel_window_beats [PORTS];
  int channel_window_cycles;

  always @(posedge core_clk) begin
    if (measuring) begin
      channel_window_cycles++;
      for (int p = 0; p < PORTS; p++) begin
        if (rel_valid[p] === 1'b1) channel_window_beats[p]++;
      end
    end
  end

  // One stream a port in five-beat messages at the full link rate, every channel with credit.
  // Each group of four is sent in the given order, so one message of the four is held. The
  // links are measured over 10,000 link cycles after 1,000 cycles of the same traffic.
  task automatic window_busy_order(int order [4], output int total);
    rob_message group [4];
    string label;
    real groups;
    label = $sformatf("%0d,%0d,%0d,%0d", order[0], order[1], order[2], order[3]);
    share_mark();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 580; k++) begin
        foreach (group[i]) group[i] = stream_message(p, 2'(p % 2), 2 * p + 1, 1);
        foreach (order[i]) send(group[order[i]]);
      end
    end
    wait_ns(1000 * LINK_PERIOD_PS / 1000.0);
    channel_window_cycles = 0;
    for (int p = 0; p < PORTS; p++) channel_window_beats[p] = 0;
    measure_stalls(10000 * LINK_PERIOD_PS / 1000.0, total);
    for (int p = 0; p < PORTS; p++) begin
      groups = real'(channel_window_beats[p]) / 20.0;
      $display("busy_stream: order %s link %0d phase %0.0f ps stalled %0d of %0d link cycles; channel idle %0d of %0d core cycles, %0.2f a group",
               label, p, link_phase_ps[p], stall_cycles[p], window_cycles[p], channel_window_cycles - channel_window_beats[p],
               channel_window_cycles, real'(channel_window_cycles - channel_window_beats[p]) / groups);
    end
    $display("busy_stream: order %s stalled %0d link cycles", label, total);
    wait_quiet(8000);
    share_report($sformatf("busy_stream order %s", label));
    check_counters();
  endtask

  task automatic run_busy_stream();
    int orders [3][4] = '{'{0, 2, 1, 3}, '{1, 0, 2, 3}, '{0, 1, 3, 2}};
    int stalls;
    int total;
    total = 0;
    foreach (orders[i]) begin
      window_busy_order(orders[i], stalls);
      total += stalls;
    end
    $display("FIGURE link_stall_cycles %0d", total);
    if (total > 0) fail($sformatf("links stalled %0d cycles with one busy stream a port", total));
  endtask

  // A five-beat early message followed by its filler after 0 to 5 idle link cycles, with the
  // filler header-only or five beats, three times each at drifting link phases. The held message
  // must send its five beats in consecutive core cycles.
  // The filler's FIFO read comes up to 2.3 core cycles later here than the pin-edge bounds allow
  // for, so those bounds are not applied. Both messages are published, and the latency monitor
  // counts their cycles from the read.
  task automatic run_latency_close_filler();
    rob_message early;
    rob_message filler;
    rob_message held [$];
    int gaps;

    for (int round = 0; round < 3; round++) begin
      for (int idle = 0; idle <= 5; idle++) begin
        for (int filler_data = 0; filler_data < 2; filler_data++) begin
          filler = stream_message(0, SNOOP, 5, filler_data);
          early = stream_message(0, SNOOP, 5, 1);
          send(early, 30 + round);
          send(filler, idle);
          held.push_back(early);
        end
      end
    end
    wait_quiet(2500);

    foreach (held[i]) begin
      if (held[i].filler == null) begin
        fail($sformatf("held %s has no filler to measure from", held[i].name()));
        continue;
      end
      publish_latency(held[i].filler, held[i].filler, BYPASS_CYCLES);
      publish_latency(held[i], held[i].filler, HELD_CYCLES);
    end

    gaps = 0;
    foreach (held[i]) begin
      if (!release_edge.exists(held[i].id)) continue;
      for (int k = 1; k < release_edge[held[i].id].size(); k++) begin
        if (release_edge[held[i].id][k] != release_edge[held[i].id][k - 1] + 1) begin
          if (gaps == 0) fail($sformatf("held %s left beat %0d %0d core cycles after beat %0d", held[i].name(), k,
                                        release_edge[held[i].id][k] - release_edge[held[i].id][k - 1], k - 1));
          gaps++;
        end
      end
    end
    $display("latency: %0d held messages behind a close filler, %0d gaps between their beats", held.size(), gaps);
  endtask

  task automatic run_latency();
    rob_message message;
    rob_message early;
    rob_message filler;

    // in order and responses, one at a time
    for (int i = 0; i < 8; i++) begin
      message = stream_message(0, 2'(i % 2), 1, i % 3 == 1);
      message.check_latency = 1;
      send(message, 30);
    end
    for (int i = 0; i < 4; i++) begin
      message = response_message(0, i % 2, bench_random);
      message.check_latency = 1;
      send(message, 30);
    end
    wait_sent(0);

    // held, measured from the filler's last beat
    for (int i = 0; i < 6; i++) begin
      filler = stream_message(0, REQUEST, 2, i >= 3);
      early = stream_message(0, REQUEST, 2, i % 2 == 1);
      early.check_latency = 2;
      filler.check_latency = 1;
      send(early, 30);
      send(filler, 30);
    end
    wait_quiet(2500);

    // held five-beat message whose last beats are still on their way into the banks
    run_latency_close_filler();

    // other streams and responses during a long drain
    filler = stream_message(0, REQUEST, 3, 0);
    for (int i = 0; i < 15; i++) send(stream_message(0, REQUEST, 3, 1));
    wait_sent(0);
    wait_decided();
    filler.check_latency = 1;
    send(filler);
    for (int i = 0; i < 10; i++) begin
      if (i % 3 == 2) message = response_message(0, i % 2, bench_random);
      else message = stream_message(0, 2'(i % 2), 4, i % 4 == 1);
      message.check_latency = 1;
      contended_message[message.id] = 1;
      send(message, 7);
    end
    wait_quiet(2500);
    if (latency_worst[0] != null) begin
      $display("latency: worst bypass beat %0d ps inside its bound (%s)", -latency_worst_ps[0], latency_worst[0].name());
    end
    if (latency_worst[1] != null) begin
      $display("latency: worst held first beat %0d ps inside its bound (%s)", -latency_worst_ps[1], latency_worst[1].name());
    end
    check_counters();
  endtask

  // channel 0 sends a beat in every cycle from the first to the last beat of a drained run;
  // beats of other messages in between are allowed, since lanes merge at message boundaries
  function automatic void check_no_bubble(rob_message run [$], string label);
    longint previous;
    int bubbles;
    int idle;
    string first;
    previous = -1;
    bubbles = 0;
    first = "";
    foreach (run[i]) begin
      for (int k = 0; k < run[i].length; k++) begin
        if (!run[i].released) continue;
        if (previous >= 0) begin
          idle = 0;
          for (longint cycle = previous + 1; cycle < run[i].release_cycle[k]; cycle++) begin
            if (!channel_busy[0].exists(cycle)) idle++;
          end
          if (idle > 0) begin
            if (bubbles == 0) first = $sformatf(", first before beat %0d of %s (%0d idle cycles)", k, run[i].name(), idle);
            bubbles++;
          end
        end
        previous = run[i].release_cycle[k];
      end
    end
    if (bubbles > 0) fail($sformatf("drain of %s had %0d bubbles on the channel%s", label, bubbles, first));
    else $display("drain: %s left at one beat per core cycle", label);
  endfunction

  task automatic run_drain();
    rob_message run [$];
    rob_message second [$];
    rob_message filler;
    rob_message second_filler;

    // header-only, four-data, then mixed
    for (int pattern = 0; pattern < 3; pattern++) begin
      run.delete();
      filler = stream_message(0, REQUEST, 5 + pattern, 0);
      for (int i = 0; i < 15; i++) begin
        bit has_data;
        has_data = pattern == 1 || (pattern == 2 && (i % 3 != 1));
        run.push_back(stream_message(0, REQUEST, 5 + pattern, has_data));
      end
      foreach (run[i]) send(run[i]);
      wait_sent(0);
      wait_decided();
      send(filler);
      wait_quiet(2500);
      check_no_bubble(run, pattern == 0 ? "15 header-only messages" : pattern == 1 ? "15 four-data messages" : "15 mixed messages");
    end

    // two streams filled back to back
    run.delete();
    second.delete();
    filler = stream_message(0, SNOOP, 9, 1);
    second_filler = stream_message(0, SNOOP, 10, 0);
    for (int i = 0; i < 15; i++) run.push_back(stream_message(0, SNOOP, 9, i % 2 == 0));
    for (int i = 0; i < 15; i++) second.push_back(stream_message(0, SNOOP, 10, i % 2 == 1));
    foreach (run[i]) send(run[i]);
    foreach (second[i]) send(second[i]);
    wait_sent(0);
    wait_decided();
    send(filler);
    send(second_filler);
    wait_quiet(2500);
    check_no_bubble(run, "the first of two runs");
    check_no_bubble(second, "the second of two runs");
    check_counters();

    // runs of mixed lengths on every port at once, so that each channel's read queue fills and
    // moves up while its reads go on
    for (int round = 0; round < 4; round++) begin
      rob_message run_fillers [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        run_fillers[p] = stream_message(p, SNOOP, 24 + round, 0);
        for (int i = 0; i < 15; i++) send(stream_message(p, SNOOP, 24 + round, gen_random[p].chance(50)));
      end
      for (int p = 0; p < PORTS; p++) wait_sent(p);
      wait_decided();
      for (int p = 0; p < PORTS; p++) send(run_fillers[p]);
      wait_quiet(2500);
    end

    // runs that fill each channel's read queue to its last entry while the head still reads a
    // five-beat message. The header-only messages move with port and round, so that on some
    // channels the head leaves just as the last entry fills.
    for (int round = 0; round < 4; round++) begin
      rob_message run_fillers [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        run_fillers[p] = stream_message(p, SNOOP, 8 + round, 0);
        for (int i = 0; i < 15; i++) send(stream_message(p, SNOOP, 8 + round, (i + round) % (2 + p % 3) != 0));
      end
      for (int p = 0; p < PORTS; p++) wait_sent(p);
      wait_decided();
      for (int p = 0; p < PORTS; p++) send(run_fillers[p]);
      wait_quiet(2500);
    end

    // on every stream of every port, an in-order arrival a few cycles after its filler finds the
    // stream draining, and is deferred behind the run or follows it through the pool. It is sent
    // late enough that the stream's entry is read back from the table, not passed on from the
    // filler's decision.
    for (int p = 0; p < PORTS; p++) begin
      for (int s = 0; s < model.streams_per_port; s++) begin
        rob_message later;
        filler = stream_message(p, 2'(s % 2), s / 2, 0);
        send(stream_message(p, 2'(s % 2), s / 2, 0), 4);
        send(stream_message(p, 2'(s % 2), s / 2, 0));
        send(filler);
        later = stream_message(p, 2'(s % 2), s / 2, s % 4 == 1);
        send(later, 6);
      end
    end
    wait_quiet(4000);

    run_deferred_order();
    run_merge_order();
    check_counters();
  endtask

  // each channel spends the 127 credits that it holds when idle and is left without credit
  task automatic spend_channel_credit();
    for (int p = 0; p < PORTS; p++) rx_mode[p] = RX_NONE;
    wait_core(8);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < rx_outstanding[p] / 5; i++) send(response_message(p, 1, bench_random));
      for (int i = 0; i < rx_outstanding[p] % 5; i++) send(response_message(p, 0, bench_random));
    end
    wait_quiet(2000);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_outstanding[p] != 0) fail($sformatf("bench: channel %0d still holds %0d credits", p, rx_outstanding[p]));
    end
  endtask

  // an in-order arrival of a draining stream that opens no run, decided with at most two of its port's
  // pool messages to leave, must be deferred
  function automatic void check_deferred(rob_message message);
    if (message.released && message.from_pool) begin
      fail($sformatf("%s went through the pool, although at most two pool messages of its port were to leave", message.name()));
    end
  endfunction

  // Deferred messages against later pool and bypass messages of their streams, with every case queued
  // behind a channel that has no credit. Each port runs the same case on its own streams.
  task automatic run_deferred_order();
    rob_message held [PORTS];
    rob_message deferred_first [PORTS];
    rob_message deferred_second [PORTS];
    rob_message later [PORTS];
    longint deadline;

    // a deferred message becomes eligible while a response holds the bypass lane, and a later
    // pool message of its stream, a filler that opens a run, is at the head of the pool lane
    spend_channel_credit();
    for (int p = 0; p < PORTS; p++) begin
      rob_message filler;
      rob_message early_second;
      filler = stream_message(p, REQUEST, 12, 0);
      held[p] = stream_message(p, REQUEST, 12, 1);
      deferred_first[p] = stream_message(p, REQUEST, 12, 0);
      later[p] = stream_message(p, REQUEST, 12, 0);
      early_second = stream_message(p, REQUEST, 12, 0);
      send(held[p]);
      send(filler);
      send(deferred_first[p]);
      send(early_second);
      send(later[p]);
      send(response_message(p, 1, bench_random));
      send(response_message(p, 1, bench_random));
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_core(40);
    for (int p = 0; p < PORTS; p++) rx_mode[p] = RX_FULL;
    wait_quiet(2000);
    for (int p = 0; p < PORTS; p++) check_deferred(deferred_first[p]);

    // two streams deferred behind their own runs, the first decided waiting for the later ticket.
    // The channel sends both fillers and the first stream's run and stops, so that the second
    // stream's deferred message is eligible behind the first, and its stream then passes a new
    // arrival on the bypass lane, which must wait for it.
    spend_channel_credit();
    for (int p = 0; p < PORTS; p++) begin
      rob_message filler;
      rob_message other_filler;
      rob_message other_held;
      filler = stream_message(p, REQUEST, 13, 0);
      held[p] = stream_message(p, REQUEST, 13, 1);
      deferred_second[p] = stream_message(p, REQUEST, 13, 0);
      later[p] = stream_message(p, REQUEST, 13, 0);
      other_filler = stream_message(p, REQUEST, 14, 0);
      other_held = stream_message(p, REQUEST, 14, 1);
      deferred_first[p] = stream_message(p, REQUEST, 14, 0);
      send(held[p]);
      send(other_held);
      send(filler);
      send(other_filler);
      send(deferred_first[p]);
      send(deferred_second[p]);
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_core(40);
    for (int p = 0; p < PORTS; p++) begin
      rx_budget[p] = 7;
      rx_mode[p] = RX_COUNT;
    end
    deadline = now_ps() + 400 * core_period_ps;
    for (int p = 0; p < PORTS; p++) begin
      while (!held[p].released && now_ps() < deadline) wait_core(4);
      if (!held[p].released) fail($sformatf("%s did not leave on the seven credits of its channel", held[p].name()));
    end
    for (int p = 0; p < PORTS; p++) send(later[p]);
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_core(40);
    for (int p = 0; p < PORTS; p++) rx_mode[p] = RX_FULL;
    wait_quiet(2000);
    for (int p = 0; p < PORTS; p++) begin
      check_deferred(deferred_first[p]);
      check_deferred(deferred_second[p]);
      if (deferred_first[p].released && deferred_second[p].released && !deferred_first[p].from_pool
          && !deferred_second[p].from_pool && deferred_second[p].release_ps[0] < deferred_first[p].release_ps[0]) begin
        fail($sformatf("deferred %s left before %s, which was decided before it", deferred_second[p].name(),
                       deferred_first[p].name()));
      end
    end
  endtask

  // A bypass message that waits in its order list while six deferred beats of its stream are
  // queued, and the pool message of its run that the deferred messages await. Six responses and
  // the stream's first message fill the input queue of a channel without credit, so that the
  // filler, its held message and two in-order arrivals wait in the link FIFO and then reach the
  // top back to back once six credits have let the first message into the bypass head register.
  // The channel gets credit again 14 to 28 cycles later, two cycles later on each port, so that
  // the first message leaves before the sixth deferred beat is queued, between that and the
  // held message's arrival in the pool lane, or after it.
  task automatic run_deferred_room();
    rob_message first [PORTS];
    rob_message filler [PORTS];
    rob_message held [PORTS];
    rob_message deferred_first [PORTS];
    rob_message deferred_second [PORTS];

    spend_channel_credit();
    for (int p = 0; p < PORTS; p++) begin
      first[p] = stream_message(p, REQUEST, 20, 0);
      filler[p] = stream_message(p, REQUEST, 20, 0);
      held[p] = stream_message(p, REQUEST, 20, 1);
      deferred_first[p] = stream_message(p, REQUEST, 20, 1);
      deferred_second[p] = stream_message(p, REQUEST, 20, 0);
      for (int i = 0; i < 6; i++) send(response_message(p, 0, bench_random));
      send(first[p]);
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_core(40);

    for (int p = 0; p < PORTS; p++) begin
      send(held[p]);
      send(filler[p]);
      send(deferred_first[p]);
      send(deferred_second[p]);
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_core(40);

    for (int p = 0; p < PORTS; p++) begin
      rx_budget[p] = 6;
      rx_mode[p] = RX_COUNT;
    end
    for (int cycle = 0; cycle <= 14 + 2 * (PORTS - 1); cycle++) begin
      for (int p = 0; p < PORTS; p++) if (cycle == 14 + 2 * p) rx_mode[p] = RX_FULL;
      wait_core(1);
    end
    wait_quiet(3000);

    for (int p = 0; p < PORTS; p++) begin
      check_deferred(deferred_first[p]);
      check_deferred(deferred_second[p]);
    end
    check_counters();
  endtask

  // Pool heads against the bypass fillers of their own streams, on every port at once. Nine
  // streams each hold one message together, which takes the port's four given slots and the
  // five lowest of the rest, so that the held messages start in every bank. The channel then
  // takes one credit every 24 cycles, so that each pool head has waited 15 cycles and may go
  // before every bypass message except the filler of its stream.
  task automatic run_merge_order();
    rob_message fillers [PORTS][$];
    rob_message held [PORTS][$];

    spend_channel_credit();
    for (int p = 0; p < PORTS; p++) begin
      for (int source = 1; source <= 9; source++) begin
        fillers[p].push_back(stream_message(p, REQUEST, source, 0));
        held[p].push_back(stream_message(p, REQUEST, source, 0));
        send(held[p][source - 1]);
      end
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_decided();
    for (int p = 0; p < PORTS; p++) foreach (fillers[p][i]) send(fillers[p][i]);
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_core(40);

    // filler and held message in turn
    for (int step = 0; step < 18; step++) begin
      for (int p = 0; p < PORTS; p++) begin
        rx_budget[p] = 1;
        rx_mode[p] = RX_COUNT;
      end
      wait_core(24);
    end
    for (int p = 0; p < PORTS; p++) rx_mode[p] = RX_FULL;
    wait_quiet(2000);

    // A held message that leaves after the next filler cannot have waited 15 cycles at the pool
    // head behind its own filler, and then the check of its stream was not reached.
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i + 1 < held[p].size(); i++) begin
        if (held[p][i].released && fillers[p][i + 1].released && fillers[p][i + 1].release_ps[0] < held[p][i].release_ps[0]) begin
          fail($sformatf("held %s left after %s, so it had not waited 15 cycles at the pool head", held[p][i].name(),
                         fillers[p][i + 1].name()));
        end
      end
    end
  endtask

  // A pool head against queued in-order messages of its stream, on every port at once. Each
  // sequence takes a fresh stream with E its expected number and sends E+1 early with data, its
  // filler E, E+2 and E+3 with data, E+4 and E+5, then E+7 early, its filler E+6, and E+8 to
  // E+11, with 0 to 6 idle link cycles before each. In every cycle each receiver draws a limit
  // of 1 to 4 credits held and a chance of 30% to 90%, and returns a credit with that chance
  // while it holds fewer than the limit. The channel then often empties its bypass head register
  // behind a deferred message of a stream just as that stream's next pool message arrives.
  task automatic run_pool_order();
    localparam int SEQUENCES = 15;
    rob_message sequence_messages [PORTS][SEQUENCES][12];
    int passed;
    bit driving;
    bit busy;
    longint deadline;

    spend_channel_credit();
    for (int p = 0; p < PORTS; p++) begin
      rx_budget[p] = 0;
      rx_mode[p] = RX_COUNT;
    end

    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < SEQUENCES; i++) begin
        bit [1:0] message_class;
        message_class = 2'((i + p) % 2);
        for (int k = 0; k < 12; k++) begin
          bit has_data;
          has_data = k == 1 || k == 2 || k == 3 || (k >= 8 && gen_random[p].chance(50));
          sequence_messages[p][i][k] = stream_message(p, message_class, i, has_data);
        end
        foreach (sequence_messages[p][i][k]) begin
          int order;
          order = k == 0 ? 1 : k == 1 ? 0 : k == 6 ? 7 : k == 7 ? 6 : k;
          send(sequence_messages[p][i][order], gen_random[p].below(7));
        end
      end
    end

    // sparse credit
    driving = 1;
    fork
      while (driving) begin
        for (int p = 0; p < PORTS; p++) begin
          int limit;
          int percent;
          limit = 1 + gen_random[p].below(4);
          percent = 30 + gen_random[p].below(61);
          if (rx_budget[p] == 0 && rx_outstanding[p] < limit && gen_random[p].chance(percent)) rx_budget[p] = 1;
        end
        @(negedge core_clk);
      end
    join_none

    deadline = now_ps() + 8000000;
    do begin
      wait_core(16);
      busy = model.outstanding() > 0;
      for (int p = 0; p < PORTS; p++) if (!sender_idle(p)) busy = 1;
    end while (busy && now_ps() < deadline);
    driving = 0;
    wait_core(2);
    for (int p = 0; p < PORTS; p++) rx_mode[p] = RX_FULL;
    wait_quiet(2000);

    passed = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < SEQUENCES; i++) begin
        rob_message filler;
        rob_message early;
        filler = sequence_messages[p][i][6];
        early = sequence_messages[p][i][7];
        if (filler.released && early.released && early.release_ps[0] < filler.release_ps[0]) begin
          fail($sformatf("pool_order: %s%s left before %s", early.name(), early.from_pool ? " from the pool" : "", filler.name()));
        end else begin
          passed++;
        end
      end
    end
    $display("pool_order: %0d of %0d sequences released E+6 before E+7", passed, PORTS * SEQUENCES);
    check_counters();
  endtask

  initial begin
    wait (run_started);
    if (test_name == "pool_order") begin
      run_pool_order();
      run_finished = 1;
    end
  end

  function automatic bit [31:0] inject_value(int kind, int bit_index);
    bit [31:0] value;
    value = 32'(bit_index & 63);
    value[6] = kind == ECC_SINGLE;
    value[7] = kind == ECC_DOUBLE;
    return value;
  endfunction

  task automatic inject_ecc(int kind, int bit_index);
    bit [31:0] value;
    value = inject_value(kind, bit_index);
    ring_write(8, REG_ECC_INJECT, value);

    // read back in consecutive ring cycles
    expect_register(8, REG_ECC_INJECT, 32'hff, value);
    expect_register(8, REG_ECC_INJECT, 32'hff, value);
    check_registers();
    wait_ring(24);
  endtask

  task automatic run_errors();
    rob_message message;
    rob_message early;
    rob_message filler;
    int far_stream;
    longint far_ps;
    bit [7:0] base;

    for (int p = 1; p < PORTS; p++) begin
      traffic(p, 25, 10, 40, 30);
      gen_enable[p] = 1;
    end

    // crc error, then the same message again
    message = stream_message(0, REQUEST, 1, 1);
    message.bad_crc = 1;
    message.build(bench_random);
    send(message);
    next_seq[0][2] = message.seq;
    send(stream_message(0, REQUEST, 1, 1));

    // framing: a header before the last data beat, then a data beat with no message open
    message = stream_message(0, REQUEST, 1, 1);
    message.cut_after = 3;
    send(message);
    next_seq[0][2] = message.seq;
    send(stream_message(0, REQUEST, 1, 0));
    message = stream_message(0, REQUEST, 1, 1);
    message.stray = 1;
    send(message, 2);
    next_seq[0][2] = message.seq;
    send(stream_message(0, REQUEST, 1, 0), 2);

    // duplicate of a held message, then its fillers
    base = next_seq[0][2];
    send(make_message(0, REQUEST, 1, base + 2, 1, bench_random));
    send(make_message(0, REQUEST, 1, base + 2, 0, bench_random));
    send(make_message(0, REQUEST, 1, base, 0, bench_random));
    send(make_message(0, REQUEST, 1, base + 1, 1, bench_random));
    next_seq[0][2] = base + 3;

    // stale
    send(make_message(0, REQUEST, 1, base - 1, 0, bench_random));
    send(make_message(0, REQUEST, 1, base - 100, 1, bench_random));

    // class 3, and a source beyond STREAMS / 2
    send(make_message(0, RESERVED, 3, 0, 1, bench_random));
    if (model.streams_per_port < 64) send(make_message(0, REQUEST, model.streams_per_port / 2, 0, 0, bench_random));
    send(response_message(0, 1, bench_random));
    wait_sent(0);

    // pool ecc: nothing else may write the pool between the injection and the held header
    expect_register(8, REG_ECC_INJECT, 32'hff, 32'h0);
    expect_register(8, REG_ECC_INJECT, 32'hff, 32'h0);
    check_registers();
    for (int pattern = 0; pattern < 2; pattern++) begin
      wait_quiet(2500);
      inject_ecc(pattern == 0 ? ECC_SINGLE : ECC_DOUBLE, 40 + 7 * pattern);
      filler = stream_message(0, REQUEST, 4, 1);
      early = stream_message(0, REQUEST, 4, 0);
      early.ecc_expect = pattern == 0 ? ECC_SINGLE : ECC_DOUBLE;
      model.count_top(pattern == 0 ? ECC_CORRECTED : ECC_UNCORRECTABLE, 1, 1);
      send(early);
      wait_sent(0);
      wait_decided();
      send(filler);
      wait_quiet(2000);
      expect_register(8, REG_ECC_INJECT, 32'hff, inject_value(pattern == 0 ? ECC_SINGLE : ECC_DOUBLE, 40 + 7 * pattern));
      check_registers();
    end

    // no free slot: 150 early arrivals against 16 own and 128 shared slots
    model.slot_tracking = 1;
    for (int s = 0; s < 10; s++) begin
      for (int i = 1; i <= 15; i++) send(make_message(0, REQUEST, 10 + s, next_seq[0][2 * (10 + s)] + 8'(i), 0, bench_random));
    end
    wait_sent(0);
    wait_decided();
    model.slot_tracking = 0;
    for (int s = 0; s < 10; s++) send(make_message(0, REQUEST, 10 + s, next_seq[0][2 * (10 + s)], 0, bench_random));
    for (int s = 0; s < 10; s++) next_seq[0][2 * (10 + s)] = model.expected(0, 2 * (10 + s));
    wait_quiet(2500);

    // far ahead on a stream of its own, left for a short timer, after which any number is in order
    set_gap_timer(31, 4);
    far_stream = 2 * 2 + 1;
    send(make_message(0, SNOOP, 2, next_seq[0][far_stream] + 20, 0, bench_random));
    wait_sent(0);
    far_ps = now_ps();
    while (now_ps() < far_ps + 2 * gap_timeout_ps(31, 4)) wait_core(16);
    model.settle_timers(0);
    send(make_message(0, SNOOP, 2, 8'd77, 1, bench_random));
    send(make_message(0, SNOOP, 2, 8'd78, 0, bench_random));
    wait_quiet(2000);
    check_counters();
  endtask

  task automatic run_reset_core();
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 35, 10, 40, 10);
      gen_enable[p] = 1;
    end
    wait_ns(500 + bench_random.below(200));
    core_reset(200, 1);
    check_after_core_reset();
    wait_ns(500);
    wait_quiet(2500);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_mode[p] == RX_ONE) fail($sformatf("channel %0d never used the credit returned in the first cycle after reset", p));
    end
    check_counters();
    run_reset_core_backlog();
    check_counters();
  endtask

  // link 0 fills its FIFO behind a channel without credit, in units of a response with data and
  // three without. a core reset ends with the first data beat of a unit in the head register, and a
  // second one starts three cycles later. no message committed before the resets may leave.
  task automatic run_reset_core_backlog();
    rob_message units [$];
    rob_message beat_message [$];
    int beat_index [$];
    rob_message kept [$];
    int sent;
    int window;
    int phase;
    int first_cycles;
    int second_cycles;
    longint deadline;

    // enough units to use up the credit that the channel holds, fill the top's queues and the FIFO
    rx_mode[0] = RX_NONE;
    for (int u = 0; u < 32; u++) begin
      units.push_back(response_message(0, 1, bench_random));
      for (int i = 0; i < 3; i++) units.push_back(response_message(0, 0, bench_random));
    end
    foreach (units[i]) begin
      for (int k = 0; k < units[i].length; k++) begin
        beat_message.push_back(units[i]);
        beat_index.push_back(k);
      end
      send(units[i]);
    end

    // the FIFO is full once the link has had no credit for a while
    wait_ns(1500);
    sent = beat_message.size();
    foreach (tx_queue[0][i]) sent -= tx_queue[0][i].length;
    if (tx_current[0] != null) sent -= tx_current[0].length - tx_beat[0];
    window = sent - FIFO_ENTRIES;
    if (tx_credits[0] != 0 || tx_driven[0] != null || sender_idle(0) || window < 1) begin
      fail($sformatf("bench: link 0 did not fill its FIFO behind the held channel (%0d beats sent, %0d credits)", sent,
                     tx_credits[0]));
      return;
    end
    phase = 0;
    while (beat_message[window + phase].length != 5 || beat_index[window + phase] != 0) phase++;

    first_cycles = phase + 10;
    second_cycles = 12;

    // the partition is in reset from the fifth edge after the pin falls to the sixth after it rises, two
    // cycles more than the pin, so a pin high for three edges leaves it one cycle out of reset
    for (int p = 0; p < PORTS; p++) tx_pause[p] = 1;
    @(posedge core_clk);
    #(core_period_ps / 3 * 1ps);

    // every committed message that has not left, whole or cut, is dropped by the resets
    for (int b = 0; b < sent; b++) begin
      if (beat_index[b] == 0 && !beat_message[b].released) kept.push_back(beat_message[b]);
    end
    core_rst_n = 0;
    core_in_reset = 1;
    core_assert_ps = now_ps();
    core_zone = 1;
    model.core_reset();
    for (int p = 0; p < PORTS; p++) model.count(p, CRC_ERRORS, 0, 2);
    repeat (first_cycles - 2) @(posedge core_clk);
    #(core_period_ps / 3 * 1ps);
    core_rst_n = 1;
    repeat (3) @(posedge core_clk);
    #(core_period_ps / 3 * 1ps);
    core_rst_n = 0;
    core_assert_ps = now_ps();
    repeat (second_cycles - 2) @(posedge core_clk);
    #(core_period_ps / 3 * 1ps);
    core_rst_n = 1;
    core_in_reset = 0;
    model.close_uncertain();
    release_receivers_after_reset(RX_FULL);
    rx_mode[0] = RX_FULL;
    core_zone = 0;

    if (kept.size() == 0) fail("bench: no committed message waiting at the core resets");
    for (int p = 0; p < PORTS; p++) begin
      tx_current[p] = null;
      tx_await_credit[p] = 1;
      tx_pause[p] = 0;
    end
    $display("reset_core: core resets of %0d and %0d cycles on a backlog of %0d beats, %0d messages committed",
             first_cycles, second_cycles, FIFO_ENTRIES, kept.size());

    wait_ns(2000);
    foreach (kept[i]) begin
      if (kept[i].released) begin
        fail($sformatf("%s was committed in the link FIFO before the core resets, but left after them",
                       kept[i].name()));
      end
    end
    wait_quiet(2500);
  endtask

  task automatic run_reset_link();
    rob_message message;
    longint stall_deadline;
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 30, 10, 50, 0);
      gen_enable[p] = 1;
    end
    wait_ns(200);

    // link 3 with its FIFO full behind a stalled channel, in order so that nothing waits in the pool
    gen_hold_pct[3] = 0;
    flush_generator(3);
    wait_ns(200);
    rx_mode[3] = RX_NONE;
    wait_ns(300);
    stall_deadline = now_ps() + 3000000;
    while (now_ps() - tx_last_beat_ps[3] < 16 * 1000 && now_ps() < stall_deadline) @(posedge lnk_clk[3]);
    if (now_ps() - tx_last_beat_ps[3] < 16 * 1000) fail("link 3 kept sending with its channel stalled");
    #(300 * 1ps);
    link_reset(3, 20);
    wait_ns(100);
    rx_mode[3] = RX_FULL;
    wait_ns(200);
    if (tx_await_credit[3]) fail("link 3 returned no credit after its reset");

    // link 5 with a message half sent
    tx_pause[5] = 1;
    while (tx_current[5] != null) @(posedge lnk_clk[5]);
    repeat (16) @(posedge lnk_clk[5]);
    message = stream_message(5, SNOOP, 30 % (model.streams_per_port / 2), 1);
    tx_queue[5].push_front(message);
    tx_pause[5] = 0;
    do begin
      @(posedge lnk_clk[5]);
      #(300 * 1ps);
    end while (!(tx_current[5] == message && tx_beat[5] == 3));
    link_reset(5, 20);
    wait_ns(200);
    if (tx_await_credit[5]) fail("link 5 returned no credit after its reset");
    wait_quiet(2500);
    check_counters();
  endtask

  task automatic run_reset_ring();
    int ticket;
    bit [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 30, 10, 40, 0);
      gen_enable[p] = 1;
    end
    set_gap_timer(511, 32);
    expect_register(6, REG_GAP_TICK, 32'hffff, 32'd511);
    ring_write(8, REG_ECC_INJECT, 32'h2d);
    expect_register(8, REG_ECC_INJECT, 32'hff, 32'h2d);
    check_registers();
    wait_ns(300);
    ring_reset(12);

    // a packet in the first cycle after the reset, to the last station on the ring
    wait_ring(RESET_RELEASE_CYCLES - 1);
    ticket = ring_post(0, 7, REG_PORT_ID, 0);
    ring_wait(ticket, data);
    if (data[3:0] != 4'd7) fail($sformatf("first packet after the ring reset read PORT_ID %h", data));
    for (int p = 0; p < PORTS; p++) begin
      expect_register(p, REG_GAP_TICK, 32'hffff, 32'h00ff);
      expect_register(p, REG_GAP_LIMIT, 32'h3f, 32'h10);
    end
    expect_register(8, REG_ECC_INJECT, 32'hff, 32'h0);
    expect_register(8, REG_ECC_INJECT, 32'hff, 32'h0);
    check_registers();
    wait_ns(300);
    wait_quiet(2500);
    check_counters();

    // a ring reset leaves the counters and their ring copies alone: with one early message held
    // on each of six streams, FREE_SLOTS stays at 250, and the reads from the first packet taken
    // after each ring reset return it
    for (int p = 0; p < PORTS; p++) gen_enable[p] = 0;
    begin
      rob_message held_filler [6];
      int tickets [$];
      for (int i = 0; i < 6; i++) begin
        held_filler[i] = stream_message(i, REQUEST, 3, 0);
        send(stream_message(i, REQUEST, 3, 1));
      end
      for (int i = 0; i < 6; i++) wait_sent(i);
      wait_ns(300);
      expect_register(8, REG_FREE_SLOTS, 32'h1ff, 32'd250);
      check_registers();
      for (int round = 0; round < 3; round++) begin
        // a packet posted after a ring edge is driven at the next edge and taken at the one
        // after, so the first is taken at ring edge 7 after the pin rises
        ring_reset(8 + bench_random.below(13));
        wait_ring(FIRST_RING_EDGE - 2);
        #(1000 * 1ps);
        tickets.delete();
        tickets.push_back(ring_post(0, 8, REG_FREE_SLOTS, 0));
        for (int p = 0; p < PORTS; p++) tickets.push_back(ring_post(0, p, REG_FIRST_COUNTER + 8'(RX_MESSAGES), 0));
        tickets.push_back(ring_post(0, 8, REG_FREE_SLOTS, 0));
        foreach (tickets[i]) begin
          ring_wait(tickets[i], data);
          if ((i == 0 || i == PORTS + 1) && data !== 32'd250) begin
            fail($sformatf("FREE_SLOTS read %0d in packet %0d after ring reset %0d, with 250 slots free throughout",
                           data, i, round));
          end
        end
      end
      for (int i = 0; i < 6; i++) send(held_filler[i]);
    end
    wait_quiet(2500);
    check_counters();
  endtask

  // counters that move early in a long ring reset and are then still for more than 16 ring
  // cycles are read right from the first packet that the ring takes after it: FREE_SLOTS at the
  // top and RX_MESSAGES of every port, read back to back from ring edge 7, three resets in a row
  task automatic run_reset_ring_moving();
    rob_message fillers [$];
    int held_link [3];
    int held_total;
    longint last_sent_ps;
    bit [31:0] data;
    int tickets [$];
    for (int p = 0; p < PORTS; p++) gen_enable[p] = 0;
    for (int p = 0; p < PORTS; p++) ring_write(p, REG_GAP_LIMIT, 32'd0);
    wait_ring(24);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 3; i++) send(response_message(p, 0, bench_random));
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_ns(300);
    expect_register(8, REG_FREE_SLOTS, 32'h1ff, 32'd256);
    check_registers();

    // a different link holds messages in each reset, so that no stream is used twice
    held_link[0] = bench_random.below(PORTS);
    held_link[1] = (held_link[0] + 1 + bench_random.below(PORTS - 1)) % PORTS;
    do held_link[2] = bench_random.below(PORTS); while (held_link[2] == held_link[0] || held_link[2] == held_link[1]);
    held_total = 0;
    for (int round = 0; round < 3; round++) begin
      int length;
      int held;
      length = 44 + bench_random.below(17);
      held = 3 + bench_random.below(6);
      // the pin falls just after a ring edge and rises just after the length-th edge after it, as in
      // ring_reset, with the messages queued in between
      @(posedge ring_clk);
      #(1000 * 1ps);
      ring_rst_n = 0;
      ring_assert_ps = now_ps();

      // in the reset's first ring cycles: messages one ahead of their streams' expected numbers
      // on one link, each held in the pool, and 2 + n responses on every link n
      for (int i = 0; i < held; i++) begin
        bit [1:0] message_class;
        message_class = i % 2 == 0 ? REQUEST : SNOOP;
        fillers.push_back(stream_message(held_link[round], message_class, i / 2, 0));
        send(stream_message(held_link[round], message_class, i / 2, 0));
      end
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 2 + p; i++) send(response_message(p, 0, bench_random));
      end
      held_total += held;
      for (int p = 0; p < PORTS; p++) wait_sent(p);
      last_sent_ps = now_ps();

      // the counters are still from here on; the commit follows the last beat within a few
      // link cycles, so more than 16 ring cycles of the reset must be left
      if (ring_assert_ps + longint'(length - 20) * longint'(RING_PERIOD_PS) < last_sent_ps) begin
        fail($sformatf("ring reset %0d: the messages were sent until %0d ps, too late in a reset from %0d ps of %0d ring cycles",
                       round, last_sent_ps, ring_assert_ps, length));
      end
      while (now_ps() < ring_assert_ps + longint'(length) * longint'(RING_PERIOD_PS) - 1000) @(posedge ring_clk);
      #(1000 * 1ps);
      ring_rst_n = 1;
      $display("ring reset from %0d to %0d ps", ring_assert_ps, now_ps());

      // a packet posted after a ring edge is driven at the next edge and taken at the one after,
      // so the first is taken at ring edge 7 after the pin rises
      wait_ring(FIRST_RING_EDGE - 2);
      #(1000 * 1ps);
      tickets.delete();
      tickets.push_back(ring_post(0, 8, REG_FREE_SLOTS, 0));
      for (int p = 0; p < PORTS; p++) tickets.push_back(ring_post(0, p, REG_FIRST_COUNTER + 8'(RX_MESSAGES), 0));
      tickets.push_back(ring_post(0, 8, REG_FREE_SLOTS, 0));
      foreach (tickets[i]) begin
        ring_wait(tickets[i], data);
        if (i == 0 || i == PORTS + 1) begin
          if (data[8:0] !== 9'(256 - held_total)) begin
            fail($sformatf("FREE_SLOTS read %0d in packet %0d after ring reset %0d, with %0d slots free since the reset's first ring cycles",
                           data[8:0], i, round, 256 - held_total));
          end
        end else begin
          if (model.counter_low[i - 1][RX_MESSAGES] != model.counter_high[i - 1][RX_MESSAGES]) begin
            fail($sformatf("port %0d RX_MESSAGES is not settled in the model after ring reset %0d", i - 1, round));
          end
          if (data[15:0] !== 16'(model.counter_low[i - 1][RX_MESSAGES])) begin
            fail($sformatf("port %0d RX_MESSAGES read %0d in packet %0d after ring reset %0d, with %0d committed since the reset's first ring cycles",
                           i - 1, data[15:0], i, round, model.counter_low[i - 1][RX_MESSAGES]));
          end
        end
      end

      // the ring reset returned GAP_LIMIT to its reset value, which the held messages must not see for long
      for (int p = 0; p < PORTS; p++) tickets.push_back(ring_post(1, p, REG_GAP_LIMIT, 0));
      foreach (tickets[i]) if (i > PORTS + 1) ring_wait(tickets[i], data);
      wait_ns(300);
    end
    foreach (fillers[i]) send(fillers[i]);
    wait_quiet(2500);
    check_counters();
  endtask

  task automatic run_pool_race();
    rob_message early;
    rob_message filler;
    // each port in turn races while the others send held messages with data at the full rate
    for (int racer = 0; racer < PORTS; racer++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (p != racer) begin
          traffic(p, 100, 0, 100, 0);
          gen_group_min[p] = 9;
          gen_group_max[p] = 9;
          gen_defer_max[p] = 0;
          gen_enable[p] = 1;
        end
      end
      wait_ns(300);
      for (int i = 0; i < 64; i++) begin
        int source;
        source = i % 8;
        filler = stream_message(racer, REQUEST, source, i % 4 >= 2);
        early = stream_message(racer, REQUEST, source, i % 3 == 2);
        send(early, bench_random.below(12));
        send(filler);
      end
      wait_sent(racer);
      wait_quiet(2500);
    end
    check_counters();

    // the same race on every port at once, with a held run on another stream that takes the
    // lower slots, so that the races move through every slot the port owns and on into shared ones
    for (int round = 0; round < 4; round++) begin
      rob_message run_filler [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        run_filler[p] = stream_message(p, SNOOP, 20 + round, 0);
        for (int i = 0; i < 4 * round; i++) send(stream_message(p, SNOOP, 20 + round, i % 4 == 3));
        for (int i = 0; i < 8; i++) begin
          int source;
          source = 8 + (i + p) % 8;
          filler = stream_message(p, REQUEST, source, i % 4 == 2);
          early = stream_message(p, REQUEST, source, i % 3 == 2);
          send(early, gen_random[p].below(12));
          send(filler);
        end
      end
      for (int p = 0; p < PORTS; p++) send(run_filler[p]);
      wait_quiet(2500);
    end
    check_counters();
  endtask

  task automatic run_window_reuse();
    for (int p = 1; p < PORTS; p++) begin
      traffic(p, 20, 10, 40, 20);
      gen_enable[p] = 1;
    end
    for (int round = 0; round < 3; round++) begin
      int waiting_source;
      int reuse_source;
      rob_message waiting_filler;
      rob_message reuse_filler;
      rob_message second_filler;
      waiting_source = 2 * round;
      reuse_source = 2 * round + 1;
      waiting_filler = stream_message(0, REQUEST, waiting_source, 0);
      for (int i = 0; i < 15; i++) send(stream_message(0, REQUEST, waiting_source, 1));
      reuse_filler = stream_message(0, REQUEST, reuse_source, round == 2);
      for (int i = 0; i < 15; i++) send(stream_message(0, REQUEST, reuse_source, round == 1 && i % 2 == 0));
      wait_sent(0);
      wait_decided();

      // the second stream's new early arrivals take positions its queued run still points through
      send(waiting_filler);
      send(reuse_filler);
      second_filler = stream_message(0, REQUEST, reuse_source, 0);
      for (int i = 0; i < 14; i++) send(stream_message(0, REQUEST, reuse_source, i % 3 == 0));
      send(second_filler, 20);
      wait_quiet(2500);
    end

    // the pipeline model's counterexample: 1 held, its filler 0, then 17 on the next
    // read, at the position that 1's pointer still holds
    begin
      rob_message reuse [$];
      for (int i = 0; i < 18; i++) reuse.push_back(stream_message(0, SNOOP, 12, i % 4 == 1));
      send(reuse[1]);
      send(reuse[0]);
      send(reuse[17]);
      for (int i = 2; i < 17; i++) send(reuse[i]);
      wait_quiet(2500);
    end
    check_counters();
  endtask

  task automatic run_exhaustion();
    int others;
    longint wait_until;
    for (int p = 1; p < PORTS; p++) begin
      traffic(p, 0, 10, 50, 0);
      gen_enable[p] = 1;
    end
    wait_ns(300);
    for (int p = 0; p < PORTS; p++) stall_cycles[p] = 0;
    measuring = 1;

    // ten streams of port 0 each send 1 to 15 ahead of 0
    model.slot_tracking = 1;
    for (int s = 0; s < 10; s++) begin
      for (int i = 1; i <= 15; i++) send(make_message(0, REQUEST, s, 8'(i), 0, bench_random));
    end
    wait_sent(0);
    wait_decided();
    model.slot_tracking = 0;
    if (model.counter_low[0][DROP_NO_SLOT] != 6) fail("bench: exhaustion did not predict six drops");

    // the first filler's stream is draining when its next message finds no slot
    send(make_message(0, REQUEST, 0, 8'd0, 0, bench_random));
    send(make_message(0, REQUEST, 0, 8'd16, 1, bench_random));
    for (int s = 1; s < 10; s++) send(make_message(0, REQUEST, s, 8'd0, 0, bench_random));
    wait_sent(0);
    wait_until = now_ps() + 1500000;
    while (model.outstanding_port(0) > 0 && now_ps() < wait_until) wait_core(16);

    // the dropped ones again, now in order
    for (int i = 10; i <= 15; i++) send(make_message(0, REQUEST, 9, 8'(i), 0, bench_random));
    wait_sent(0);
    measuring = 0;
    others = 0;
    for (int p = 1; p < PORTS; p++) others += stall_cycles[p];
    if (others > 0) fail($sformatf("other links stalled %0d cycles while port 0 exhausted the pool", others));
    wait_quiet(2500);
    check_counters();
  endtask

  task automatic run_credit_stall();
    rob_message early;
    rob_message filler;
    rob_message fillers [PORTS];
    rob_message run_fillers [PORTS];
    longint wait_until;
    set_gap_timer(7, 4);
    model.expiry_allowed[6] = 1;

    // every channel but 6 has had no credit since reset and now has a beat waiting, behind which
    // two gaps stay open for many timeouts, one of them before a run of 15
    for (int p = 0; p < PORTS; p++) begin
      if (p == 6) continue;
      send(stream_message(p, REQUEST, 1, 1));
      fillers[p] = stream_message(p, 2'(p % 2), 2, 0);
      send(stream_message(p, 2'(p % 2), 2, 1), 8);
      run_fillers[p] = stream_message(p, REQUEST, 3, 0);
      for (int i = 0; i < 15; i++) send(stream_message(p, REQUEST, 3, 0));
    end

    // port 6 has credit, so its timer runs out
    send(stream_message(6, SNOOP, 3, 0));
    begin
      rob_message lost;
      lost = stream_message(6, SNOOP, 3, 0);
      send(stream_message(6, SNOOP, 3, 1), 4);
      wait_sent(6);
      for (int p = 0; p < PORTS; p++) wait_sent(p);
      wait_until = now_ps() + 12 * gap_timeout_ps(7, 4);
      while (now_ps() < wait_until) wait_core(32);
      model.settle_timers(6);
      send(lost);
    end
    // the fillers queue in the top behind the blocked message and two more, so that the filler
    // of the single message waits in the seventh entry while its run heads the pool lane, and
    // the run of 15 fills the read queue while the lane has no room
    for (int p = 0; p < PORTS; p++) begin
      if (p == 6) continue;
      send(stream_message(p, REQUEST, 9, 0));
      send(stream_message(p, REQUEST, 10, 0));
      send(fillers[p]);
      send(run_fillers[p]);
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_ns(200);

    // a few credits, fewer than the beats waiting, are used exactly
    for (int p = 0; p < PORTS; p++) begin
      if (p == 6) continue;
      rx_beats[p] = 0;
      rx_budget[p] = 1 + p % 4;
      rx_mode[p] = RX_COUNT;
    end
    wait_core(64);
    for (int p = 0; p < PORTS; p++) begin
      if (p != 6 && rx_beats[p] != 1 + p % 4) begin
        fail($sformatf("channel %0d sent %0d beats on %0d credits with more beats waiting", p, rx_beats[p], 1 + p % 4));
      end
      rx_mode[p] = RX_FULL;
    end
    wait_quiet(2500);

    // channel 6 is given more credit than it can hold while idle, then sends exactly 127 beats of
    // a longer backlog and stops with a beat waiting, and a gap opened behind it stays open
    model.expiry_allowed[6] = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (p != 6) begin
        traffic(p, 0, 20, 40, 40);
        gen_enable[p] = 1;
      end
    end
    wait_until = now_ps() + 1000000;
    while (rx_outstanding[6] < CHANNEL_CREDIT_MAX && now_ps() < wait_until) wait_core(8);
    wait_core(8);
    rx_budget[6] = 8;
    rx_mode[6] = RX_COUNT;
    wait_core(16);
    rx_beats[6] = 0;
    for (int i = 0; i < 25; i++) send(stream_message(6, REQUEST, 4, 1));
    for (int i = 0; i < 3; i++) send(stream_message(6, REQUEST, 4, 0));
    filler = stream_message(6, SNOOP, 5, 0);
    early = stream_message(6, SNOOP, 5, 0);
    send(early);
    wait_sent(6);
    wait_core(200);
    if (rx_beats[6] != CHANNEL_CREDIT_MAX) begin
      fail($sformatf("channel 6 sent %0d beats after it was given %0d credits", rx_beats[6], CHANNEL_CREDIT_MAX + 8));
    end
    wait_until = now_ps() + 12 * gap_timeout_ps(7, 4);
    while (now_ps() < wait_until) wait_core(32);
    send(filler);
    wait_sent(6);
    rx_mode[6] = RX_FULL;
    wait_quiet(2500);
    check_counters();

    // a bypass message beside six deferred beats, with expiry off so that only credit decides
    set_gap_timer(0, 0);
    run_deferred_room();
  endtask

  // a gap is measured from the pin edge of the first early message's last beat to the first beat of
  // the released run. The prescaler runs freely, so the first tick can come in the first cycle of the gap.
  // later_beats counts the beats of other messages that can take the channel before the run.
  longint expiry_slack_worst_ps;
  rob_message expiry_worst;

  function automatic void check_expiry_time(rob_message first, int tick, int limit, int later_beats);
    longint start_ps;
    longint elapsed_ps;
    longint earliest_ps;
    longint latest_ps;
    start_ps = first.pin_ps[first.length - 1];
    elapsed_ps = first.release_ps[0] - start_ps;
    earliest_ps = longint'(limit - 1) * longint'(tick + 1) * core_period_ps;
    latest_ps = longint'(limit) * longint'(tick + 1) * core_period_ps + LINK_PIPE_EDGES * longint'(LINK_PERIOD_PS + 0.5)
              + (SYNC_READ_EDGES + HELD_CYCLES + EXPIRY_CYCLES + later_beats) * core_period_ps;
    if (!first.released || first.filler != first) begin
      fail($sformatf("%s was not released by its gap timer", first.name()));
    end else if (elapsed_ps < earliest_ps) begin
      fail($sformatf("gap of %s expired after %0d ps, before %0d ticks of %0d cycles (%0d ps)", first.name(), elapsed_ps, limit - 1,
                     tick + 1, earliest_ps));
    end else if (elapsed_ps > latest_ps) begin
      fail($sformatf("gap of %s expired after %0d ps, later than %0d ticks of %0d cycles allow (%0d ps)", first.name(), elapsed_ps,
                     limit, tick + 1, latest_ps));
    end else begin
      $display("resync: gap of %s released after %0d core cycles, limit %0d x %0d", first.name(), elapsed_ps / core_period_ps,
               limit, tick + 1);
    end
    if (first.released && (expiry_worst == null || latest_ps - elapsed_ps < expiry_slack_worst_ps)) begin
      expiry_slack_worst_ps = latest_ps - elapsed_ps;
      expiry_worst = first;
    end
  endfunction

  function automatic void report_expiry_slack(string label);
    if (expiry_worst != null) begin
      $display("%s: worst gap expiry %0d ps inside its bound (%s)", label, expiry_slack_worst_ps, expiry_worst.name());
    end
  endfunction

  // timers that reach the limit in one cycle give one expiry a cycle in a port without arrivals, and
  // each run is a single header on the same path to the channel, so the runs leave one a cycle
  function automatic void check_expiries_together(rob_message first [$]);
    rob_message order [$];
    longint step_ps;
    foreach (first[i]) begin
      if (!first[i].released || first[i].filler != first[i]) begin
        fail($sformatf("%s was not released by its gap timer", first[i].name()));
        return;
      end
      order.push_back(first[i]);
    end
    order.sort(message) with (message.release_ps[0]);
    for (int i = 1; i < order.size(); i++) begin
      step_ps = order[i].release_ps[0] - order[i - 1].release_ps[0];
      if (step_ps > core_period_ps + core_period_ps / 2) begin
        fail($sformatf("gap of %s expired with %0d others in one cycle but was released %0d ps after %s, more than a cycle",
                       order[i].name(), first.size() - 1, step_ps, order[i - 1].name()));
      end
    end
    $display("resync: %0d gaps that expired together released over %0d core cycles", first.size(),
             (order[order.size() - 1].release_ps[0] - order[0].release_ps[0]) / core_period_ps);
  endfunction

  // held messages wait in the window, where wait_quiet does not see them
  task automatic wait_released(rob_message first [$], int cycles);
    longint deadline;
    bit all_out;
    deadline = now_ps() + longint'(cycles) * core_period_ps;
    do begin
      wait_core(8);
      all_out = 1;
      foreach (first[i]) if (!first[i].released) all_out = 0;
    end while (!all_out && now_ps() < deadline);
  endtask

  task automatic run_expiry_timing();
    rob_message first [$];
    int streams;
    int beats;

    // one stream whose gap collects arrivals in every cycle of a one-cycle tick, so a lost tick shows
    set_gap_timer(0, 40);
    void'(stream_message(0, REQUEST, 0, 0));
    first.push_back(stream_message(0, REQUEST, 0, 0));
    send(first[0]);
    for (int i = 0; i < 11; i++) send(stream_message(0, REQUEST, 0, 0));
    wait_sent(0);
    wait_released(first, 200);
    wait_quiet(1000);
    check_expiry_time(first[0], 0, 40, 0);

    // every stream of every port alone in turn, each held header followed at a changing distance
    // by a response with data, whose last beat then passes in the cycle of the expiry in some turns
    set_gap_timer(0, 12);
    streams = model.streams_per_port;
    first.delete();
    for (int s = 0; s < streams; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        rob_message held;
        next_seq[p][s] = model.expected(p, s);
        void'(stream_message(p, 2'(s % 2), s / 2, 0));
        held = stream_message(p, 2'(s % 2), s / 2, 0);
        send(held, 26 - (s + p) % 8);
        send(response_message(p, 1, bench_random), (s + p) % 8);
        first.push_back(held);
      end
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_released(first, 200);
    wait_quiet(1000);
    foreach (first[i]) check_expiry_time(first[i], 0, 12, 5);

    // a longer tick, which the timer must count in whole ticks, on every stream of every port, a
    // quarter of the streams at a time, so that the held messages fit in the pool
    set_gap_timer(5, 12);
    streams = model.streams_per_port;
    for (int quarter = 0; quarter < 4; quarter++) begin
      first.delete();
      beats = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int s = quarter; s < streams; s += 4) begin
          if (s / 2 >= 4 && s / 2 <= 7) continue;
          void'(stream_message(p, 2'(s % 2), s / 2, 0));
          first.push_back(stream_message(p, 2'(s % 2), s / 2, s % 8 == 1));
          if (p == 0) beats += first[first.size() - 1].length;
          send(first[first.size() - 1]);
        end
      end
      for (int p = 0; p < PORTS; p++) wait_sent(p);
      wait_released(first, 400);
      wait_quiet(1000);
      foreach (first[s]) check_expiry_time(first[s], 5, 12, beats - first[s].length);
    end

    // six streams of one port expire in the same few cycles and their runs share the channel
    first.delete();
    set_gap_timer(0, 40);
    streams = 6;
    for (int s = 0; s < streams; s++) void'(stream_message(0, 2'(s % 2), 1 + s / 2, 0));
    for (int s = 0; s < streams; s++) begin
      first.push_back(stream_message(0, 2'(s % 2), 1 + s / 2, 0));
      send(first[s]);
    end
    beats = 0;
    for (int s = 0; s < streams; s++) begin
      send(stream_message(0, 2'(s % 2), 1 + s / 2, s % 3 == 0));
      send(stream_message(0, 2'(s % 2), 1 + s / 2, 0));
      beats += s % 3 == 0 ? 7 : 3;
    end
    wait_sent(0);
    wait_released(first, 200);
    wait_quiet(1000);
    foreach (first[s]) check_expiry_time(first[s], 0, 40, beats - (s % 3 == 0 ? 7 : 3));

    // duplicates of a held message, each behind a response, so that its stream's entry is read
    // into the decision stage afresh for each one, in cycles that all tick
    first.delete();
    set_gap_timer(0, 63);
    void'(stream_message(0, SNOOP, 0, 0));
    first.push_back(stream_message(0, SNOOP, 0, 0));
    send(first[0]);
    for (int i = 0; i < 25; i++) begin
      send(response_message(0, 0, bench_random));
      send(make_message(0, SNOOP, 0, first[0].seq, 0, bench_random));
    end
    wait_sent(0);
    wait_released(first, 200);
    wait_quiet(1000);
    check_expiry_time(first[0], 0, 63, 1);

    // every stream of one port starts its timer in one cycle, since a limit of 0 stops the timers
    first.delete();
    set_gap_timer(0, 0);
    streams = model.streams_per_port;
    for (int s = 0; s < streams; s++) void'(stream_message(0, 2'(s % 2), s / 2, 0));
    for (int s = 0; s < streams; s++) begin
      first.push_back(stream_message(0, 2'(s % 2), s / 2, 0));
      send(first[s]);
    end
    wait_sent(0);
    wait_core(40);
    set_gap_timer(0, 20);
    wait_released(first, 400);
    wait_quiet(1000);
    check_expiries_together(first);
    report_expiry_slack("resync");
  endtask

  // a skip whose run is still on the channel when the far drop resynchronizes the stream; once the
  // run has left, the next arrival must bypass the pool
  task automatic run_expiry_draining();
    bit [7:0] base;
    set_gap_timer(0, 16);
    for (int trial = 0; trial < 3; trial++) begin
      base = next_seq[0][2 * (1 + trial)];
      for (int i = 1; i <= 3; i++) send(make_message(0, REQUEST, 1 + trial, base + 8'(i), 1, bench_random));
      send(make_message(0, REQUEST, 1 + trial, base + 8'd20, 0, bench_random));
      wait_sent(0);
      wait_core(200);
      model.settle_timers(0);
      wait_quiet(1000);
      next_seq[0][2 * (1 + trial)] = base + 8'd40;
      send(stream_message(0, REQUEST, 1 + trial, 0));
      send(stream_message(0, REQUEST, 1 + trial, 1));
      wait_quiet(1000);
    end
  endtask

  task automatic run_resync();
    rob_message lost;
    longint resume_ps;


    set_gap_timer(15, 4);
    for (int p = 0; p < PORTS; p++) model.expiry_allowed[p] = 1;

    // seq 5 lost to a crc error, then a burst of 20
    for (int i = 0; i < 5; i++) send(stream_message(0, REQUEST, 4, i % 2));
    lost = stream_message(0, REQUEST, 4, 1);
    lost.bad_crc = 1;
    lost.build(bench_random);
    send(lost);
    for (int i = 0; i < 20; i++) send(stream_message(0, REQUEST, 4, i % 3 == 0));
    wait_sent(0);
    resume_ps = now_ps() + 3 * gap_timeout_ps(15, 4);
    while (now_ps() < resume_ps) wait_core(32);
    model.settle_timers(0);
    for (int i = 0; i < 5; i++) send(stream_message(0, REQUEST, 4, i % 2));
    wait_quiet(2500);
    check_counters();

    // the message model's counterexample: a skip, then a resync on the far drop alone,
    // then a late copy of the message that the skip released; the copy is stale
    begin
      rob_message first;
      rob_message held;
      rob_message copy;
      first = stream_message(0, REQUEST, 7, 0);
      first.bad_crc = 1;
      first.build(bench_random);
      held = stream_message(0, REQUEST, 7, 1);
      for (int i = 0; i < 18; i++) void'(stream_message(0, REQUEST, 7, 0));
      send(first);
      send(held);
      send(stream_message(0, REQUEST, 7, 0));
      wait_sent(0);
      resume_ps = now_ps() + 3 * gap_timeout_ps(15, 4);
      while (now_ps() < resume_ps) wait_core(32);
      model.settle_timers(0);
      copy = make_message(0, REQUEST, 7, held.seq, 1, bench_random);
      send(copy);
      send(stream_message(0, REQUEST, 7, 0));
      wait_quiet(2500);
      check_counters();
    end

    // a core reset that the senders do not follow
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 5; i++) send(stream_message(p, REQUEST, 5, 0));
      for (int i = 0; i < 40; i++) send(stream_message(p, SNOOP, 6, i % 4 == 0));
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    for (int p = 0; p < PORTS; p++) begin
      traffic(p, 0, 100, 50, 0);
      gen_enable[p] = 1;
    end
    wait_ns(100 + bench_random.below(50));
    core_reset(200, 0);
    for (int p = 0; p < PORTS; p++) gen_enable[p] = 0;
    check_after_core_reset();
    wait_quiet(2000);
    set_gap_timer(15, 4);
    for (int p = 0; p < PORTS; p++) begin
      send(stream_message(p, REQUEST, 5, 0));
      send(stream_message(p, REQUEST, 5, 1));
      send(stream_message(p, SNOOP, 6, 0));
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    resume_ps = now_ps() + 4 * gap_timeout_ps(15, 4);
    while (now_ps() < resume_ps) wait_core(32);
    for (int p = 0; p < PORTS; p++) model.settle_timers(p);
    for (int p = 0; p < PORTS; p++) begin
      send(stream_message(p, REQUEST, 5, 1));
      send(stream_message(p, SNOOP, 6, 0));
      send(stream_message(p, SNOOP, 6, 1));
    end
    wait_quiet(2500);
    for (int p = 0; p < PORTS; p++) begin
      if (rx_mode[p] == RX_ONE) fail($sformatf("channel %0d never used the credit returned in the first cycle after reset", p));
    end
    check_counters();

    // exact expiry times on streams that the sections above left untouched
    run_expiry_timing();
    run_expiry_draining();
    run_expiry_flood(16);
    check_counters();

    run_expiry_full_rate();
  endtask

  // The channel takes the bypass lane first, so a run can wait in the pool lane behind the in-order
  // stream's headers, at most 15 of them. Each beat that the channel sent in the cycles just before
  // the run is counted as one that went ahead of it.
  function automatic int channel_beats_before(int port, rob_message message);
    int beats;
    beats = 0;
    while (beats < 15 && channel_busy[port].exists(message.release_cycle[0] - 1 - beats)) beats++;
    return beats;
  endfunction

  // the copies must reach the pins one a link cycle behind the held message, and the last of them
  // after the run has left, so that the stream's own headers fill the decision at the tick. Gives
  // the time from the run's first beat to the last copy's pin edge.
  function automatic longint check_flood(rob_message held, rob_message flood [$]);
    longint link_ps;
    longint previous_ps;
    link_ps = longint'(LINK_PERIOD_PS + 0.5);
    previous_ps = held.pin_ps[0];
    foreach (flood[i]) begin
      if (flood[i].outcome != DROPPED || flood[i].drop_counter != DROP_STALE) begin
        fail($sformatf("copy %s of the held message was not dropped as stale", flood[i].name()));
      end
      if (flood[i].pin_ps[0] - previous_ps > link_ps + link_ps / 2) begin
        fail($sformatf("copy %s reached the pins %0d ps after the message before it, not back to back", flood[i].name(),
                       flood[i].pin_ps[0] - previous_ps));
      end
      previous_ps = flood[i].pin_ps[0];
    end
    if (held.released && previous_ps <= held.release_ps[0]) begin
      fail($sformatf("the copies of %s ended %0d ps before its run left, so they did not cover the expiry", held.name(),
                     held.release_ps[0] - previous_ps));
    end
    return previous_ps - held.release_ps[0];
  endfunction

  // The sender of a stream with a gap sends copies of its held message back to back from the gap
  // through the expiry. Each copy is a duplicate before the skip and stale after it, and the expiry
  // yields to the copies only once, so they must not hold it off. Every stream number is flooded on
  // one of the ports, eight ports at once, under the one-cycle tick and the limit already set; 48
  // copies last past the run of a limit of 16.
  task automatic run_expiry_flood(int limit);
    rob_message held [STREAM_COUNT];
    rob_message flood [STREAM_COUNT][$];
    rob_message first [$];
    longint margin_ps;
    longint least_ps;
    int streams;
    int port;

    expiry_worst = null;
    streams = model.streams_per_port;
    for (int s = 0; s < streams; s++) begin
      port = s % PORTS;
      next_seq[port][s] = model.expected(port, s);
      void'(stream_message(port, 2'(s % 2), s / 2, 0));
      held[s] = stream_message(port, 2'(s % 2), s / 2, 0);
      send(held[s]);
      for (int i = 0; i < 48; i++) begin
        flood[s].push_back(make_message(port, 2'(s % 2), s / 2, held[s].seq, 0, bench_random));
        send(flood[s][i]);
      end
      first.push_back(held[s]);
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    wait_released(first, 200);
    wait_quiet(1000);

    least_ps = 0;
    for (int s = 0; s < streams; s++) begin
      check_expiry_time(held[s], 0, limit, OWN_YIELD_CYCLES + channel_beats_before(s % PORTS, held[s]));
      margin_ps = check_flood(held[s], flood[s]);
      if (s == 0 || margin_ps < least_ps) least_ps = margin_ps;
    end
    $display("resync: %0d streams flooded with copies of their held message, the last copy at least %0d ps after the run",
             streams, least_ps);
    report_expiry_slack("expiry_flood");
  endtask

  // also the last part of the resync run, whose earlier parts leave every stream in sync and the links quiet
  task automatic run_expiry_full_rate();
    rob_message first [$];

    expiry_worst = null;
    for (int p = 0; p < PORTS; p++) model.expiry_allowed[p] = 1;

    // gaps on every fourth stream reach their limits one after another while another stream
    // arrives in order at the full link rate. Each expiry takes its decision cycle from a waiting
    // header, so the arrivals must not delay it.
    set_gap_timer(0, 40);
    for (int s = 3; s < model.streams_per_port; s += 4) begin
      next_seq[0][s] = model.expected(0, s);
      void'(stream_message(0, 2'(s % 2), s / 2, 0));
      first.push_back(stream_message(0, 2'(s % 2), s / 2, 0));
      send(first[first.size() - 1]);
      for (int i = 0; i < 7; i++) send(stream_message(0, REQUEST, 0, 0));
    end
    for (int i = 0; i < 60; i++) send(stream_message(0, REQUEST, 0, 0));
    wait_sent(0);
    wait_released(first, 200);
    wait_quiet(1000);
    foreach (first[i]) check_expiry_time(first[i], 0, 40, channel_beats_before(0, first[i]));

    report_expiry_slack("expiry_full_rate");
    check_counters();
  endtask

  // each run is a process of its own, which keeps the simulator's generated code in small pieces
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name != "workload" && test_name != "latency" && test_name != "drain" && test_name != "errors"
        && test_name != "reset_core" && test_name != "reset_link" && test_name != "reset_ring" && test_name != "reset_ring_moving" && test_name != "pool_race"
        && test_name != "window_reuse" && test_name != "exhaustion" && test_name != "credit_stall" && test_name != "resync"
        && test_name != "expiry_full_rate" && test_name != "busy_stream" && test_name != "workload_mix"
        && test_name != "deferred_room"
        && test_name != "pool_order") begin
      fail($sformatf("unknown test %s", test_name));
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      run_latency();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "drain") begin
      run_drain();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "errors") begin
      run_errors();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_link") begin
      run_reset_link();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      run_reset_ring_moving();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_ring_moving") begin
      run_reset_ring_moving();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "pool_race") begin
      run_pool_order();
      wait_quiet(2500);
      run_pool_race();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "window_reuse") begin
      run_window_reuse();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "exhaustion") begin
      run_exhaustion();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "credit_stall") begin
      run_credit_stall();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resync") begin
      run_resync();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "expiry_full_rate") begin
      run_expiry_full_rate();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "busy_stream") begin
      run_busy_stream();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload_mix") begin
      run_workload_mix();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "deferred_room") begin
      run_deferred_room();
      run_finished = 1;
    end
  end

  // the crc against the catalogue check value of "123456789", bit by bit and by table
  function automatic void crc_self_test();
    bit [7:0] text [$];
    bit [31:0] by_bits;
    bit [31:0] by_table;
    bit [127:0] beat;
    bit [7:0] bytes [$];
    string digits;
    digits = "123456789";
    for (int i = 0; i < digits.len(); i++) text.push_back(digits[i]);
    by_bits = 32'hffff_ffff;
    foreach (text[i]) for (int b = 7; b >= 0; b--) by_bits = crc_bit(by_bits, text[i][b]);
    by_table = crc_bytes(text);
    if (by_bits != 32'h0376_e6e7 || by_table != 32'h0376_e6e7) begin
      fail($sformatf("bench: CRC of \"123456789\" is %h by bits and %h by table, expected 0376e6e7", by_bits, by_table));
    end
    beat = bench_random.wide();
    for (int i = 15; i >= 0; i--) bytes.push_back(beat[8 * i +: 8]);
    if (crc_beat(32'hffff_ffff, beat) != crc_bytes(bytes)) fail("bench: CRC of a beat differs from its bytes' CRC");
  endfunction

  // watchdog, longer for the three long windows of the busy stream run and for the races of
  // every port in turn
  initial begin
    int limit_us;
    wait (clocks_go);
    limit_us = test_name == "busy_stream" ? 60 : test_name == "pool_race" ? 24 : 12;
    #(limit_us * 1us);
    fail($sformatf("watchdog: the run did not finish within %0d us of simulated time", limit_us));
    finish_run();
  end

  function automatic void finish_run();
    if (finishing) return;
    finishing = 1;
    if (model.errors > 0) begin
      $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  always @(posedge core_clk) begin
    if (model != null && model.errors >= model.error_limit) finish_run();
  end

  initial begin
    longint phase;

    // the design's assertions are held off until the power-up reset has reached every
    // register, since a netlist run starts from random or all-ones state, and each
    // assertion is otherwise disabled only while its own synchronized reset is low
    $assertoff;
    test_name = "workload";
    seed = 1;
    period_ns = 0.833;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    model = new();
    bench_random = new(64'(seed) * 64'd1000003 + 64'd7);
    next_id = 1;
    finishing = 0;
    checks_on = 0;
    measuring = 0;
    core_zone = 0;
    core_in_reset = 1;
    ring_assert_ps = 0;
    core_assert_ps = 0;
    ring_next_ticket = 0;
    ring_packets = 0;
    latency_worst_ps[0] = 0;
    latency_worst_ps[1] = 0;
    for (int p = 0; p < PORTS; p++) begin
      gen_random[p] = new(64'(seed) * 64'd7919 + 64'(p) * 64'd104729 + 64'd11);
      gen_enable[p] = 0;
      traffic(p, 0, 0, 0, 0);
      restart_senders(p);
      tx_current[p] = null;
      tx_driven[p] = null;
      tx_beat[p] = 0;
      tx_idle[p] = 0;
      tx_zone[p] = 0;
      tx_driven_beat[p] = 0;
      tx_credits[p] = 0;
      tx_pause[p] = 0;
      tx_await_credit[p] = 1;
      tx_last_beat_ps[p] = 0;
      stall_cycles[p] = 0;
      window_beats[p] = 0;
      window_cycles[p] = 0;
      rx_mode[p] = RX_IDLE;
      rx_outstanding[p] = 0;
      rx_budget[p] = 0;
      rx_beats[p] = 0;
      rx_open[p] = 0;
      rx_single_ps[p] = 0;
      rx_start_ps[p] = 0;
      link_assert_ps[p] = 0;
      lnk_rst_n[p] = 0;
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_write = 0;
    ring_in_ack = 0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    crc_self_test();

    // each link clock gets its own phase against the core clock
    for (int p = 0; p < PORTS; p++) begin
      phase = 100 + bench_random.below(int'(LINK_PERIOD_PS));
      link_phase_ps[p] = real'(phase);
    end
    core_period_ps = longint'(period_ns * 1000.0 + 0.5);
    clocks_go = 1;

    // every domain in reset together, so that the FIFO pointers start at zero
    wait_ns(60);
    @(posedge core_clk);
    #(core_period_ps / 3 * 1ps);
    $asserton;
    core_rst_n = 1;
    core_in_reset = 0;
    for (int p = 0; p < PORTS; p++) begin
      lnk_rst_n[p] = 1;
    end
    ring_rst_n = 1;
    for (int p = 0; p < PORTS; p++) rx_mode[p] = (test_name == "credit_stall" && p != 6) ? RX_NONE : RX_FULL;
    release_receivers_after_reset(RX_FULL);
    wait_ns(RESET_RELEASE_CYCLES * RING_PERIOD_PS / 1000.0);
    checks_on = 1;
    ring_identify();
    check_after_core_reset();

    run_started = 1;
    while (!run_finished) wait_core(64);

    model.final_check();
    $display("%s: %0d messages released, %0d ring packets, %0.1f us simulated", test_name, model.released_messages,
             ring_packets, real'(now_ps()) / 1.0e6);
    finish_run();
  end

endmodule
