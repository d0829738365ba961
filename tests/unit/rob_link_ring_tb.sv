module rob_link_ring_tb;
  import rob_pkg::*;

  localparam int RING_HALF = 2000;
  localparam int CORE_HALF = 417;
  localparam int LNK_HALF = 500;
  localparam logic [3:0] STATION = 4'd5;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic lnk_rst_n = 1'b0;
  logic ring_srst_n;
  logic core_srst_n;
  logic lnk_srst_n;

  logic        in_valid = 1'b0;
  logic        in_write = 1'b0;
  logic        in_ack = 1'b0;
  logic [11:0] in_addr = '0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_write;
  logic        out_ack;
  logic [11:0] out_addr;
  logic [31:0] out_data;

  logic [2:0]  link_events = '0;
  logic [5:0]  core_events = '0;
  logic [15:0] gap_tick;
  logic [5:0]  gap_limit;

  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #($urandom_range(1, 2 * LNK_HALF - 1));
    forever #(LNK_HALF) lnk_clk = !lnk_clk;
  end

  initial begin
    #($urandom_range(1, 2 * CORE_HALF - 1));
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  rob_reset_sync u_ring_reset (
    .clk    (ring_clk),
    .rst_n  (ring_rst_n),
    .srst_n (ring_srst_n)
  );

  rob_reset_sync u_core_reset (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .srst_n (core_srst_n)
  );

  rob_reset_sync u_lnk_reset (
    .clk    (lnk_clk),
    .rst_n  (lnk_rst_n),
    .srst_n (lnk_srst_n)
  );

  rob_port_ring #(.STREAMS(64)) u_ring (
    .ring_clk         (ring_clk),
    .ring_srst_n      (ring_srst_n),
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .lnk_clk          (lnk_clk),
    .lnk_srst_n       (lnk_srst_n),
    .station          (STATION),
    .ring_in_valid    (in_valid),
    .ring_in_write    (in_write),
    .ring_in_ack      (in_ack),
    .ring_in_addr     (in_addr),
    .ring_in_data     (in_data),
    .ring_out_valid   (out_valid),
    .ring_out_write   (out_write),
    .ring_out_ack     (out_ack),
    .ring_out_addr    (out_addr),
    .ring_out_data    (out_data),
    .rx_message       (link_events[0]),
    .crc_error        (link_events[1]),
    .reset_discard    (link_events[2]),
    .drop_stale       (core_events[0]),
    .drop_far         (core_events[1]),
    .drop_no_slot     (core_events[2]),
    .gap_skip         (core_events[3]),
    .resync           (core_events[4]),
    .drop_unsupported (core_events[5]),
    .gap_tick         (gap_tick),
    .gap_limit        (gap_limit)
  );

  int errors = 0;
  bit settled = 1'b0;

  always @(posedge ring_clk) begin
    if (settled && $isunknown({out_valid, out_write, out_ack, out_addr, out_data})) begin
      fail("unknown ring output");
    end
  end

  always @(posedge core_clk) begin
    if (settled && $isunknown({gap_tick, gap_limit})) begin
      fail("unknown configuration output");
    end
  end

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // event sources and their expected counts
  int link_count [3];
  int core_count [6];
  int link_rate = 0;
  int core_rate = 0;

  always @(posedge lnk_clk) begin
    for (int k = 0; k < 3; k++) begin
      link_events[k] <= 1'b0;
      if (lnk_srst_n && $urandom_range(1, 100) <= link_rate) begin
        link_events[k] <= 1'b1;
        link_count[k]++;
      end
    end
    if (!lnk_srst_n) begin
      link_count = '{default: 0};
    end
  end

  always @(posedge core_clk) begin
    for (int k = 0; k < 6; k++) begin
      core_events[k] <= 1'b0;
      if (core_srst_n && $urandom_range(1, 100) <= core_rate) begin
        core_events[k] <= 1'b1;
        core_count[k]++;
      end
    end
    if (!core_srst_n) begin
      core_count = '{default: 0};
    end
  end

  // ring access, driven on the falling edge and answered one ring cycle later
  task automatic ring_access(input logic write, input logic ack, input logic [11:0] addr,
                             input logic [31:0] data, output logic out_ack_seen,
                             output logic [31:0] result);
    @(negedge ring_clk);
    in_valid = 1'b1;
    in_write = write;
    in_ack = ack;
    in_addr = addr;
    in_data = data;
    @(negedge ring_clk);
    in_valid = 1'b0;
    if (!out_valid || out_write != write || out_addr != addr) begin
      fail($sformatf("packet to 0x%03h not forwarded intact: %b %b %03h", addr, out_valid, out_write, out_addr));
    end
    out_ack_seen = out_ack;
    result = out_data;
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] value);
    logic acked;
    ring_access(1'b0, 1'b0, {STATION, register}, 32'hdead_beef, acked, value);
    if (!acked) begin
      fail($sformatf("read of 0x%02h not acknowledged", register));
    end
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] value);
    logic        acked;
    logic [31:0] echo;
    ring_access(1'b1, 1'b0, {STATION, register}, value, acked, echo);
    if (!acked || echo != value) begin
      fail($sformatf("write of 0x%02h not acknowledged with its data", register));
    end
  endtask

  task automatic expect_register(input logic [7:0] register, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(register, value);
    if (value != expected) begin
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", register, value, expected));
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // core copy must follow within 16 ring cycles
  task automatic expect_core_config(input logic [15:0] tick, input logic [5:0] limit, input string name);
    int waited;
    waited = 0;
    while ((gap_tick != tick || gap_limit != limit) && waited < 16) begin
      @(posedge ring_clk);
      waited++;
    end
    if (gap_tick != tick || gap_limit != limit) begin
      fail($sformatf("%s: core copy 0x%04h/0x%02h, expected 0x%04h/0x%02h", name, gap_tick, gap_limit, tick, limit));
    end else begin
      $display("%s: core copy after %0d ring cycles", name, waited);
    end
  endtask

  // a counter read lies between the count 16 ring cycles earlier and the count now
  int link_history [17][3];
  int core_history [17][6];

  always @(posedge ring_clk) begin
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 3; k++) begin
        link_history[n][k] = link_history[n + 1][k];
      end
      for (int k = 0; k < 6; k++) begin
        core_history[n][k] = core_history[n + 1][k];
      end
    end
    for (int k = 0; k < 3; k++) begin
      link_history[16][k] = link_count[k];
    end
    for (int k = 0; k < 6; k++) begin
      core_history[16][k] = core_count[k];
    end
  end

  function automatic bit in_window(input int value, input int oldest, input int newest);
    logic [15:0] above;
    logic [15:0] span;
    above = 16'(value - oldest);
    span = 16'(newest - oldest);
    return above <= span;
  endfunction

  task automatic check_counters(input string name);
    logic [31:0] value;
    for (int k = 0; k < 3; k++) begin
      ring_read(8'h03 + 8'(k), value);
      if (value[31:16] != 0 || !in_window(int'(value), link_history[0][k], link_count[k])) begin
        fail($sformatf("%s: link counter %0d reads %0d, count %0d, 16 ring cycles ago %0d",
                       name, k, value, link_count[k], link_history[0][k]));
      end
    end
    for (int k = 0; k < 6; k++) begin
      ring_read(8'h06 + 8'(k), value);
      if (value[31:16] != 0 || !in_window(int'(value), core_history[0][k], core_count[k])) begin
        fail($sformatf("%s: core counter %0d reads %0d, count %0d, 16 ring cycles ago %0d",
                       name, k, value, core_count[k], core_history[0][k]));
      end
    end
  endtask

  initial begin
    logic        acked;
    logic [31:0] value;

    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    lnk_rst_n = 1'b0;
    ring_cycles(4);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    lnk_rst_n = 1'b1;
    @(posedge ring_srst_n);
    settled = 1'b1;

    // a packet in the first cycle after reset
    expect_register(8'h00, {16'h0, 8'd64, 4'h0, STATION});
    expect_register(8'h01, 32'h0000_00ff);
    expect_register(8'h02, 32'h0000_0010);
    expect_core_config(16'h00ff, 6'h10, "reset values");

    // other stations, served packets, missing registers
    ring_access(1'b0, 1'b0, {4'd3, 8'h01}, 32'h1234_5678, acked, value);
    if (acked || value != 32'h1234_5678) begin
      fail("packet to another station was changed");
    end
    ring_access(1'b0, 1'b1, {STATION, 8'h01}, 32'h1234_5678, acked, value);
    if (!acked || value != 32'h1234_5678) begin
      fail("packet already served was changed");
    end
    expect_register(8'h0c, 32'h0);
    expect_register(8'hff, 32'h0);
    ring_write(8'h00, 32'hffff_ffff);
    expect_register(8'h00, {16'h0, 8'd64, 4'h0, STATION});

    // configuration writes reach the core
    ring_write(8'h01, 32'hffff_1234);
    expect_register(8'h01, 32'h0000_1234);
    expect_core_config(16'h1234, 6'h10, "gap tick write");
    ring_write(8'h02, 32'h0000_00ea);
    expect_register(8'h02, 32'h0000_002a);
    expect_core_config(16'h1234, 6'h2a, "gap limit write");

    // counters under traffic
    link_rate = 30;
    core_rate = 30;
    for (int n = 0; n < 40; n++) begin
      ring_cycles($urandom_range(0, 5));
      check_counters("traffic");
    end
    link_rate = 0;
    core_rate = 0;
    ring_cycles(20);
    check_counters("settled");

    // wrap at 16 bits
    link_rate = 100;
    core_rate = 100;
    ring_cycles(16500);
    link_rate = 0;
    core_rate = 0;
    ring_cycles(20);
    if (link_count[0] < 65536 || core_count[0] < 65536) begin
      fail("counters did not pass 65535");
    end
    check_counters("wrapped");

    // core reset alone clears the core counters and keeps the configuration
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (6) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_srst_n);
    expect_core_config(16'h1234, 6'h2a, "after core reset");
    ring_cycles(16);
    check_counters("after core reset");
    for (int k = 0; k < 6; k++) begin
      if (core_count[k] != 0) begin
        fail("core counts expected at zero");
      end
    end

    // link reset alone
    @(posedge lnk_clk);
    lnk_rst_n <= 1'b0;
    repeat (6) @(posedge lnk_clk);
    lnk_rst_n <= 1'b1;
    @(posedge lnk_srst_n);
    ring_cycles(16);
    check_counters("after link reset");

    // ring reset alone, with traffic running
    link_rate = 20;
    core_rate = 20;
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    ring_cycles(3);
    ring_rst_n <= 1'b1;
    @(posedge ring_srst_n);
    expect_register(8'h01, 32'h0000_00ff);
    expect_core_config(16'h00ff, 6'h10, "after ring reset");
    ring_cycles(16);
    check_counters("after ring reset");
    link_rate = 0;
    core_rate = 0;

    if (errors == 0) begin
      $display("PASS rob_link_ring_tb seed %0d", seed);
    end else begin
      $fatal(1, "FAIL rob_link_ring_tb seed %0d with %0d errors", seed, errors);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $fatal(1, "FAIL rob_link_ring_tb time-out");
  end

endmodule
