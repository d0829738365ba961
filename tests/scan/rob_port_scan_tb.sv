module rob_port_scan_tb;

  localparam int CHAINS = 8;

  // shift clocks, 100 MHz on every domain, each with its own phase
  logic [9:0] clocks;

  for (genvar clock = 0; clock < 10; clock++) begin : g_clock
    initial begin
      clocks[clock] = 1'b1;
      #(0.5 + 0.9 * clock);
      forever begin
        clocks[clock] = !clocks[clock];
        #5;
      end
    end
  end

  // design under test in shift
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rob_port dut (
    .core_clk       (clocks[0]),
    .core_srst_n    (1'b1),
    .ring_srst_n    (1'b1),
    .station        (4'd0),
    .beat_valid     (),
    .beat_pool      (),
    .beat_sop       (),
    .beat_eop       (),
    .beat_index     (),
    .beat_stream    (),
    .beat_slot      (),
    .beat_data      (),
    .beat_hold      (1'b0),
    .slot_valid     (1'b0),
    .slot_id        (8'd0),
    .slot_take      (),
    .read_valid     (),
    .read_slot      (),
    .read_stream    (),
    .read_hold      (1'b0),
    .pool_done      (1'b0),
    .channel_held   (1'b0),
    .lnk_clk        (clocks[1]),
    .lnk_rst_n      (1'b1),
    .lnk_rx_valid   (1'b0),
    .lnk_rx_sop     (1'b0),
    .lnk_rx_data    (128'd0),
    .lnk_credit     (),
    .ring_clk       (clocks[9]),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (12'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_ack   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // one monitor a chain, on the clock of its domain
  int                clock_of [CHAINS];
  logic [CHAINS-1:0] chain_clock;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      if (!$value$plusargs($sformatf("clock%0d=%%d", chain), clock_of[chain])) begin
        $error("chain %0d: no clock given", chain);
      end
    end

    assign chain_clock[chain] = clocks[clock_of[chain]];

    scan_chain_monitor #(.CHAIN(chain)) u_monitor (
      .clk      (chain_clock[chain]),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .done     (done[chain]),
      .failed   (failed[chain])
    );
  end

  // verdict
  int chains;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("the netlist has %0d chains, the bench %0d", chains, CHAINS);
    end
    wait (&done);
    #1;
    if (|failed || chains != CHAINS) begin
      $error("%0d of %0d chains failed", $countones(failed), CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog: the shift did not end");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
