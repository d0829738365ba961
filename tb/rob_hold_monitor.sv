module rob_hold_monitor;

  import rob_pkg::*;

  int held [PORTS];
  int bypass_beats [PORTS];
  int pool_beats [PORTS];
  int deferred_beats [PORTS];
  int write_waits [PORTS];
  int head_empty [PORTS];
  int head_behind_pool [PORTS];
  int deferred_waits [PORTS];
  int idle_loader [PORTS];
  int idle_pool_wait [PORTS];
  int idle_pool_empty [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    // channel cycles without a beat while the queue or the pool lane holds one
    always @(posedge kobellite_rob_tb.dut.core_clk) begin
      if (kobellite_rob_tb.measuring && !kobellite_rob_tb.dut.g_port[port].u_channel.send
          && kobellite_rob_tb.dut.g_port[port].u_channel.credits != 0) begin
        if (!kobellite_rob_tb.dut.g_port[port].u_input_queue.bypass_valid
            && kobellite_rob_tb.dut.g_port[port].u_input_queue.count != 0
            && (kobellite_rob_tb.dut.g_port[port].u_input_queue.next_bypass_valid
                || kobellite_rob_tb.dut.g_port[port].u_input_queue.next_defer_valid)) begin
          idle_loader[port]++;
        end else if (kobellite_rob_tb.dut.g_port[port].u_channel.pool_valid) begin
          idle_pool_wait[port]++;
        end else if (kobellite_rob_tb.dut.g_port[port].u_input_queue.count != 0) begin
          idle_pool_empty[port]++;
        end
      end
    end

    always @(posedge kobellite_rob_tb.dut.core_clk) begin
      if (kobellite_rob_tb.measuring && kobellite_rob_tb.dut.g_port[port].u_input_queue.beat_hold) begin
        held[port]++;
        bypass_beats[port] += $countones(kobellite_rob_tb.dut.g_port[port].u_input_queue.entry_valid
                                         & kobellite_rob_tb.dut.g_port[port].u_input_queue.entry_bypass);
        pool_beats[port] += $countones(kobellite_rob_tb.dut.g_port[port].u_input_queue.entry_valid
                                       & ~kobellite_rob_tb.dut.g_port[port].u_input_queue.entry_bypass
                                       & ~kobellite_rob_tb.dut.g_port[port].u_input_queue.entry_defer);
        deferred_beats[port] += $countones(kobellite_rob_tb.dut.g_port[port].u_input_queue.entry_valid
                                           & kobellite_rob_tb.dut.g_port[port].u_input_queue.entry_defer);
        if (kobellite_rob_tb.dut.g_port[port].u_input_queue.write_valid && !kobellite_rob_tb.dut.g_port[port].u_input_queue.write_room) begin
          write_waits[port]++;
        end
        if (!kobellite_rob_tb.dut.g_port[port].u_input_queue.bypass_valid) begin
          head_empty[port]++;
          if (kobellite_rob_tb.dut.g_port[port].u_input_queue.next_defer_valid && !kobellite_rob_tb.dut.g_port[port].u_input_queue.defer_ready) begin
            deferred_waits[port]++;
          end
        end else if (!kobellite_rob_tb.dut.g_port[port].u_input_queue.bypass_pop && kobellite_rob_tb.dut.g_port[port].u_channel.in_pool) begin
          head_behind_pool[port]++;
        end
      end
    end
  end

  final begin
    for (int port = 0; port < PORTS; port++) begin
      $display("HOLD port %0d held %0d cycles, beats per held cycle: bypass %0.1f pool %0.1f deferred %0.1f; write waits %0d, head empty %0d (deferred not ready %0d), head behind a pool message %0d, link stalls %0d; channel idle with beats waiting: loader %0d, pool head %0d, other %0d",
               port, held[port], held[port] ? real'(bypass_beats[port]) / held[port] : 0.0,
               held[port] ? real'(pool_beats[port]) / held[port] : 0.0, held[port] ? real'(deferred_beats[port]) / held[port] : 0.0,
               write_waits[port], head_empty[port], deferred_waits[port], head_behind_pool[port], kobellite_rob_tb.stall_cycles[port],
               idle_loader[port], idle_pool_wait[port], idle_pool_empty[port]);
    end
  end

endmodule
