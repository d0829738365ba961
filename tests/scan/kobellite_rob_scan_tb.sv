module kobellite_rob_scan_tb;

  localparam int CHAINS = 72;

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

  kobellite_rob dut (
    .core_clk       (clocks[0]),
    .core_rst_n     (1'b1),
    .lnk0_clk       (clocks[1]),
    .lnk0_rst_n     (1'b1),
    .lnk0_rx_valid  (1'b0),
    .lnk0_rx_sop    (1'b0),
    .lnk0_rx_data   (128'd0),
    .lnk0_credit    (),
    .lnk1_clk       (clocks[2]),
    .lnk1_rst_n     (1'b1),
    .lnk1_rx_valid  (1'b0),
    .lnk1_rx_sop    (1'b0),
    .lnk1_rx_data   (128'd0),
    .lnk1_credit    (),
    .lnk2_clk       (clocks[3]),
    .lnk2_rst_n     (1'b1),
    .lnk2_rx_valid  (1'b0),
    .lnk2_rx_sop    (1'b0),
    .lnk2_rx_data   (128'd0),
    .lnk2_credit    (),
    .lnk3_clk       (clocks[4]),
    .lnk3_rst_n     (1'b1),
    .lnk3_rx_valid  (1'b0),
    .lnk3_rx_sop    (1'b0),
    .lnk3_rx_data   (128'd0),
    .lnk3_credit    (),
    .lnk4_clk       (clocks[5]),
    .lnk4_rst_n     (1'b1),
    .lnk4_rx_valid  (1'b0),
    .lnk4_rx_sop    (1'b0),
    .lnk4_rx_data   (128'd0),
    .lnk4_credit    (),
    .lnk5_clk       (clocks[6]),
    .lnk5_rst_n     (1'b1),
    .lnk5_rx_valid  (1'b0),
    .lnk5_rx_sop    (1'b0),
    .lnk5_rx_data   (128'd0),
    .lnk5_credit    (),
    .lnk6_clk       (clocks[7]),
    .lnk6_rst_n     (1'b1),
    .lnk6_rx_valid  (1'b0),
    .lnk6_rx_sop    (1'b0),
    .lnk6_rx_data   (128'd0),
    .lnk6_credit    (),
    .lnk7_clk       (clocks[8]),
    .lnk7_rst_n     (1'b1),
    .lnk7_rx_valid  (1'b0),
    .lnk7_rx_sop    (1'b0),
    .lnk7_rx_data   (128'd0),
    .lnk7_credit    (),
    .rel0_valid     (),
    .rel0_data      (),
    .rel0_sideband  (),
    .rel0_credit    (1'b0),
    .rel1_valid     (),
    .rel1_data      (),
    .rel1_sideband  (),
    .rel1_credit    (1'b0),
    .rel2_valid     (),
    .rel2_data      (),
    .rel2_sideband  (),
    .rel2_credit    (1'b0),
    .rel3_valid     (),
    .rel3_data      (),
    .rel3_sideband  (),
    .rel3_credit    (1'b0),
    .rel4_valid     (),
    .rel4_data      (),
    .rel4_sideband  (),
    .rel4_credit    (1'b0),
    .rel5_valid     (),
    .rel5_data      (),
    .rel5_sideband  (),
    .rel5_credit    (1'b0),
    .rel6_valid     (),
    .rel6_data      (),
    .rel6_sideband  (),
    .rel6_credit    (1'b0),
    .rel7_valid     (),
    .rel7_data      (),
    .rel7_sideband  (),
    .rel7_credit    (1'b0),
    .ring_clk       (clocks[9]),
    .ring_rst_n     (1'b1),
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
