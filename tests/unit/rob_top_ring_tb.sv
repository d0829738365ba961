module rob_top_ring_tb;
  import rob_pkg::*;

  localparam int RING_HALF = 2000;
  localparam int CORE_HALF = 417;
  localparam int ROUNDS = 200;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_srst_n;
  logic core_srst_n;

  int unsigned seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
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

  logic        in_valid = 1'b0;
  logic        in_write = 1'b0;
  logic        in_ack = 1'b0;
  logic [11:0] in_addr = '0;
  logic [31:0] in_data = '0;
  logic        stop_valid;
  logic        stop_write;
  logic        stop_ack;
  logic [11:0] stop_addr;
  logic [31:0] stop_data;
  logic        out_valid;
  logic        out_write;
  logic        out_ack;
  logic [11:0] out_addr;
  logic [31:0] out_data;
  logic        inject_armed;
  logic        inject_double;
  logic [5:0]  inject_bit;
  logic [4:0]  corrected_events = '0;
  logic [4:0]  uncorrectable_events = '0;
  logic [8:0]  free_slots = 9'd256;

  rob_top_ring dut (
    .ring_clk             (ring_clk),
    .ring_srst_n          (ring_srst_n),
    .core_clk             (core_clk),
    .core_srst_n          (core_srst_n),
    .ring_in_valid        (in_valid),
    .ring_in_write        (in_write),
    .ring_in_ack          (in_ack),
    .ring_in_addr         (in_addr),
    .ring_in_data         (in_data),
    .stop_valid           (stop_valid),
    .stop_write           (stop_write),
    .stop_ack             (stop_ack),
    .stop_addr            (stop_addr),
    .stop_data            (stop_data),
    .return_valid         (1'b0),
    .return_write         (1'b0),
    .return_ack           (1'b0),
    .return_addr          (12'd0),
    .return_data          (32'd0),
    .ring_out_valid       (out_valid),
    .ring_out_write       (out_write),
    .ring_out_ack         (out_ack),
    .ring_out_addr        (out_addr),
    .ring_out_data        (out_data),
    .inject_armed         (inject_armed),
    .inject_double        (inject_double),
    .inject_bit           (inject_bit),
    .inject_used          (1'b0),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events),
    .free_slots           (free_slots)
  );

  int errors = 0;

  task automatic fail(input string text);
    $display("FAIL %0t: %s", $time, text);
    errors++;
  endtask

  // core side: events, and a free count that wanders while the core runs and is full in reset
  int event_rate = 30;
  bit still = 1'b0;

  always @(posedge core_clk) begin
    for (int bank = 0; bank < 5; bank++) begin
      corrected_events[bank] <= $urandom_range(1, 100) <= event_rate;
      uncorrectable_events[bank] <= $urandom_range(1, 100) <= event_rate / 3;
    end
    if (!core_srst_n) begin
      free_slots <= 9'd256;
    end else if (still) begin
      free_slots <= 9'd250;
    end else if ($urandom_range(1, 4) == 1) begin
      free_slots <= 9'($urandom_range(16, 255));
    end
  end

  // every value that each counter had
  bit had_corrected [bit [15:0]];
  bit had_uncorrectable [bit [15:0]];
  bit had_free [bit [8:0]];

  initial begin
    had_corrected[16'd0] = 1'b1;
    had_uncorrectable[16'd0] = 1'b1;
    had_free[9'd256] = 1'b1;
  end

  always @(posedge core_clk) begin
    had_corrected[dut.corrected_count] = 1'b1;
    had_uncorrectable[dut.uncorrectable_count] = 1'b1;
    had_free[free_slots] = 1'b1;
  end

  // the holds stay still from the core's answer until the ring's next request reaches the core,
  // which covers the ring's copy, and they do so through a core reset
  bit watching = 1'b0;
  int unsigned hold_misses = 0;

  holds_still: assert property (@(posedge core_clk) disable iff (!watching)
    dut.status_request_core == dut.status_ack
      |=> $stable({dut.corrected_hold, dut.uncorrectable_hold, dut.free_hold}))
    else begin
      hold_misses++;
      if (hold_misses <= 4) begin
        fail($sformatf("holds changed while the ring may copy them (core reset %b)", core_srst_n));
      end
    end

  // ring reads of the three counters in every ring cycle once the ring is out of reset
  int unsigned reads = 0;
  int unsigned reads_in_reset = 0;
  int unsigned read_misses = 0;
  logic [7:0] read_register = 8'h02;

  always @(negedge ring_clk) begin
    in_valid <= ring_srst_n;
    in_write <= 1'b0;
    in_ack <= 1'b0;
    in_addr <= {TOP_STATION, read_register};
    read_register <= read_register == 8'h04 ? 8'h02 : read_register + 8'h01;
  end

  always @(negedge ring_clk) begin
    if (stop_valid === 1'b1 && stop_ack === 1'b1 && stop_write === 1'b0 && stop_addr[11:8] == TOP_STATION) begin
      bit known;
      reads++;
      if (!core_srst_n) begin
        reads_in_reset++;
      end
      case (stop_addr[7:0])
        8'h02: known = stop_data[31:16] == 0 && had_corrected.exists(stop_data[15:0]);
        8'h03: known = stop_data[31:16] == 0 && had_uncorrectable.exists(stop_data[15:0]);
        default: known = stop_data[31:9] == 0 && had_free.exists(stop_data[8:0]);
      endcase
      if ($isunknown(stop_data) || !known) begin
        read_misses++;
        if (read_misses <= 4) begin
          fail($sformatf("register %h read %h, a value its counter never had", stop_addr[7:0], stop_data));
        end
      end
    end
  end

  // with the counters still, a read right after a ring reset returns their values, since a ring
  // reset leaves the counters and their ring copies alone
  bit checking_still = 1'b0;
  int unsigned ring_cycles_out = 0;
  int unsigned still_reads = 0;
  int unsigned still_reads_early = 0;
  int unsigned still_misses = 0;

  always @(posedge ring_clk) begin
    ring_cycles_out <= !ring_srst_n ? 0 : ring_cycles_out + 1;
  end

  always @(negedge ring_clk) begin
    if (checking_still && stop_valid === 1'b1 && stop_ack === 1'b1 && stop_write === 1'b0
        && stop_addr[11:8] == TOP_STATION) begin
      logic [31:0] expected;
      case (stop_addr[7:0])
        8'h02: expected = {16'd0, dut.corrected_count};
        8'h03: expected = {16'd0, dut.uncorrectable_count};
        default: expected = 32'd250;
      endcase
      still_reads++;
      if (ring_cycles_out < 8) begin
        still_reads_early++;
      end
      if (stop_data !== expected) begin
        still_misses++;
        if (still_misses <= 4) begin
          fail($sformatf("register %h read %h in ring cycle %0d after a ring reset, its counter holds %h",
                         stop_addr[7:0], stop_data, ring_cycles_out, expected));
        end
      end
    end
  end

  // resets
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  int unsigned core_resets = 0;
  int unsigned ring_resets = 0;

  initial begin
    // power-up, both domains together
    repeat (10) @(negedge ring_clk);
    fork
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    join
    repeat (8) @(negedge ring_clk);
    watching = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      repeat ($urandom_range(20, 120)) @(negedge core_clk);

      // a core reset whose first edge falls in the window in which the ring may copy the holds:
      // a few core cycles after the core answered a request
      @(dut.status_ack);
      repeat ($urandom_range(0, 3)) @(negedge core_clk);
      case (round % 6)
        4: fork
             core_reset($urandom_range(8, 40));
             begin
               repeat ($urandom_range(0, 6)) @(negedge core_clk);
               ring_reset(8);
             end
           join
        5: ring_reset($urandom_range(8, 12));
        default: core_reset($urandom_range(8, 40));
      endcase
      if (round % 6 != 5) begin
        core_resets++;
      end
      if (round % 6 >= 4) begin
        ring_resets++;
      end
    end
    repeat (40) @(negedge ring_clk);

    // the counters held still, then ring resets of 8 to 20 cycles with reads from the first
    // packet taken after each
    event_rate = 0;
    still = 1'b1;
    repeat (40) @(negedge ring_clk);
    if (dut.corrected_count == 0 || dut.uncorrectable_count == 0) begin
      fail("the counters are still at their reset values before the ring resets");
    end
    checking_still = 1'b1;
    for (int k = 0; k < 12; k++) begin
      ring_reset($urandom_range(8, 20));
      repeat ($urandom_range(12, 30)) @(negedge ring_clk);
    end
    checking_still = 1'b0;
    $display("%0d reads with the counters still, %0d of them in the first 8 ring cycles after a ring reset, %0d wrong",
             still_reads, still_reads_early, still_misses);
    if (still_reads_early < 60) begin
      fail("too few reads right after the ring resets");
    end

    $display("%0d core resets, %0d ring resets, %0d reads (%0d in a core reset), %0d reads unknown to the counter, %0d hold changes in the window",
             core_resets, ring_resets, reads, reads_in_reset, read_misses, hold_misses);
    if (reads < 3000 || reads_in_reset < 300) begin
      fail("too few reads");
    end
    if (errors == 0) begin
      $display("PASS rob_top_ring_tb");
    end else begin
      $display("FAIL rob_top_ring_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    fail("watchdog");
    $finish;
  end

endmodule
