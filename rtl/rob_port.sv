module rob_port
  import rob_pkg::*;
#(
  parameter int STREAMS = 64
) (
  input  logic                   core_clk,
  input  logic                   core_srst_n,
  input  logic                   ring_srst_n,
  input  logic [3:0]             station,

  output logic                   beat_valid,
  output logic                   beat_pool,
  output logic                   beat_defer,
  output logic                   beat_sop,
  output logic                   beat_eop,
  output logic [2:0]             beat_index,
  output logic [5:0]             beat_stream,
  output logic [7:0]             beat_slot,
  output logic [127:0]           beat_data,
  input  logic                   beat_hold,
  input  logic                   slot_valid,
  input  logic [7:0]             slot_id,
  output logic                   slot_take,
  output logic                   read_valid,
  output logic [7:0]             read_slot,
  output logic [5:0]             read_stream,
  input  logic                   read_hold,
  input  logic                   pool_done,
  input  logic                   channel_held,

  input  logic                   lnk_clk,
  input  logic                   lnk_rst_n,
  input  logic                   lnk_rx_valid,
  input  logic                   lnk_rx_sop,
  input  logic [127:0]           lnk_rx_data,
  output logic                   lnk_credit,

  input  logic                   ring_clk,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_ack,
  input  logic [RING_ADDR_W-1:0] ring_in_addr,
  input  logic [RING_DATA_W-1:0] ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_ack,
  output logic [RING_ADDR_W-1:0] ring_out_addr,
  output logic [RING_DATA_W-1:0] ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // link reset
  logic lnk_srst_n;

  rob_reset_sync u_lnk_reset (
    .clk    (lnk_clk),
    .rst_n  (lnk_rst_n),
    .srst_n (lnk_srst_n)
  );

  // link receive and FIFO
  logic         write_valid;
  logic         write_sop;
  logic [127:0] write_data;
  logic         write_flush;
  logic         write_commit;
  logic         write_drop;
  logic         beat_done;
  logic         core_reset_seen;
  logic         rx_message;
  logic         crc_error;
  logic         reset_discard;
  logic         head_valid;
  logic         head_sop;
  logic [127:0] head_data;
  logic         head_pop;

  rob_link_rx u_link_rx (
    .lnk_clk         (lnk_clk),
    .lnk_srst_n      (lnk_srst_n),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_sop      (lnk_rx_sop),
    .lnk_rx_data     (lnk_rx_data),
    .core_reset_seen (core_reset_seen),
    .write_valid     (write_valid),
    .write_sop       (write_sop),
    .write_data      (write_data),
    .write_flush     (write_flush),
    .write_commit    (write_commit),
    .write_drop      (write_drop),
    .beat_done       (beat_done),
    .rx_message      (rx_message),
    .crc_error       (crc_error),
    .reset_discard   (reset_discard)
  );

  rob_link_fifo u_link_fifo (
    .lnk_clk         (lnk_clk),
    .lnk_srst_n      (lnk_srst_n),
    .core_clk        (core_clk),
    .core_srst_n     (core_srst_n),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_sop       (write_sop),
    .write_data      (write_data),
    .write_flush     (write_flush),
    .write_commit    (write_commit),
    .write_drop      (write_drop),
    .beat_done       (beat_done),
    .core_reset_seen (core_reset_seen),
    .lnk_credit      (lnk_credit),
    .head_valid      (head_valid),
    .head_sop        (head_sop),
    .head_data       (head_data),
    .head_pop        (head_pop)
  );

  // partition input registers
  logic       beat_hold_q;
  logic       read_hold_q;
  logic       channel_held_q;
  logic       slot_valid_q;
  logic [7:0] slot_id_q;
  logic       pool_done_q;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      beat_hold_q <= 1'b0;
      read_hold_q <= 1'b0;
      channel_held_q <= 1'b0;
      slot_valid_q <= 1'b0;
      pool_done_q <= 1'b0;
    end else begin
      beat_hold_q <= beat_hold;
      read_hold_q <= read_hold;
      channel_held_q <= channel_held;
      slot_valid_q <= slot_valid;
      pool_done_q <= pool_done;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_id_q <= slot_id;
  end

  // output stage
  logic        header_valid;
  logic [15:0] header_fields;
  logic [6:0]  incoming_fields;
  logic        stage_load;
  logic        header_accept;
  logic        decide_drop;
  logic        decide_pool;
  logic        decide_defer;
  logic [7:0]  decide_ticket;
  logic [5:0]  decide_stream;
  logic        beat_ready;
  logic        eop_sent;
  logic        message_open;
  logic        slot_use;
  logic [7:0]  slot_next;

  rob_port_out u_port_out (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .head_valid    (head_valid),
    .head_sop      (head_sop),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .header_valid  (header_valid),
    .header_fields (header_fields),
    .incoming_fields (incoming_fields),
    .stage_load    (stage_load),
    .header_accept (header_accept),
    .decide_drop   (decide_drop),
    .decide_pool   (decide_pool),
    .decide_defer  (decide_defer),
    .decide_ticket (decide_ticket),
    .decide_stream (decide_stream),
    .decide_slot   (slot_next),
    .hold          (beat_hold_q),
    .beat_ready    (beat_ready),
    .eop_sent      (eop_sent),
    .message_open  (message_open),
    .beat_valid    (beat_valid),
    .beat_pool     (beat_pool),
    .beat_defer    (beat_defer),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_index    (beat_index),
    .beat_stream   (beat_stream),
    .beat_slot     (beat_slot),
    .beat_data     (beat_data)
  );

  // one pulse for each given slot used
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      slot_take <= 1'b0;
    end else begin
      slot_take <= slot_use;
    end
  end

  // stream table
  logic         run_space;
  logic         run_valid;
  logic [5:0]   run_stream;
  logic [3:0]   run_start;
  logic [4:0]   run_length;
  logic         run_own;
  logic [7:0]   run_own_slot;
  logic         run_wait;
  logic         lookup_valid;
  logic [5:0]   lookup_stream;
  logic         pointer_valid;
  logic [5:0]   pointer_stream;
  logic [3:0]   pointer_position;
  logic [7:0]   pointer_slot;
  logic [127:0] pointer_words;
  logic [15:0]  gap_tick;
  logic [5:0]   gap_limit;
  logic         drop_stale;
  logic         drop_far;
  logic         drop_no_slot;
  logic         gap_skip;
  logic         resync;
  logic         drop_unsupported;

  rob_stream_table #(
    .STREAMS (STREAMS)
  ) u_stream_table (
    .clk              (core_clk),
    .srst_n           (core_srst_n),
    .header_valid     (header_valid),
    .header_fields    (header_fields),
    .incoming_fields  (incoming_fields),
    .stage_load       (stage_load),
    .beat_ready       (beat_ready),
    .message_open     (message_open),
    .header_accept    (header_accept),
    .decide_drop      (decide_drop),
    .decide_pool      (decide_pool),
    .decide_defer     (decide_defer),
    .decide_ticket    (decide_ticket),
    .decide_stream    (decide_stream),
    .slot_valid       (slot_valid_q),
    .slot_id          (slot_id_q),
    .slot_next        (slot_next),
    .slot_use         (slot_use),
    .run_space        (run_space),
    .run_valid        (run_valid),
    .run_stream       (run_stream),
    .run_start        (run_start),
    .run_length       (run_length),
    .run_own          (run_own),
    .run_own_slot     (run_own_slot),
    .run_wait         (run_wait),
    .lookup_valid     (lookup_valid),
    .lookup_stream    (lookup_stream),
    .pointer_valid    (pointer_valid),
    .pointer_stream   (pointer_stream),
    .pointer_position (pointer_position),
    .pointer_slot     (pointer_slot),
    .pool_done        (pool_done_q),
    .channel_held     (channel_held_q),
    .gap_tick         (gap_tick),
    .gap_limit        (gap_limit),
    .drop_stale       (drop_stale),
    .drop_far         (drop_far),
    .drop_no_slot     (drop_no_slot),
    .gap_skip         (gap_skip),
    .resync           (resync),
    .drop_unsupported (drop_unsupported)
  );

  // pointer store
  rob_pointer_store u_pointer_store (
    .clk            (core_clk),
    .write_valid    (pointer_valid),
    .write_stream   (pointer_stream),
    .write_position (pointer_position),
    .write_slot     (pointer_slot),
    .read_valid     (lookup_valid),
    .read_stream    (lookup_stream),
    .read_words     (pointer_words)
  );

  // run queue and drain requests
  rob_drain_engine u_drain_engine (
    .clk           (core_clk),
    .srst_n        (core_srst_n),
    .run_valid     (run_valid),
    .run_stream    (run_stream),
    .run_start     (run_start),
    .run_length    (run_length),
    .run_own       (run_own),
    .run_own_slot  (run_own_slot),
    .run_wait      (run_wait),
    .run_space     (run_space),
    .pointer_words (pointer_words),
    .eop_sent      (eop_sent),
    .hold          (read_hold_q),
    .read_valid    (read_valid),
    .read_slot     (read_slot),
    .read_stream   (read_stream)
  );

  // ring stop
  rob_port_ring #(
    .STREAMS (STREAMS)
  ) u_port_ring (
    .ring_clk         (ring_clk),
    .ring_srst_n      (ring_srst_n),
    .core_clk         (core_clk),
    .core_srst_n      (core_srst_n),
    .lnk_clk          (lnk_clk),
    .lnk_srst_n       (lnk_srst_n),
    .station          (station),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_ack      (ring_in_ack),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_ack     (ring_out_ack),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .rx_message       (rx_message),
    .crc_error        (crc_error),
    .reset_discard    (reset_discard),
    .drop_stale       (drop_stale),
    .drop_far         (drop_far),
    .drop_no_slot     (drop_no_slot),
    .gap_skip         (gap_skip),
    .resync           (resync),
    .drop_unsupported (drop_unsupported),
    .gap_tick         (gap_tick),
    .gap_limit        (gap_limit)
  );

  // chains are stitched by the flow
  assign scan_out = 8'd0;

`ifndef SYNTHESIS
  // slot ownership: a given slot is not used again before its drain request
  logic [SLOTS-1:0] slot_owned;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      slot_owned <= '0;
    end else begin
      if (read_valid) begin
        slot_owned[read_slot] <= 1'b0;
      end
      if (slot_use) begin
        slot_owned[slot_next] <= 1'b1;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1) slot_use |-> !slot_owned[slot_next])
    else $error("slot %0d used twice without a drain request", slot_next);

  assert property (@(posedge core_clk) disable iff (core_srst_n !== 1'b1) read_valid |-> slot_owned[read_slot])
    else $error("drain request for slot %0d that the port does not hold", read_slot);
`endif

endmodule
