module kobellite_rob_reset_tb;

  localparam int PORTS = 8;

  // clocks at their functional rates, each with its own phase; the links spread over their
  // 300 ppm tolerance
  logic             core_clk = 1'b0;
  logic [PORTS-1:0] lnk_clk = '0;
  logic             ring_clk = 1'b0;

  always #0.4165 core_clk = !core_clk;

  for (genvar port = 0; port < PORTS; port++) begin : g_link_clock
    initial begin
      #(0.11 * port + 0.05);
      forever #(0.49985 + 0.00004 * port) lnk_clk[port] = !lnk_clk[port];
    end
  end

  initial begin
    #1.13;
    forever #2.0 ring_clk = !ring_clk;
  end

  // design under test, idle apart from its resets
  logic             core_rst_n = 1'b0;
  logic [PORTS-1:0] lnk_rst_n = '0;
  logic             ring_rst_n = 1'b0;

  logic [PORTS-1:0] lnk_credit;
  logic [PORTS-1:0] rel_valid;
  logic [127:0]     rel_data [PORTS];
  logic [39:0]      rel_sideband [PORTS];
  logic             ring_out_valid;
  logic             ring_out_write;
  logic             ring_out_ack;
  logic [11:0]      ring_out_addr;
  logic [31:0]      ring_out_data;
  logic [71:0]      scan_out;

  kobellite_rob dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lnk0_clk       (lnk_clk[0]),
    .lnk0_rst_n     (lnk_rst_n[0]),
    .lnk0_rx_valid  (1'b0),
    .lnk0_rx_sop    (1'b0),
    .lnk0_rx_data   (128'd0),
    .lnk0_credit    (lnk_credit[0]),
    .lnk1_clk       (lnk_clk[1]),
    .lnk1_rst_n     (lnk_rst_n[1]),
    .lnk1_rx_valid  (1'b0),
    .lnk1_rx_sop    (1'b0),
    .lnk1_rx_data   (128'd0),
    .lnk1_credit    (lnk_credit[1]),
    .lnk2_clk       (lnk_clk[2]),
    .lnk2_rst_n     (lnk_rst_n[2]),
    .lnk2_rx_valid  (1'b0),
    .lnk2_rx_sop    (1'b0),
    .lnk2_rx_data   (128'd0),
    .lnk2_credit    (lnk_credit[2]),
    .lnk3_clk       (lnk_clk[3]),
    .lnk3_rst_n     (lnk_rst_n[3]),
    .lnk3_rx_valid  (1'b0),
    .lnk3_rx_sop    (1'b0),
    .lnk3_rx_data   (128'd0),
    .lnk3_credit    (lnk_credit[3]),
    .lnk4_clk       (lnk_clk[4]),
    .lnk4_rst_n     (lnk_rst_n[4]),
    .lnk4_rx_valid  (1'b0),
    .lnk4_rx_sop    (1'b0),
    .lnk4_rx_data   (128'd0),
    .lnk4_credit    (lnk_credit[4]),
    .lnk5_clk       (lnk_clk[5]),
    .lnk5_rst_n     (lnk_rst_n[5]),
    .lnk5_rx_valid  (1'b0),
    .lnk5_rx_sop    (1'b0),
    .lnk5_rx_data   (128'd0),
    .lnk5_credit    (lnk_credit[5]),
    .lnk6_clk       (lnk_clk[6]),
    .lnk6_rst_n     (lnk_rst_n[6]),
    .lnk6_rx_valid  (1'b0),
    .lnk6_rx_sop    (1'b0),
    .lnk6_rx_data   (128'd0),
    .lnk6_credit    (lnk_credit[6]),
    .lnk7_clk       (lnk_clk[7]),
    .lnk7_rst_n     (lnk_rst_n[7]),
    .lnk7_rx_valid  (1'b0),
    .lnk7_rx_sop    (1'b0),
    .lnk7_rx_data   (128'd0),
    .lnk7_credit    (lnk_credit[7]),
    .rel0_valid     (rel_valid[0]),
    .rel0_data      (rel_data[0]),
    .rel0_sideband  (rel_sideband[0]),
    .rel0_credit    (1'b0),
    .rel1_valid     (rel_valid[1]),
    .rel1_data      (rel_data[1]),
    .rel1_sideband  (rel_sideband[1]),
    .rel1_credit    (1'b0),
    .rel2_valid     (rel_valid[2]),
    .rel2_data      (rel_data[2]),
    .rel2_sideband  (rel_sideband[2]),
    .rel2_credit    (1'b0),
    .rel3_valid     (rel_valid[3]),
    .rel3_data      (rel_data[3]),
    .rel3_sideband  (rel_sideband[3]),
    .rel3_credit    (1'b0),
    .rel4_valid     (rel_valid[4]),
    .rel4_data      (rel_data[4]),
    .rel4_sideband  (rel_sideband[4]),
    .rel4_credit    (1'b0),
    .rel5_valid     (rel_valid[5]),
    .rel5_data      (rel_data[5]),
    .rel5_sideband  (rel_sideband[5]),
    .rel5_credit    (1'b0),
    .rel6_valid     (rel_valid[6]),
    .rel6_data      (rel_data[6]),
    .rel6_sideband  (rel_sideband[6]),
    .rel6_credit    (1'b0),
    .rel7_valid     (rel_valid[7]),
    .rel7_data      (rel_data[7]),
    .rel7_sideband  (rel_sideband[7]),
    .rel7_credit    (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .scan_in        (72'd0),
    .scan_out       (scan_out)
  );

  // unknown outputs
  // besides the pins, the control signals between the top and each partition are checked at the
  // partition's ports, which the placed netlists keep. scan_out is left out, because in functional
  // use it carries the last flop of each chain, which need not be reset.
  localparam int OUTPUTS = 12 * PORTS + 5;

  bit             core_checking = 1'b0;
  bit [PORTS-1:0] lnk_checking = '0;
  bit             ring_checking = 1'b0;
  int unsigned    failures = 0;
  int unsigned    samples [string];
  int unsigned    unknown [string];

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

  function automatic void boundary(int port, logic beat_valid, logic slot_take, logic read_valid, logic beat_hold,
                                   logic slot_valid, logic read_hold, logic pool_done, logic channel_held,
                                   logic core_srst_n);
    check($sformatf("u_port%0d.beat_valid", port), beat_valid);
    check($sformatf("u_port%0d.slot_take", port), slot_take);
    check($sformatf("u_port%0d.read_valid", port), read_valid);
    check($sformatf("u_port%0d.beat_hold", port), beat_hold);
    check($sformatf("u_port%0d.slot_valid", port), slot_valid);
    check($sformatf("u_port%0d.read_hold", port), read_hold);
    check($sformatf("u_port%0d.pool_done", port), pool_done);
    check($sformatf("u_port%0d.channel_held", port), channel_held);
    check($sformatf("u_port%0d.core_srst_n", port), core_srst_n);
  endfunction

  always @(negedge core_clk) begin
    if (core_checking) begin
      for (int port = 0; port < PORTS; port++) begin
        check($sformatf("rel%0d_valid", port), rel_valid[port]);
        if (rel_valid[port] === 1'b1) begin
          check($sformatf("rel%0d_data", port), rel_data[port]);
          check($sformatf("rel%0d_sideband", port), rel_sideband[port]);
        end
      end
      boundary(0, dut.u_port0.beat_valid, dut.u_port0.slot_take, dut.u_port0.read_valid, dut.u_port0.beat_hold,
               dut.u_port0.slot_valid, dut.u_port0.read_hold, dut.u_port0.pool_done, dut.u_port0.channel_held,
               dut.u_port0.core_srst_n);
      boundary(1, dut.u_port1.beat_valid, dut.u_port1.slot_take, dut.u_port1.read_valid, dut.u_port1.beat_hold,
               dut.u_port1.slot_valid, dut.u_port1.read_hold, dut.u_port1.pool_done, dut.u_port1.channel_held,
               dut.u_port1.core_srst_n);
      boundary(2, dut.u_port2.beat_valid, dut.u_port2.slot_take, dut.u_port2.read_valid, dut.u_port2.beat_hold,
               dut.u_port2.slot_valid, dut.u_port2.read_hold, dut.u_port2.pool_done, dut.u_port2.channel_held,
               dut.u_port2.core_srst_n);
      boundary(3, dut.u_port3.beat_valid, dut.u_port3.slot_take, dut.u_port3.read_valid, dut.u_port3.beat_hold,
               dut.u_port3.slot_valid, dut.u_port3.read_hold, dut.u_port3.pool_done, dut.u_port3.channel_held,
               dut.u_port3.core_srst_n);
      boundary(4, dut.u_port4.beat_valid, dut.u_port4.slot_take, dut.u_port4.read_valid, dut.u_port4.beat_hold,
               dut.u_port4.slot_valid, dut.u_port4.read_hold, dut.u_port4.pool_done, dut.u_port4.channel_held,
               dut.u_port4.core_srst_n);
      boundary(5, dut.u_port5.beat_valid, dut.u_port5.slot_take, dut.u_port5.read_valid, dut.u_port5.beat_hold,
               dut.u_port5.slot_valid, dut.u_port5.read_hold, dut.u_port5.pool_done, dut.u_port5.channel_held,
               dut.u_port5.core_srst_n);
      boundary(6, dut.u_port6.beat_valid, dut.u_port6.slot_take, dut.u_port6.read_valid, dut.u_port6.beat_hold,
               dut.u_port6.slot_valid, dut.u_port6.read_hold, dut.u_port6.pool_done, dut.u_port6.channel_held,
               dut.u_port6.core_srst_n);
      boundary(7, dut.u_port7.beat_valid, dut.u_port7.slot_take, dut.u_port7.read_valid, dut.u_port7.beat_hold,
               dut.u_port7.slot_valid, dut.u_port7.read_hold, dut.u_port7.pool_done, dut.u_port7.channel_held,
               dut.u_port7.core_srst_n);
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_link_check
    always @(negedge lnk_clk[port]) begin
      if (lnk_checking[port]) begin
        check($sformatf("lnk%0d_credit", port), lnk_credit[port]);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      check("ring_out_valid", ring_out_valid);
      check("ring_out_write", ring_out_write);
      check("ring_out_ack", ring_out_ack);
      check("ring_out_addr", ring_out_addr);
      check("ring_out_data", ring_out_data);
      check("u_port0.ring_srst_n", dut.u_port0.ring_srst_n);
      check("u_port1.ring_srst_n", dut.u_port1.ring_srst_n);
      check("u_port2.ring_srst_n", dut.u_port2.ring_srst_n);
      check("u_port3.ring_srst_n", dut.u_port3.ring_srst_n);
      check("u_port4.ring_srst_n", dut.u_port4.ring_srst_n);
      check("u_port5.ring_srst_n", dut.u_port5.ring_srst_n);
      check("u_port6.ring_srst_n", dut.u_port6.ring_srst_n);
      check("u_port7.ring_srst_n", dut.u_port7.ring_srst_n);
    end
  end

  // resets
  // every pin is held for eight cycles of its clock, and the core and link pins together for
  // eight cycles of the slower link clock, the least that clears the FIFO pointers
  string fault;

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic lnk_reset(int port, int cycles);
    @(negedge lnk_clk[port]);
    lnk_rst_n[port] = 1'b0;
    repeat (cycles) @(negedge lnk_clk[port]);
    lnk_rst_n[port] = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    $display("reset: fault %s", fault);
    if (fault == "x_reset") begin
      lnk_rst_n[3] = 1'bx;
    end

    // power-up reset of every domain at once
    // checks start at the edge from which each domain takes its first access
    fork
      begin
        repeat (fault == "short" ? 2 : 10) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (7) @(posedge core_clk);
        core_checking = 1'b1;
      end
      begin
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (7) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join_none
    for (int port = 0; port < PORTS; port++) begin
      automatic int link = port;
      fork
        begin
          repeat (fault == "short" ? 2 : 8) @(negedge lnk_clk[link]);
          if (fault != "x_reset" || link != 3) begin
            lnk_rst_n[link] = 1'b1;
          end
          repeat (5) @(posedge lnk_clk[link]);
          lnk_checking[link] = 1'b1;
        end
      join_none
    end
    wait fork;
    repeat (32) @(negedge core_clk);

    // each domain alone, with idle inputs after it
    core_reset(8);
    repeat (64) @(negedge core_clk);
    for (int port = 0; port < PORTS; port++) begin
      if (fault != "x_reset" || port != 3) begin
        lnk_reset(port, 8);
      end
      repeat (32) @(negedge lnk_clk[port]);
    end
    ring_reset(8);
    repeat (32) @(negedge ring_clk);

    // verdict
    foreach (samples[name]) begin
      if (unknown[name] != 0) begin
        $error("%s was unknown in %0d of %0d samples", name, unknown[name], samples[name]);
        failures++;
      end
    end
    $display("reset: %0d outputs checked, %0d of them unknown at some edge", samples.size(), failures);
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
    #50us;
    $error("watchdog: the reset sequence did not end");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
