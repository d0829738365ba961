module kobellite_rob (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lnk0_clk,
  input  logic         lnk0_rst_n,
  input  logic         lnk0_rx_valid,
  input  logic         lnk0_rx_sop,
  input  logic [127:0] lnk0_rx_data,
  output logic         lnk0_credit,
  input  logic         lnk1_clk,
  input  logic         lnk1_rst_n,
  input  logic         lnk1_rx_valid,
  input  logic         lnk1_rx_sop,
  input  logic [127:0] lnk1_rx_data,
  output logic         lnk1_credit,
  input  logic         lnk2_clk,
  input  logic         lnk2_rst_n,
  input  logic         lnk2_rx_valid,
  input  logic         lnk2_rx_sop,
  input  logic [127:0] lnk2_rx_data,
  output logic         lnk2_credit,
  input  logic         lnk3_clk,
  input  logic         lnk3_rst_n,
  input  logic         lnk3_rx_valid,
  input  logic         lnk3_rx_sop,
  input  logic [127:0] lnk3_rx_data,
  output logic         lnk3_credit,
  input  logic         lnk4_clk,
  input  logic         lnk4_rst_n,
  input  logic         lnk4_rx_valid,
  input  logic         lnk4_rx_sop,
  input  logic [127:0] lnk4_rx_data,
  output logic         lnk4_credit,
  input  logic         lnk5_clk,
  input  logic         lnk5_rst_n,
  input  logic         lnk5_rx_valid,
  input  logic         lnk5_rx_sop,
  input  logic [127:0] lnk5_rx_data,
  output logic         lnk5_credit,
  input  logic         lnk6_clk,
  input  logic         lnk6_rst_n,
  input  logic         lnk6_rx_valid,
  input  logic         lnk6_rx_sop,
  input  logic [127:0] lnk6_rx_data,
  output logic         lnk6_credit,
  input  logic         lnk7_clk,
  input  logic         lnk7_rst_n,
  input  logic         lnk7_rx_valid,
  input  logic         lnk7_rx_sop,
  input  logic [127:0] lnk7_rx_data,
  output logic         lnk7_credit,
  output logic         rel0_valid,
  output logic [127:0] rel0_data,
  output logic [39:0]  rel0_sideband,
  input  logic         rel0_credit,
  output logic         rel1_valid,
  output logic [127:0] rel1_data,
  output logic [39:0]  rel1_sideband,
  input  logic         rel1_credit,
  output logic         rel2_valid,
  output logic [127:0] rel2_data,
  output logic [39:0]  rel2_sideband,
  input  logic         rel2_credit,
  output logic         rel3_valid,
  output logic [127:0] rel3_data,
  output logic [39:0]  rel3_sideband,
  input  logic         rel3_credit,
  output logic         rel4_valid,
  output logic [127:0] rel4_data,
  output logic [39:0]  rel4_sideband,
  input  logic         rel4_credit,
  output logic         rel5_valid,
  output logic [127:0] rel5_data,
  output logic [39:0]  rel5_sideband,
  input  logic         rel5_credit,
  output logic         rel6_valid,
  output logic [127:0] rel6_data,
  output logic [39:0]  rel6_sideband,
  input  logic         rel6_credit,
  output logic         rel7_valid,
  output logic [127:0] rel7_data,
  output logic [39:0]  rel7_sideband,
  input  logic         rel7_credit,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_ack,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_ack,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out
);

  localparam int PORTS = rob_pkg::PORTS;
  localparam int BANKS = rob_pkg::BANKS;

  logic                                   core_srst_n;
  logic                                   ring_srst_n;
  logic [PORTS-1:0]                       port_core_srst_n;
  logic [PORTS-1:0]                       port_ring_srst_n;
  logic [PORTS+1:0]                       unit_srst_n;
  logic                                   top_ring_srst_n;

  logic [PORTS-1:0]                       lnk_clk;
  logic [PORTS-1:0]                       lnk_rst_n;
  logic [PORTS-1:0]                       lnk_rx_valid;
  logic [PORTS-1:0]                       lnk_rx_sop;
  logic [PORTS-1:0][127:0]                lnk_rx_data;
  logic [PORTS-1:0]                       lnk_credit;
  logic [PORTS-1:0]                       rel_valid;
  logic [PORTS-1:0][127:0]                rel_data;
  logic [PORTS-1:0][39:0]                 rel_sideband;
  logic [PORTS-1:0]                       rel_credit;

  logic [PORTS-1:0]                       beat_valid;
  logic [PORTS-1:0]                       beat_pool;
  logic [PORTS-1:0]                       beat_defer;
  logic [PORTS-1:0]                       beat_sop;
  logic [PORTS-1:0]                       beat_eop;
  logic [PORTS-1:0][2:0]                  beat_index;
  logic [PORTS-1:0][5:0]                  beat_stream;
  logic [PORTS-1:0][7:0]                  beat_slot;
  logic [PORTS-1:0][127:0]                beat_data;
  logic [PORTS-1:0]                       beat_hold;
  logic [PORTS-1:0]                       slot_valid;
  logic [PORTS-1:0][7:0]                  slot_id;
  logic [PORTS-1:0]                       slot_take;
  logic [PORTS-1:0]                       read_valid;
  logic [PORTS-1:0][7:0]                  read_slot;
  logic [PORTS-1:0][5:0]                  read_stream;
  logic [PORTS-1:0]                       read_hold;
  logic [PORTS-1:0]                       pool_done;
  logic [PORTS-1:0]                       pool_start;
  logic [PORTS-1:0]                       channel_held;

  logic [PORTS:0]                         ring_valid;
  logic [PORTS:0]                         ring_write;
  logic [PORTS:0]                         ring_ack;
  logic [PORTS:0][11:0]                   ring_addr;
  logic [PORTS:0][31:0]                   ring_data;

  logic [PORTS-1:0]                       bypass_valid;
  logic [PORTS-1:0]                       bypass_sop;
  logic [PORTS-1:0]                       bypass_eop;
  logic [PORTS-1:0][2:0]                  bypass_index;
  logic [PORTS-1:0][127:0]                bypass_data;
  logic [PORTS-1:0]                       bypass_pop;
  logic [PORTS-1:0]                       write_valid;
  logic [PORTS-1:0][BANKS-1:0]            write_bank;
  logic [PORTS-1:0][BANKS-1:0]            write_request;
  logic [PORTS-1:0][2:0]                  write_index;
  logic [PORTS-1:0][7:0]                  write_slot;
  logic [PORTS-1:0]                       write_has_data;
  logic [PORTS-1:0][127:0]                write_data;
  logic [PORTS-1:0]                       bypass_blocked;
  logic [PORTS-1:0]                       in_order_queued;
  logic [PORTS-1:0]                       deferred_queued;
  logic [PORTS-1:0]                       deferred_eligible;
  logic [PORTS-1:0][5:0]                  pool_stream;
  logic [PORTS-1:0]                       write_pop;

  logic [PORTS-1:0]                       read_request;
  logic [PORTS-1:0][4:0]                  read_request_bank;
  logic [PORTS-1:0][15:0]                 read_request_meta;
  logic [PORTS-1:0][5:0]                  read_request_stream;
  logic [PORTS-1:0]                       read_request_early;
  logic [PORTS-1:0]                       read_grant;

  logic [BANKS-1:0][PORTS-1:0]            bank_read_request;
  logic [BANKS-1:0][PORTS-1:0]            bank_write_request;
  logic [BANKS-1:0][PORTS-1:0]            bank_read_grant;
  logic [BANKS-1:0][PORTS-1:0]            bank_write_grant;
  logic [BANKS-1:0]                       bank_stage_load;
  logic [BANKS-1:0][PORTS-1:0]            bank_read_behind;
  logic [BANKS-1:0]                       bank_request_valid;
  logic [BANKS-1:0]                       bank_request_write;
  logic [BANKS-1:0][15:0]                 bank_request_meta;
  logic [BANKS-1:0]                       bank_inject;
  logic [BANKS-1:0][127:0]                bank_request_data;
  logic [BANKS-1:0][5:0]                  bank_request_stream;
  logic [BANKS-1:0]                       bank_flag_valid;
  logic [BANKS-1:0]                       bank_flag_write;
  logic [BANKS-1:0][15:0]                 bank_flag_meta;
  logic [BANKS-1:0]                       bank_result_valid;
  logic [BANKS-1:0][15:0]                 bank_result_meta;
  logic [BANKS-1:0][7:0]                  bank_result_channel;
  logic [BANKS-1:0][5:0]                  bank_result_stream;
  logic [BANKS-1:0][127:0]                bank_result_data;
  logic [BANKS-1:0]                       bank_result_corrected;
  logic [BANKS-1:0]                       bank_result_uncorrectable;

  logic [PORTS-1:0]                       lane_valid;
  logic [PORTS-1:0][2:0]                  lane_beat;
  logic [PORTS-1:0]                       lane_last;
  logic [PORTS-1:0][5:0]                  lane_stream;
  logic [PORTS-1:0][127:0]                lane_data;
  logic [PORTS-1:0]                       lane_corrected;
  logic [PORTS-1:0]                       lane_uncorrectable;
  logic [PORTS-1:0]                       lane_pop;
  logic                                   lane_collision;

  logic [255:0]                           written;
  logic [PORTS-1:0][7:0]                  lookup_slot;
  logic [PORTS-1:0]                       lookup_written;
  logic [PORTS-1:0]                       lookup_has_data;
  logic [8:0]                             free_slots;
  logic                                   inject_armed;
  logic                                   inject_double;
  logic [5:0]                             inject_bit;
  logic                                   inject_used;

  // pins

  assign lnk_clk[0] = lnk0_clk;
  assign lnk_rst_n[0] = lnk0_rst_n;
  assign lnk_rx_valid[0] = lnk0_rx_valid;
  assign lnk_rx_sop[0] = lnk0_rx_sop;
  assign lnk_rx_data[0] = lnk0_rx_data;
  assign lnk0_credit = lnk_credit[0];
  assign rel0_valid = rel_valid[0];
  assign rel0_data = rel_data[0];
  assign rel0_sideband = rel_sideband[0];
  assign rel_credit[0] = rel0_credit;

  assign lnk_clk[1] = lnk1_clk;
  assign lnk_rst_n[1] = lnk1_rst_n;
  assign lnk_rx_valid[1] = lnk1_rx_valid;
  assign lnk_rx_sop[1] = lnk1_rx_sop;
  assign lnk_rx_data[1] = lnk1_rx_data;
  assign lnk1_credit = lnk_credit[1];
  assign rel1_valid = rel_valid[1];
  assign rel1_data = rel_data[1];
  assign rel1_sideband = rel_sideband[1];
  assign rel_credit[1] = rel1_credit;

  assign lnk_clk[2] = lnk2_clk;
  assign lnk_rst_n[2] = lnk2_rst_n;
  assign lnk_rx_valid[2] = lnk2_rx_valid;
  assign lnk_rx_sop[2] = lnk2_rx_sop;
  assign lnk_rx_data[2] = lnk2_rx_data;
  assign lnk2_credit = lnk_credit[2];
  assign rel2_valid = rel_valid[2];
  assign rel2_data = rel_data[2];
  assign rel2_sideband = rel_sideband[2];
  assign rel_credit[2] = rel2_credit;

  assign lnk_clk[3] = lnk3_clk;
  assign lnk_rst_n[3] = lnk3_rst_n;
  assign lnk_rx_valid[3] = lnk3_rx_valid;
  assign lnk_rx_sop[3] = lnk3_rx_sop;
  assign lnk_rx_data[3] = lnk3_rx_data;
  assign lnk3_credit = lnk_credit[3];
  assign rel3_valid = rel_valid[3];
  assign rel3_data = rel_data[3];
  assign rel3_sideband = rel_sideband[3];
  assign rel_credit[3] = rel3_credit;

  assign lnk_clk[4] = lnk4_clk;
  assign lnk_rst_n[4] = lnk4_rst_n;
  assign lnk_rx_valid[4] = lnk4_rx_valid;
  assign lnk_rx_sop[4] = lnk4_rx_sop;
  assign lnk_rx_data[4] = lnk4_rx_data;
  assign lnk4_credit = lnk_credit[4];
  assign rel4_valid = rel_valid[4];
  assign rel4_data = rel_data[4];
  assign rel4_sideband = rel_sideband[4];
  assign rel_credit[4] = rel4_credit;

  assign lnk_clk[5] = lnk5_clk;
  assign lnk_rst_n[5] = lnk5_rst_n;
  assign lnk_rx_valid[5] = lnk5_rx_valid;
  assign lnk_rx_sop[5] = lnk5_rx_sop;
  assign lnk_rx_data[5] = lnk5_rx_data;
  assign lnk5_credit = lnk_credit[5];
  assign rel5_valid = rel_valid[5];
  assign rel5_data = rel_data[5];
  assign rel5_sideband = rel_sideband[5];
  assign rel_credit[5] = rel5_credit;

  assign lnk_clk[6] = lnk6_clk;
  assign lnk_rst_n[6] = lnk6_rst_n;
  assign lnk_rx_valid[6] = lnk6_rx_valid;
  assign lnk_rx_sop[6] = lnk6_rx_sop;
  assign lnk_rx_data[6] = lnk6_rx_data;
  assign lnk6_credit = lnk_credit[6];
  assign rel6_valid = rel_valid[6];
  assign rel6_data = rel_data[6];
  assign rel6_sideband = rel_sideband[6];
  assign rel_credit[6] = rel6_credit;

  assign lnk_clk[7] = lnk7_clk;
  assign lnk_rst_n[7] = lnk7_rst_n;
  assign lnk_rx_valid[7] = lnk7_rx_valid;
  assign lnk_rx_sop[7] = lnk7_rx_sop;
  assign lnk_rx_data[7] = lnk7_rx_data;
  assign lnk7_credit = lnk_credit[7];
  assign rel7_valid = rel_valid[7];
  assign rel7_data = rel_data[7];
  assign rel7_sideband = rel_sideband[7];
  assign rel_credit[7] = rel7_credit;

  // resets
  rob_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .srst_n(core_srst_n)
  );

  rob_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .srst_n(ring_srst_n)
  );

  // reset branches of equal depth
  rob_reset_pipe #(
    .DEPTH   (2),
    .BRANCHES(2 * PORTS + 2)
  ) u_core_reset_pipe (
    .clk          (core_clk),
    .srst_n       (core_srst_n),
    .branch_srst_n({unit_srst_n, port_core_srst_n})
  );

  rob_reset_pipe #(
    .DEPTH   (2),
    .BRANCHES(PORTS + 1)
  ) u_ring_reset_pipe (
    .clk          (ring_clk),
    .srst_n       (ring_srst_n),
    .branch_srst_n({top_ring_srst_n, port_ring_srst_n})
  );

  // partitions
  rob_port u_port0 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[0]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[0]),
    .lnk_rst_n     (lnk_rst_n[0]),
    .ring_srst_n   (port_ring_srst_n[0]),
    .station       (4'd0),
    .lnk_rx_valid  (lnk_rx_valid[0]),
    .lnk_rx_sop    (lnk_rx_sop[0]),
    .lnk_rx_data   (lnk_rx_data[0]),
    .lnk_credit    (lnk_credit[0]),
    .beat_valid    (beat_valid[0]),
    .beat_pool     (beat_pool[0]),
    .beat_defer    (beat_defer[0]),
    .beat_sop      (beat_sop[0]),
    .beat_eop      (beat_eop[0]),
    .beat_index    (beat_index[0]),
    .beat_stream   (beat_stream[0]),
    .beat_slot     (beat_slot[0]),
    .beat_data     (beat_data[0]),
    .beat_hold     (beat_hold[0]),
    .slot_valid    (slot_valid[0]),
    .slot_id       (slot_id[0]),
    .slot_take     (slot_take[0]),
    .read_valid    (read_valid[0]),
    .read_slot     (read_slot[0]),
    .read_stream   (read_stream[0]),
    .read_hold     (read_hold[0]),
    .pool_done     (pool_done[0]),
    .channel_held  (channel_held[0]),
    .ring_in_valid (ring_valid[0]),
    .ring_in_write (ring_write[0]),
    .ring_in_ack   (ring_ack[0]),
    .ring_in_addr  (ring_addr[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_write(ring_write[1]),
    .ring_out_ack  (ring_ack[1]),
    .ring_out_addr (ring_addr[1]),
    .ring_out_data (ring_data[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  rob_port u_port1 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[1]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[1]),
    .lnk_rst_n     (lnk_rst_n[1]),
    .ring_srst_n   (port_ring_srst_n[1]),
    .station       (4'd1),
    .lnk_rx_valid  (lnk_rx_valid[1]),
    .lnk_rx_sop    (lnk_rx_sop[1]),
    .lnk_rx_data   (lnk_rx_data[1]),
    .lnk_credit    (lnk_credit[1]),
    .beat_valid    (beat_valid[1]),
    .beat_pool     (beat_pool[1]),
    .beat_defer    (beat_defer[1]),
    .beat_sop      (beat_sop[1]),
    .beat_eop      (beat_eop[1]),
    .beat_index    (beat_index[1]),
    .beat_stream   (beat_stream[1]),
    .beat_slot     (beat_slot[1]),
    .beat_data     (beat_data[1]),
    .beat_hold     (beat_hold[1]),
    .slot_valid    (slot_valid[1]),
    .slot_id       (slot_id[1]),
    .slot_take     (slot_take[1]),
    .read_valid    (read_valid[1]),
    .read_slot     (read_slot[1]),
    .read_stream   (read_stream[1]),
    .read_hold     (read_hold[1]),
    .pool_done     (pool_done[1]),
    .channel_held  (channel_held[1]),
    .ring_in_valid (ring_valid[1]),
    .ring_in_write (ring_write[1]),
    .ring_in_ack   (ring_ack[1]),
    .ring_in_addr  (ring_addr[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_write(ring_write[2]),
    .ring_out_ack  (ring_ack[2]),
    .ring_out_addr (ring_addr[2]),
    .ring_out_data (ring_data[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  rob_port u_port2 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[2]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[2]),
    .lnk_rst_n     (lnk_rst_n[2]),
    .ring_srst_n   (port_ring_srst_n[2]),
    .station       (4'd2),
    .lnk_rx_valid  (lnk_rx_valid[2]),
    .lnk_rx_sop    (lnk_rx_sop[2]),
    .lnk_rx_data   (lnk_rx_data[2]),
    .lnk_credit    (lnk_credit[2]),
    .beat_valid    (beat_valid[2]),
    .beat_pool     (beat_pool[2]),
    .beat_defer    (beat_defer[2]),
    .beat_sop      (beat_sop[2]),
    .beat_eop      (beat_eop[2]),
    .beat_index    (beat_index[2]),
    .beat_stream   (beat_stream[2]),
    .beat_slot     (beat_slot[2]),
    .beat_data     (beat_data[2]),
    .beat_hold     (beat_hold[2]),
    .slot_valid    (slot_valid[2]),
    .slot_id       (slot_id[2]),
    .slot_take     (slot_take[2]),
    .read_valid    (read_valid[2]),
    .read_slot     (read_slot[2]),
    .read_stream   (read_stream[2]),
    .read_hold     (read_hold[2]),
    .pool_done     (pool_done[2]),
    .channel_held  (channel_held[2]),
    .ring_in_valid (ring_valid[2]),
    .ring_in_write (ring_write[2]),
    .ring_in_ack   (ring_ack[2]),
    .ring_in_addr  (ring_addr[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_write(ring_write[3]),
    .ring_out_ack  (ring_ack[3]),
    .ring_out_addr (ring_addr[3]),
    .ring_out_data (ring_data[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  rob_port u_port3 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[3]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[3]),
    .lnk_rst_n     (lnk_rst_n[3]),
    .ring_srst_n   (port_ring_srst_n[3]),
    .station       (4'd3),
    .lnk_rx_valid  (lnk_rx_valid[3]),
    .lnk_rx_sop    (lnk_rx_sop[3]),
    .lnk_rx_data   (lnk_rx_data[3]),
    .lnk_credit    (lnk_credit[3]),
    .beat_valid    (beat_valid[3]),
    .beat_pool     (beat_pool[3]),
    .beat_defer    (beat_defer[3]),
    .beat_sop      (beat_sop[3]),
    .beat_eop      (beat_eop[3]),
    .beat_index    (beat_index[3]),
    .beat_stream   (beat_stream[3]),
    .beat_slot     (beat_slot[3]),
    .beat_data     (beat_data[3]),
    .beat_hold     (beat_hold[3]),
    .slot_valid    (slot_valid[3]),
    .slot_id       (slot_id[3]),
    .slot_take     (slot_take[3]),
    .read_valid    (read_valid[3]),
    .read_slot     (read_slot[3]),
    .read_stream   (read_stream[3]),
    .read_hold     (read_hold[3]),
    .pool_done     (pool_done[3]),
    .channel_held  (channel_held[3]),
    .ring_in_valid (ring_valid[3]),
    .ring_in_write (ring_write[3]),
    .ring_in_ack   (ring_ack[3]),
    .ring_in_addr  (ring_addr[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_write(ring_write[4]),
    .ring_out_ack  (ring_ack[4]),
    .ring_out_addr (ring_addr[4]),
    .ring_out_data (ring_data[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  rob_port u_port4 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[4]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[4]),
    .lnk_rst_n     (lnk_rst_n[4]),
    .ring_srst_n   (port_ring_srst_n[4]),
    .station       (4'd4),
    .lnk_rx_valid  (lnk_rx_valid[4]),
    .lnk_rx_sop    (lnk_rx_sop[4]),
    .lnk_rx_data   (lnk_rx_data[4]),
    .lnk_credit    (lnk_credit[4]),
    .beat_valid    (beat_valid[4]),
    .beat_pool     (beat_pool[4]),
    .beat_defer    (beat_defer[4]),
    .beat_sop      (beat_sop[4]),
    .beat_eop      (beat_eop[4]),
    .beat_index    (beat_index[4]),
    .beat_stream   (beat_stream[4]),
    .beat_slot     (beat_slot[4]),
    .beat_data     (beat_data[4]),
    .beat_hold     (beat_hold[4]),
    .slot_valid    (slot_valid[4]),
    .slot_id       (slot_id[4]),
    .slot_take     (slot_take[4]),
    .read_valid    (read_valid[4]),
    .read_slot     (read_slot[4]),
    .read_stream   (read_stream[4]),
    .read_hold     (read_hold[4]),
    .pool_done     (pool_done[4]),
    .channel_held  (channel_held[4]),
    .ring_in_valid (ring_valid[4]),
    .ring_in_write (ring_write[4]),
    .ring_in_ack   (ring_ack[4]),
    .ring_in_addr  (ring_addr[4]),
    .ring_in_data  (ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_write(ring_write[5]),
    .ring_out_ack  (ring_ack[5]),
    .ring_out_addr (ring_addr[5]),
    .ring_out_data (ring_data[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  rob_port u_port5 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[5]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[5]),
    .lnk_rst_n     (lnk_rst_n[5]),
    .ring_srst_n   (port_ring_srst_n[5]),
    .station       (4'd5),
    .lnk_rx_valid  (lnk_rx_valid[5]),
    .lnk_rx_sop    (lnk_rx_sop[5]),
    .lnk_rx_data   (lnk_rx_data[5]),
    .lnk_credit    (lnk_credit[5]),
    .beat_valid    (beat_valid[5]),
    .beat_pool     (beat_pool[5]),
    .beat_defer    (beat_defer[5]),
    .beat_sop      (beat_sop[5]),
    .beat_eop      (beat_eop[5]),
    .beat_index    (beat_index[5]),
    .beat_stream   (beat_stream[5]),
    .beat_slot     (beat_slot[5]),
    .beat_data     (beat_data[5]),
    .beat_hold     (beat_hold[5]),
    .slot_valid    (slot_valid[5]),
    .slot_id       (slot_id[5]),
    .slot_take     (slot_take[5]),
    .read_valid    (read_valid[5]),
    .read_slot     (read_slot[5]),
    .read_stream   (read_stream[5]),
    .read_hold     (read_hold[5]),
    .pool_done     (pool_done[5]),
    .channel_held  (channel_held[5]),
    .ring_in_valid (ring_valid[5]),
    .ring_in_write (ring_write[5]),
    .ring_in_ack   (ring_ack[5]),
    .ring_in_addr  (ring_addr[5]),
    .ring_in_data  (ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_write(ring_write[6]),
    .ring_out_ack  (ring_ack[6]),
    .ring_out_addr (ring_addr[6]),
    .ring_out_data (ring_data[6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  rob_port u_port6 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[6]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[6]),
    .lnk_rst_n     (lnk_rst_n[6]),
    .ring_srst_n   (port_ring_srst_n[6]),
    .station       (4'd6),
    .lnk_rx_valid  (lnk_rx_valid[6]),
    .lnk_rx_sop    (lnk_rx_sop[6]),
    .lnk_rx_data   (lnk_rx_data[6]),
    .lnk_credit    (lnk_credit[6]),
    .beat_valid    (beat_valid[6]),
    .beat_pool     (beat_pool[6]),
    .beat_defer    (beat_defer[6]),
    .beat_sop      (beat_sop[6]),
    .beat_eop      (beat_eop[6]),
    .beat_index    (beat_index[6]),
    .beat_stream   (beat_stream[6]),
    .beat_slot     (beat_slot[6]),
    .beat_data     (beat_data[6]),
    .beat_hold     (beat_hold[6]),
    .slot_valid    (slot_valid[6]),
    .slot_id       (slot_id[6]),
    .slot_take     (slot_take[6]),
    .read_valid    (read_valid[6]),
    .read_slot     (read_slot[6]),
    .read_stream   (read_stream[6]),
    .read_hold     (read_hold[6]),
    .pool_done     (pool_done[6]),
    .channel_held  (channel_held[6]),
    .ring_in_valid (ring_valid[6]),
    .ring_in_write (ring_write[6]),
    .ring_in_ack   (ring_ack[6]),
    .ring_in_addr  (ring_addr[6]),
    .ring_in_data  (ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_write(ring_write[7]),
    .ring_out_ack  (ring_ack[7]),
    .ring_out_addr (ring_addr[7]),
    .ring_out_data (ring_data[7]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  rob_port u_port7 (
    .core_clk      (core_clk),
    .lnk_clk       (lnk_clk[7]),
    .ring_clk      (ring_clk),
    .core_srst_n   (port_core_srst_n[7]),
    .lnk_rst_n     (lnk_rst_n[7]),
    .ring_srst_n   (port_ring_srst_n[7]),
    .station       (4'd7),
    .lnk_rx_valid  (lnk_rx_valid[7]),
    .lnk_rx_sop    (lnk_rx_sop[7]),
    .lnk_rx_data   (lnk_rx_data[7]),
    .lnk_credit    (lnk_credit[7]),
    .beat_valid    (beat_valid[7]),
    .beat_pool     (beat_pool[7]),
    .beat_defer    (beat_defer[7]),
    .beat_sop      (beat_sop[7]),
    .beat_eop      (beat_eop[7]),
    .beat_index    (beat_index[7]),
    .beat_stream   (beat_stream[7]),
    .beat_slot     (beat_slot[7]),
    .beat_data     (beat_data[7]),
    .beat_hold     (beat_hold[7]),
    .slot_valid    (slot_valid[7]),
    .slot_id       (slot_id[7]),
    .slot_take     (slot_take[7]),
    .read_valid    (read_valid[7]),
    .read_slot     (read_slot[7]),
    .read_stream   (read_stream[7]),
    .read_hold     (read_hold[7]),
    .pool_done     (pool_done[7]),
    .channel_held  (channel_held[7]),
    .ring_in_valid (ring_valid[7]),
    .ring_in_write (ring_write[7]),
    .ring_in_ack   (ring_ack[7]),
    .ring_in_addr  (ring_addr[7]),
    .ring_in_data  (ring_data[7]),
    .ring_out_valid(ring_valid[8]),
    .ring_out_write(ring_write[8]),
    .ring_out_ack  (ring_ack[8]),
    .ring_out_addr (ring_addr[8]),
    .ring_out_data (ring_data[8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  // the top's own chains are stitched in layout
  assign scan_out[71:64] = 8'd0;

  // per-port units
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic         beat_edge_valid;
    logic [148:0] beat_edge_word;
    logic         beat_near_valid;
    logic [148:0] beat_near_word;
    logic         read_edge_valid;
    logic [13:0]  read_edge_word;
    logic         read_near_valid;
    logic [13:0]  read_near_word;
    logic [4:0]   read_near_ahead;
    logic [4:0]   pool_ahead;
    logic         write_send;
    logic [4:0]   write_send_bank;
    logic [2:0]   write_send_index;
    logic [7:0]   write_send_slot;
    logic         write_send_has_data;
    logic [127:0] write_send_data;
    logic         write_room;
    logic [1:0]   write_held;
    logic [1:0]   write_held_next;
    logic [BANKS-1:0] write_request_stay;
    logic [BANKS-1:0] write_request_move;
    logic [BANKS-1:0] write_request_held;
    logic         write_front;
    logic         write_back;
    logic [1:0][144:0] write_word;
    logic         lane_credit;

    // beat bus, registered beside the partition and again beside the queue
    always_ff @(posedge core_clk) begin
      if (!unit_srst_n[port]) begin
        beat_edge_valid <= 1'b0;
        beat_near_valid <= 1'b0;
      end else begin
        beat_edge_valid <= beat_valid[port];
        beat_near_valid <= beat_edge_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      beat_edge_word <= {beat_defer[port], beat_pool[port], beat_sop[port], beat_eop[port], beat_index[port], beat_stream[port],
                         beat_slot[port], beat_data[port]};
      beat_near_word <= beat_edge_word;
    end

    // drain requests, registered beside the partition and again beside the banks
    always_ff @(posedge core_clk) begin
      if (!unit_srst_n[port]) begin
        read_edge_valid <= 1'b0;
        read_near_valid <= 1'b0;
      end else begin
        read_edge_valid <= read_valid[port];
        read_near_valid <= read_edge_valid;
      end
    end

    always_ff @(posedge core_clk) begin
      read_edge_word <= {read_stream[port], read_slot[port]};
      read_near_word <= read_edge_word;
      read_near_ahead <= pool_ahead - 5'(write_pop[port] && pool_ahead != '0);
    end

    // pool beats that have left the partition and are not yet in a bank's write stage
    // The count as a drain request reaches the edge register covers every beat that left before
    // it, and the beats leave the queue's write order oldest first.
    always_ff @(posedge core_clk) begin
      if (!unit_srst_n[port]) begin
        pool_ahead <= '0;
      end else begin
        pool_ahead <= pool_ahead + 5'(beat_valid[port] && beat_pool[port]) - 5'(write_pop[port]);
      end
    end

    pool_ahead_bound: assert property (@(posedge core_clk) disable iff (unit_srst_n[port] !== 1'b1)
      pool_ahead <= 5'd15 && !(write_pop[port] && pool_ahead == '0));

    rob_top_input_queue u_input_queue (
      .clk           (core_clk),
      .srst_n        (unit_srst_n[port]),
      .scan_en       (scan_en),
      .beat_valid    (beat_near_valid),
      .beat_pool     (beat_near_word[147]),
      .beat_defer    (beat_near_word[148]),
      .beat_sop      (beat_near_word[146]),
      .beat_eop      (beat_near_word[145]),
      .beat_index    (beat_near_word[144:142]),
      .beat_stream   (beat_near_word[141:136]),
      .beat_slot     (beat_near_word[135:128]),
      .beat_data     (beat_near_word[127:0]),
      .beat_hold     (beat_hold[port]),
      .bypass_valid  (bypass_valid[port]),
      .bypass_sop    (bypass_sop[port]),
      .bypass_eop    (bypass_eop[port]),
      .bypass_index  (bypass_index[port]),
      .bypass_data   (bypass_data[port]),
      .bypass_pop    (bypass_pop[port]),
      .write_send    (write_send),
      .write_bank    (write_send_bank),
      .write_index   (write_send_index),
      .write_slot    (write_send_slot),
      .write_has_data(write_send_has_data),
      .write_data    (write_send_data),
      .write_room    (write_room),
      .pool_start    (pool_start[port]),
      .deferred_queued(deferred_queued[port]),
      .deferred_eligible(deferred_eligible[port]),
      .query_stream  (pool_stream[port]),
      .query_hit     (bypass_blocked[port]),
      .in_order_queued(in_order_queued[port])
    );

    // two pool write registers beside the banks, fed by the queue's write head without logic
    always_comb begin
      write_held_next = write_held;
      if (write_pop[port]) begin
        write_held_next[write_front] = 1'b0;
      end
      if (write_send) begin
        write_held_next[write_back] = 1'b1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!unit_srst_n[port]) begin
        write_held <= '0;
        write_front <= 1'b0;
        write_back <= 1'b0;
        write_room <= 1'b1;
      end else begin
        write_held <= write_held_next;
        write_room <= write_held_next != 2'b11;
        if (write_pop[port]) begin
          write_front <= !write_front;
        end
        if (write_send) begin
          write_back <= !write_back;
        end
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_write
      logic         write_clk;
      logic [4:0]   held_bank;
      logic [2:0]   held_index;
      logic [7:0]   held_slot;
      logic         held_has_data;
      logic [127:0] held_data;

      rob_clock_gate u_write_gate (
        .clk        (core_clk),
        .enable     (write_send && write_back == 1'(slot)),
        .test_enable(scan_en),
        .gclk       (write_clk)
      );

      always_ff @(posedge write_clk) begin
        held_bank <= write_send_bank;
        held_index <= write_send_index;
        held_slot <= write_send_slot;
        held_has_data <= write_send_has_data;
        held_data <= write_send_data;
      end

      assign write_word[slot] = {held_bank, held_index, held_slot, held_has_data, held_data};
    end

    assign write_valid[port] = write_held[write_front];
    assign {write_bank[port], write_index[port], write_slot[port], write_has_data[port], write_data[port]}
      = write_word[write_front];

    // bank requests of the next front register
    // They are registered, to keep the front select and the bank decode out of the banks' write
    // picks. A register that is empty now is loaded by this cycle's send, if any, because the
    // back register is the front one whenever the front one is empty.
    always_comb begin
      write_request_stay = write_held[write_front] ? write_word[write_front][144:140]
                         : write_send ? write_send_bank : '0;
      write_request_move = write_held[!write_front] ? write_word[!write_front][144:140]
                         : write_send ? write_send_bank : '0;
    end

    always_ff @(posedge core_clk) begin
      if (!unit_srst_n[port]) begin
        write_request_held <= '0;
      end else begin
        write_request_held <= write_pop[port] ? write_request_move : write_request_stay;
      end
    end

    assign write_request[port] = write_request_held;

    write_request_match: assert property (@(posedge core_clk) disable iff (unit_srst_n[port] !== 1'b1)
      write_request[port] == (write_valid[port] ? write_bank[port] : '0));

    write_register_free: assert property (@(posedge core_clk) disable iff (unit_srst_n[port] !== 1'b1)
      write_send |-> !write_held[write_back]);

    rob_channel #(
      .POOL_DEPTH(7)
    ) u_channel (
      .clk               (core_clk),
      .srst_n            (unit_srst_n[port]),
      .scan_en           (scan_en),
      .bypass_valid      (bypass_valid[port]),
      .bypass_sop        (bypass_sop[port]),
      .bypass_eop        (bypass_eop[port]),
      .bypass_index      (bypass_index[port]),
      .bypass_data       (bypass_data[port]),
      .bypass_blocked    (bypass_blocked[port]),
      .in_order_queued   (in_order_queued[port]),
      .deferred_queued   (deferred_queued[port]),
      .deferred_eligible (deferred_eligible[port]),
      .bypass_pop        (bypass_pop[port]),
      .pool_stream       (pool_stream[port]),
      .lane_valid        (lane_valid[port]),
      .lane_beat         (lane_beat[port]),
      .lane_last         (lane_last[port]),
      .lane_stream       (lane_stream[port]),
      .lane_data         (lane_data[port]),
      .lane_corrected    (lane_corrected[port]),
      .lane_uncorrectable(lane_uncorrectable[port]),
      .lane_pop          (lane_pop[port]),
      .rel_valid         (rel_valid[port]),
      .rel_data          (rel_data[port]),
      .rel_sideband      (rel_sideband[port]),
      .rel_credit        (rel_credit[port]),
      .pool_done         (pool_done[port]),
      .pool_start        (pool_start[port]),
      .channel_held      (channel_held[port])
    );

    rob_read_scheduler #(
      .CHANNEL   (port),
      .LANE_DEPTH(7)
    ) u_read_scheduler (
      .clk           (core_clk),
      .srst_n        (unit_srst_n[port]),
      .scan_en       (scan_en),
      .read_valid    (read_near_valid),
      .read_slot     (read_near_word[7:0]),
      .read_stream   (read_near_word[13:8]),
      .read_slot_next(read_edge_word[7:0]),
      .read_ahead    (read_near_ahead),
      .write_taken   (write_pop[port]),
      .read_hold     (read_hold[port]),
      .lookup_slot   (lookup_slot[port]),
      .lookup_written(lookup_written[port]),
      .lookup_has_data(lookup_has_data[port]),
      .op_valid      (bank_flag_valid),
      .op_write      (bank_flag_write),
      .op_meta       (bank_flag_meta),
      .request       (read_request[port]),
      .request_bank  (read_request_bank[port]),
      .request_meta  (read_request_meta[port]),
      .request_stream(read_request_stream[port]),
      .request_early (read_request_early[port]),
      .grant         (read_grant[port]),
      .lane_pop      (lane_credit)
    );

    // a freed lane entry is returned to the scheduler through a register, since the channel
    // sits at its pins and the scheduler beside the banks
    always_ff @(posedge core_clk) begin
      if (!unit_srst_n[port]) begin
        lane_credit <= 1'b0;
      end else begin
        lane_credit <= lane_pop[port];
      end
    end

    // no read of a slot before its last beat is written, unless the bank orders it behind the
    // port's staged writes
    written_before_read: assert property (@(posedge core_clk) disable iff (unit_srst_n[port] !== 1'b1)
      read_grant[port] && !read_request_early[port] |-> written[read_request_meta[port][15:8]]);
  end

  // bank requests and grants
  always_comb begin
    read_grant = '0;
    write_pop = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        bank_read_behind[bank][port] = read_request[port] && read_request_bank[port][bank] && read_request_early[port];
        bank_read_request[bank][port] = read_request[port] && read_request_bank[port][bank];
        bank_write_request[bank][port] = write_request[port][bank];
      end
      read_grant = read_grant | bank_read_grant[bank];
      write_pop = write_pop | bank_write_grant[bank];
    end
  end

  // injection into the lowest bank that stages a write
  // The use is registered on its way to the ring stop, which clears the armed flag a cycle
  // later, so the registered use also blocks that cycle.
  always_comb begin
    bank_inject = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (inject_armed && !inject_used && bank_stage_load[bank]) begin
        bank_inject = BANKS'(1) << bank;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!unit_srst_n[PORTS]) begin
      inject_used <= 1'b0;
    end else begin
      inject_used <= bank_inject != '0;
    end
  end

  // pool banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       inject_write;
    logic       inject_write_double;
    logic [5:0] inject_write_bit;

    rob_pool_arbiter u_arbiter (
      .clk           (core_clk),
      .srst_n        (unit_srst_n[PORTS]),
      .scan_en       (scan_en),
      .read_request  (bank_read_request[bank]),
      .read_behind   (bank_read_behind[bank]),
      .read_meta     (read_request_meta),
      .read_stream   (read_request_stream),
      .write_request (bank_write_request[bank]),
      .write_slot    (write_slot),
      .write_index   (write_index),
      .write_has_data(write_has_data),
      .write_data    (write_data),
      .inject        (bank_inject[bank]),
      .inject_double (inject_double),
      .inject_bit    (inject_bit),
      .read_grant    (bank_read_grant[bank]),
      .write_grant   (bank_write_grant[bank]),
      .stage_load    (bank_stage_load[bank]),
      .request_valid (bank_request_valid[bank]),
      .request_write (bank_request_write[bank]),
      .request_meta  (bank_request_meta[bank]),
      .request_data  (bank_request_data[bank]),
      .request_stream(bank_request_stream[bank]),
      .request_inject(inject_write),
      .request_inject_double(inject_write_double),
      .request_inject_bit(inject_write_bit)
    );

    rob_pool_bank u_bank (
      .clk                 (core_clk),
      .srst_n              (unit_srst_n[PORTS]),
      .request_valid       (bank_request_valid[bank]),
      .request_write       (bank_request_write[bank]),
      .request_meta        (bank_request_meta[bank]),
      .request_data        (bank_request_data[bank]),
      .request_stream      (bank_request_stream[bank]),
      .request_inject      (inject_write),
      .request_inject_double(inject_write_double),
      .request_inject_bit  (inject_write_bit),
      .flag_valid          (bank_flag_valid[bank]),
      .flag_write          (bank_flag_write[bank]),
      .flag_meta           (bank_flag_meta[bank]),
      .result_valid        (bank_result_valid[bank]),
      .result_meta         (bank_result_meta[bank]),
      .result_channel      (bank_result_channel[bank]),
      .result_stream       (bank_result_stream[bank]),
      .result_data         (bank_result_data[bank]),
      .result_corrected    (bank_result_corrected[bank]),
      .result_uncorrectable(bank_result_uncorrectable[bank])
    );

`ifndef SYNTHESIS
    // every read of a slot in a bank follows a write of that slot in the same bank
    logic [255:0] slot_stored;

    always_ff @(posedge core_clk) begin
      if (!unit_srst_n[PORTS]) begin
        slot_stored <= '0;
      end else if (bank_request_valid[bank]) begin
        slot_stored[bank_request_meta[bank][15:8]] <= bank_request_write[bank];
      end
    end

    read_after_write: assert property (@(posedge core_clk) disable iff (unit_srst_n[PORTS] !== 1'b1)
      bank_request_valid[bank] && !bank_request_write[bank] |-> slot_stored[bank_request_meta[bank][15:8]]);
`endif
  end

  rob_free_list u_free_list (
    .clk       (core_clk),
    .srst_n    (unit_srst_n[PORTS]),
    .scan_en   (scan_en),
    .slot_valid(slot_valid),
    .slot_id   (slot_id),
    .slot_take (slot_take),
    .op_valid  (bank_flag_valid),
    .op_write  (bank_flag_write),
    .op_meta   (bank_flag_meta),
    .lookup_slot(lookup_slot),
    .lookup_written(lookup_written),
    .lookup_has_data(lookup_has_data),
    .written   (written),
    .free_slots(free_slots)
  );

  rob_read_xbar u_read_xbar (
    .bank_meta         (bank_result_meta),
    .bank_channel      (bank_result_channel),
    .bank_stream       (bank_result_stream),
    .bank_data         (bank_result_data),
    .bank_corrected    (bank_result_corrected),
    .bank_uncorrectable(bank_result_uncorrectable),
    .lane_valid        (lane_valid),
    .lane_beat         (lane_beat),
    .lane_last         (lane_last),
    .lane_stream       (lane_stream),
    .lane_data         (lane_data),
    .lane_corrected    (lane_corrected),
    .lane_uncorrectable(lane_uncorrectable),
    .collision         (lane_collision)
  );

  // register ring, station 8 first
  rob_top_ring u_ring (
    .ring_clk            (ring_clk),
    .ring_srst_n         (top_ring_srst_n),
    .core_clk            (core_clk),
    .core_srst_n         (unit_srst_n[PORTS+1]),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_ack         (ring_in_ack),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .stop_valid          (ring_valid[0]),
    .stop_write          (ring_write[0]),
    .stop_ack            (ring_ack[0]),
    .stop_addr           (ring_addr[0]),
    .stop_data           (ring_data[0]),
    .return_valid        (ring_valid[PORTS]),
    .return_write        (ring_write[PORTS]),
    .return_ack          (ring_ack[PORTS]),
    .return_addr         (ring_addr[PORTS]),
    .return_data         (ring_data[PORTS]),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_ack        (ring_out_ack),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data),
    .inject_armed        (inject_armed),
    .inject_double       (inject_double),
    .inject_bit          (inject_bit),
    .inject_used         (inject_used),
    .corrected_events    (bank_result_valid & bank_result_corrected),
    .uncorrectable_events(bank_result_valid & bank_result_uncorrectable),
    .free_slots          (free_slots)
  );

  // pool read latency: input registers, macro, read data register, decode register
  pool_read_latency: assert property (@(posedge core_clk) disable iff (unit_srst_n[PORTS] !== 1'b1)
    lane_valid == $past(read_grant, 4));
  one_bank_per_channel: assert property (@(posedge core_clk) disable iff (unit_srst_n[PORTS] !== 1'b1)
    !lane_collision);

endmodule
