module rob_port_reset_tb;

  // clocks at their functional rates, each with its own phase
  logic core_clk = 1'b0;
  logic lnk_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4165 core_clk = !core_clk;

  initial begin
    #0.31;
    forever #0.49985 lnk_clk = !lnk_clk;
  end

  initial begin
    #1.13;
    forever #2.0 ring_clk = !ring_clk;
  end

  // design under test, idle apart from its resets
  logic         core_srst_n = 1'b0;
  logic         ring_srst_n = 1'b0;
  logic         lnk_rst_n = 1'b0;

  logic         beat_valid;
  logic         beat_pool;
  logic         beat_sop;
  logic         beat_eop;
  logic [2:0]   beat_index;
  logic [5:0]   beat_stream;
  logic [7:0]   beat_slot;
  logic [127:0] beat_data;
  logic         slot_take;
  logic         read_valid;
  logic [7:0]   read_slot;
  logic [5:0]   read_stream;
  logic         lnk_credit;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [11:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  rob_port dut (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .ring_srst_n    (ring_srst_n),
    .station        (4'd3),
    .beat_valid     (beat_valid),
    .beat_pool      (beat_pool),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_index     (beat_index),
    .beat_stream    (beat_stream),
    .beat_slot      (beat_slot),
    .beat_data      (beat_data),
    .beat_hold      (1'b0),
    .slot_valid     (1'b0),
    .slot_id        (8'd0),
    .slot_take      (slot_take),
    .read_valid     (read_valid),
    .read_slot      (read_slot),
    .read_stream    (read_stream),
    .read_hold      (1'b0),
    .pool_done      (1'b0),
    .channel_held   (1'b0),
    .lnk_clk        (lnk_clk),
    .lnk_rst_n      (lnk_rst_n),
    .lnk_rx_valid   (1'b0),
    .lnk_rx_sop     (1'b0),
    .lnk_rx_data    (128'd0),
    .lnk_credit     (lnk_credit),
    .ring_clk       (ring_clk),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (12'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // unknown outputs
  // scan_out is left out, because in functional use it carries the last flop of each chain, which
  // need not be reset.
  localparam int OUTPUTS = 9;

  bit          core_checking = 1'b0;
  bit          lnk_checking = 1'b0;
  bit          ring_checking = 1'b0;
  int unsigned failures = 0;
  int unsigned samples [string];
  int unsigned unknown [string];

  function automatic void check(string name, logic [127:0] value);
    samples[name]++;
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
    end
    if ($isunknown(value)) begin
      unknown[name]++;
      if (unknown[name] <= 2) begin
        $display("reset: %s is %h at %0.3f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      check("beat_valid", beat_valid);
      check("slot_take", slot_take);
      check("read_valid", read_valid);
      if (beat_valid === 1'b1) begin
        check("beat fields", {beat_pool, beat_sop, beat_eop, beat_index, beat_stream, beat_slot});
        check("beat_data", beat_data);
      end
      if (read_valid === 1'b1) begin
        check("read fields", {read_slot, read_stream});
      end
    end
  end

  always @(negedge lnk_clk) begin
    if (lnk_checking) begin
      check("lnk_credit", lnk_credit);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check("ring_out_valid", ring_out_valid);
      check("ring_out_write", ring_out_write);
      check("ring_out_ack", ring_out_ack);
      check("ring_out_addr", ring_out_addr);
      check("ring_out_data", ring_out_data);
    end
  end

  // resets
  // every reset is held for eight cycles of its clock, and the core and link resets together for
  // eight cycles of the slower link clock, the least that clears the FIFO pointers. core_srst_n and
  // ring_srst_n come from the top's synchronizers, so they change on their own clock.
  string fault;

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_srst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_srst_n = 1'b1;
  endtask

  task automatic lnk_reset(int cycles);
    @(negedge lnk_clk);
    lnk_rst_n = 1'b0;
    repeat (cycles) @(negedge lnk_clk);
    lnk_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_srst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_srst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("reset: fault %s", fault);
    if (fault == "x_reset") begin
      lnk_rst_n = 1'bx;
    end

    // power-up reset of every domain at once
    // checks start at the edges from which the top's pins take their first access
    fork
      begin
        repeat (fault == "short" ? 2 : 10) @(negedge core_clk);
        core_srst_n = 1'b1;
        repeat (7) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (fault == "short" ? 2 : 8) @(negedge lnk_clk);
        if (fault != "x_reset") begin
          lnk_rst_n = 1'b1;
        end
        repeat (5) @(posedge lnk_clk);
        lnk_checking = 1'b1;
      end
      begin
        repeat (8) @(negedge ring_clk);
        ring_srst_n = 1'b1;
        repeat (7) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join
    repeat (32) @(negedge core_clk);

    // each domain alone, with idle inputs after it
    core_reset(8);
    repeat (64) @(negedge core_clk);
    if (fault != "x_reset") begin
      lnk_reset(8);
    end
    repeat (64) @(negedge lnk_clk);
    ring_reset(8);
    repeat (32) @(negedge ring_clk);

    // verdict
    foreach (samples[name]) begin
      $display("reset: %s, %0d samples, %0d unknown", name, samples[name], unknown[name]);
      if (unknown[name] != 0) begin
        $error("%s was unknown in %0d of %0d samples", name, unknown[name], samples[name]);
        failures++;
      end
    end
    if (samples.size() < OUTPUTS) begin
      $error("only %0d of %0d outputs were sampled", samples.size(), OUTPUTS);
      failures++;
    end
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $error("watchdog: the reset sequence did not end");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
