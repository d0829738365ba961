module rob_channel #(
  parameter int POOL_DEPTH = 5
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         bypass_valid,
  input  logic         bypass_sop,
  input  logic         bypass_eop,
  input  logic [2:0]   bypass_index,
  input  logic [127:0] bypass_data,
  input  logic         bypass_blocked,
  input  logic         in_order_queued,
  input  logic         deferred_queued,
  input  logic         deferred_eligible,
  output logic         bypass_pop,
  output logic [5:0]   pool_stream,
  input  logic         lane_valid,
  input  logic [2:0]   lane_beat,
  input  logic         lane_last,
  input  logic [5:0]   lane_stream,
  input  logic [127:0] lane_data,
  input  logic         lane_corrected,
  input  logic         lane_uncorrectable,
  output logic         lane_pop,
  output logic         rel_valid,
  output logic [127:0] rel_data,
  output logic [39:0]  rel_sideband,
  input  logic         rel_credit,
  output logic         pool_done,
  output logic         pool_start,
  output logic         channel_held
);

  import rob_pkg::*;

  logic                        pool_valid;
  logic [2:0]                  pool_beat;
  logic                        pool_last;
  logic [127:0]                pool_data;
  logic                        pool_corrected;
  logic                        pool_uncorrectable;
  logic                        in_bypass;
  logic                        in_pool;
  logic [3:0]                  pool_age;
  logic                        pool_overdue;
  logic                        take_bypass;
  logic                        take_pool;
  logic                        pool_blocked;
  logic                        pool_settled;
  logic                        pool_free;
  logic                        pool_behind;
  logic                        pool_ready;
  logic                        pool_go;
  logic                        pool_go_new;
  logic                        waiting;
  logic                        send;
  logic [6:0]                  credits;
  logic                        credit_in;
  logic                        out_sop;
  logic                        out_eop;
  logic [2:0]                  out_beat;
  logic [127:0]                out_data;
  logic [31:0]                 header;
  logic [31:0]                 held_header;
  logic [39:0]                 sideband;

  // pool lane
  rob_top_fifo #(
    .WIDTH(3 + 1 + 6 + 128 + 2),
    .DEPTH(POOL_DEPTH)
  ) u_lane (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .push      (lane_valid),
    .push_data ({lane_beat, lane_last, lane_stream, lane_data, lane_corrected, lane_uncorrectable}),
    .pop       (lane_pop),
    .head_valid(pool_valid),
    .head_data ({pool_beat, pool_last, pool_stream, pool_data, pool_corrected, pool_uncorrectable})
  );

  // bypass lane checked for the pool head's stream
  // The check is registered, so it is known for a head that stood in the previous cycle. A
  // deferred message's eligible flag rises two cycles after its ticket's header has left, so
  // after a header-only pool message the check waits one more cycle. A head is settled once
  // both hold. Before that it may start while the bypass head register is empty, no deferred
  // message is eligible and the queue holds no in-order message, unless a deferred message
  // waits and a pool message started in the previous cycle. A bypass message that came in
  // during the last cycles is later than the pool head in its stream, so the registered check
  // may lag it.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pool_blocked <= 1'b1;
      pool_settled <= 1'b0;
    end else begin
      pool_blocked <= bypass_blocked;
      pool_settled <= pool_valid && !lane_pop && !pool_start;
    end
  end

  assign pool_free = pool_settled ? !pool_blocked
                   : !bypass_valid && !deferred_eligible && !(deferred_queued && pool_start);

  // The queue loads a bypass message a cycle late behind a deferred message of its stream, so
  // the head register can be empty while that message waits. A head that is not settled
  // therefore also waits for any in-order message in the queue. The check ignores the stream,
  // because the head register's clock is gated and late, and a stream compare here would reach
  // the lane's clock gates through the pops. It stops only the pops, since nothing else can
  // leave while it holds, and so stays off the output muxes.
  assign pool_behind = !in_pool && !pool_settled && in_order_queued;

  // merge at message boundaries
  // The bypass lane goes first, because its backlog fills the input queue and then stops the
  // link, while a pool message waits in the pool lane and the banks. A pool head that has
  // waited 15 cycles goes next, so the pool lane gets at least a quarter of the beats.
  assign pool_overdue = pool_age == 4'd15;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      pool_age <= '0;
    end else if (!pool_valid || lane_pop) begin
      pool_age <= '0;
    end else if (!pool_overdue) begin
      pool_age <= pool_age + 4'd1;
    end
  end

  always_comb begin
    take_bypass = 1'b0;
    take_pool = 1'b0;
    if (in_bypass) begin
      take_bypass = bypass_valid;
    end else if (in_pool) begin
      take_pool = pool_valid;
    end else if (bypass_valid && pool_valid && pool_free) begin
      take_pool = pool_overdue;
      take_bypass = !pool_overdue;
    end else begin
      take_bypass = bypass_valid;
      take_pool = pool_valid && pool_free;
    end
  end

  assign waiting = take_bypass || take_pool && !pool_behind;
  assign send = waiting && credits != 7'd0;
  assign bypass_pop = take_bypass && credits != 7'd0;

  // The pool pop drives the lane's clock gates, so it is written out with the queue's flags,
  // which come from a clock branch late against those gates, in its last gate.
  assign pool_ready = !in_bypass && pool_valid && credits != 7'd0;
  assign pool_go = in_pool || pool_settled && !pool_blocked && (!bypass_valid || pool_overdue);
  assign pool_go_new = !in_pool && !pool_settled && !bypass_valid && !(deferred_queued && pool_start);
  assign lane_pop = pool_ready && (pool_go || pool_go_new && !deferred_eligible && !in_order_queued);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      in_bypass <= 1'b0;
      in_pool <= 1'b0;
    end else begin
      if (bypass_pop) begin
        in_bypass <= !bypass_eop;
      end
      if (lane_pop) begin
        in_pool <= !pool_last;
      end
    end
  end

  // credit
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      credit_in <= 1'b0;
      credits <= 7'd0;
    end else begin
      credit_in <= rel_credit;
      if (credit_in && !send && credits != 7'd127) begin
        credits <= credits + 7'd1;
      end else if (!credit_in && send) begin
        credits <= credits - 7'd1;
      end
    end
  end

  // sideband
  assign out_sop = take_pool ? pool_beat == 3'd0 : bypass_sop;
  assign out_eop = take_pool ? pool_last : bypass_eop;
  assign out_beat = take_pool ? pool_beat : bypass_index;
  assign out_data = take_pool ? pool_data : bypass_data;
  assign header = out_sop ? out_data[31:0] : held_header;

  always_comb begin
    sideband = '0;
    sideband[SB_SOP] = out_sop;
    sideband[SB_EOP] = out_eop;
    sideband[SB_BEAT_LSB +: 3] = out_beat;
    sideband[SB_CLASS_LSB +: 2] = header[HDR_CLASS_LSB +: 2];
    sideband[SB_SOURCE_LSB +: 5] = header[HDR_SOURCE_LSB +: 5];
    sideband[SB_SEQ_LSB +: 8] = header[HDR_SEQ_LSB +: 8];
    sideband[SB_HAS_DATA] = header[HDR_HAS_DATA];
    sideband[SB_FROM_POOL] = take_pool;
    sideband[SB_ECC_CORRECTED] = take_pool && pool_corrected;
    sideband[SB_ECC_UNCORRECTABLE] = take_pool && pool_uncorrectable;
    sideband[SB_TAG_LSB +: 16] = header[HDR_TAG_LSB +: 16];
  end

  always_ff @(posedge clk) begin
    if (send && out_sop) begin
      held_header <= out_data[31:0];
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      rel_valid <= 1'b0;
      pool_done <= 1'b0;
      pool_start <= 1'b0;
      channel_held <= 1'b0;
    end else begin
      rel_valid <= send;
      pool_done <= lane_pop && pool_last;
      pool_start <= lane_pop && pool_beat == 3'd0;
      channel_held <= waiting && credits == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    rel_data <= out_data;
    rel_sideband <= sideband;
  end

  // bypass latency, no contention
  bypass_latency: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    bypass_valid && !in_pool && credits != 7'd0 && !(pool_valid && pool_free && !in_bypass && pool_overdue)
    |=> rel_valid && rel_data == $past(bypass_data));
  boundary_bypass: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    !in_bypass && !in_pool && bypass_valid |-> bypass_sop);
  boundary_pool: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    !in_bypass && !in_pool && pool_valid |-> pool_beat == 3'd0);
  pool_pop_form: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    lane_pop == (take_pool && !pool_behind && credits != 7'd0));
  credit_used: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    send |-> credits != 7'd0);

endmodule
