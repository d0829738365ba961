module rob_latency_monitor;

  longint core_edge;
  longint read_edge [int unsigned];
  longint release_edge [int unsigned];
  int unsigned release_id;

  // header reads of link FIFO 0 and first beats on channel 0, by message id
  // A header that is first seen in the head register after edge N was read in cycle N - 1,
  // so its read is cycle 0 of its count.
  always @(posedge kobellite_rob_tb.core_clk) begin
    core_edge++;
    if (kobellite_rob_tb.dut.u_port0.head_valid === 1'b1 && kobellite_rob_tb.dut.u_port0.head_sop === 1'b1
        && !read_edge.exists(kobellite_rob_tb.dut.u_port0.head_data[95:64])) begin
      read_edge[kobellite_rob_tb.dut.u_port0.head_data[95:64]] = core_edge - 1;
    end
    if (kobellite_rob_tb.rel_valid[0] === 1'b1 && kobellite_rob_tb.rel_sideband[0][0] === 1'b1) begin
      release_id = kobellite_rob_tb.rel_data[0][95:64];
      if (!release_edge.exists(release_id)) release_edge[release_id] = core_edge;
    end
  end

  final begin
    longint cycles;
    longint worst [2];
    int unsigned worst_id [2];
    int unsigned worst_trigger [2];
    bit seen [2];
    int held;
    int unsigned id;
    int unsigned trigger;
    int limit;
    string figure [2] = '{"bypass", "held"};

    seen = '{0, 0};
    for (int i = 0; i < kobellite_rob_tb.latency_id.size(); i++) begin
      if (kobellite_rob_tb.latency_port[i] != 0) continue;
      id = kobellite_rob_tb.latency_id[i];
      trigger = kobellite_rob_tb.latency_trigger[i];
      limit = kobellite_rob_tb.latency_limit[i];
      held = trigger != id;
      if (!read_edge.exists(trigger) || !release_edge.exists(id)) begin
        $error("latency from read: #%0d has no FIFO read of #%0d or no release to measure", id, trigger);
        continue;
      end
      cycles = release_edge[id] - read_edge[trigger];

      // the limits hold without contention only
      if (kobellite_rob_tb.latency_contended[i]) begin
        $display("latency from read: #%0d first beat at cycle %0d after the FIFO read of #%0d, with contention",
                 id, cycles, trigger);
        continue;
      end
      $display("latency from read: #%0d first beat at cycle %0d after the FIFO read of #%0d", id, cycles, trigger);
      if (!seen[held] || cycles > worst[held]) begin
        seen[held] = 1;
        worst[held] = cycles;
        worst_id[held] = id;
        worst_trigger[held] = trigger;
      end
      if (cycles > limit) begin
        $error("latency from read: #%0d left its first beat %0d core cycles after the FIFO read of #%0d, limit %0d",
               id, cycles, trigger, limit);
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (seen[i]) begin
        $display("latency from read: worst %s %0d cycles (#%0d from the read of #%0d)", figure[i], worst[i], worst_id[i],
                 worst_trigger[i]);
      end
    end
  end

endmodule
