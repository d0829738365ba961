module rob_link_rx
  import rob_pkg::*;
(
  input  logic         lnk_clk,
  input  logic         lnk_srst_n,

  input  logic         lnk_rx_valid,
  input  logic         lnk_rx_sop,
  input  logic [127:0] lnk_rx_data,

  input  logic         core_reset_seen,

  output logic         write_valid,
  output logic         write_sop,
  output logic [127:0] write_data,
  output logic         write_flush,
  output logic         write_commit,
  output logic         write_drop,
  output logic         beat_done,

  output logic         rx_message,
  output logic         crc_error,
  output logic         reset_discard
);

  localparam logic [31:0] CRC_POLY = 32'h04c1_1db7;
  localparam logic [31:0] CRC_INIT = 32'hffff_ffff;

  // serial form, bit 127 first, used for the constants only
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [127:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 127; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ ({32{value[31] ^ data[i]}} & CRC_POLY);
    end
    return value;
  endfunction

  function automatic logic [31:0][127:0] data_rows();
    logic [31:0][127:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int i = 0; i < 128; i++) begin
      column = crc_step(32'h0, 128'(1) << i);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0][31:0] state_rows();
    logic [31:0][31:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc_step(32'(1) << i, 128'h0);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  // each crc bit is one xor reduction over a constant mask. written as the
  // serial loop, synthesis could keep a chain 128 gates deep.
  localparam logic [31:0][127:0] DATA_ROWS = data_rows();
  localparam logic [31:0][31:0] STATE_ROWS = state_rows();
  localparam logic [31:0] CRC_START = crc_step(CRC_INIT, 128'h0);

  // input registers
  logic         in_valid;
  logic         in_sop;
  logic [127:0] in_data;

  always_ff @(posedge lnk_clk) begin
    if (!lnk_srst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else begin
      in_valid <= lnk_rx_valid;
      in_sop <= lnk_rx_sop;
    end
  end

  always_ff @(posedge lnk_clk) begin
    in_data <= lnk_rx_data;
  end

  // framing
  logic       open;
  logic [2:0] remaining;
  logic       frame_write;
  logic       frame_last;
  logic       frame_flush;
  logic       frame_error;
  logic       frame_discard;

  always_comb begin
    frame_write = 1'b0;
    frame_last = 1'b0;
    frame_flush = 1'b0;
    frame_error = 1'b0;
    frame_discard = 1'b0;
    if (core_reset_seen) begin
      frame_flush = open;
      frame_discard = in_valid;
    end else if (in_valid && in_sop) begin
      frame_write = 1'b1;
      frame_last = !in_data[HDR_HAS_DATA];
      frame_flush = open;
      frame_error = open;
    end else if (in_valid) begin
      frame_write = open;
      frame_last = open && remaining == 3'd1;
      frame_error = !open;
    end
  end

  always_ff @(posedge lnk_clk) begin
    if (!lnk_srst_n) begin
      open <= 1'b0;
      remaining <= 3'd0;
    end else if (core_reset_seen) begin
      open <= 1'b0;
    end else if (frame_write) begin
      open <= !frame_last;
      remaining <= in_sop ? 3'd4 : remaining - 3'd1;
    end
  end

  // crc contribution of the beat
  logic [127:0] crc_input;
  logic [31:0]  beat_term;

  always_comb begin
    crc_input = in_data;
    if (in_sop) begin
      crc_input[HDR_CRC_LSB +: 32] = 32'h0;
    end
    for (int j = 0; j < 32; j++) begin
      beat_term[j] = ^(crc_input & DATA_ROWS[j]);
    end
  end

  // first stage
  logic         stage1_beat;
  logic         stage1_write;
  logic         stage1_sop;
  logic         stage1_last;
  logic         stage1_flush;
  logic         stage1_error;
  logic         stage1_discard;
  logic [127:0] stage1_data;
  logic [31:0]  stage1_term;

  always_ff @(posedge lnk_clk) begin
    if (!lnk_srst_n) begin
      stage1_beat <= 1'b0;
      stage1_write <= 1'b0;
      stage1_flush <= 1'b0;
      stage1_error <= 1'b0;
      stage1_discard <= 1'b0;
    end else begin
      stage1_beat <= in_valid;
      stage1_write <= frame_write;
      stage1_flush <= frame_flush;
      stage1_error <= frame_error;
      stage1_discard <= frame_discard;
    end
  end

  always_ff @(posedge lnk_clk) begin
    stage1_sop <= in_sop;
    stage1_last <= frame_last;
    stage1_data <= in_data;
    stage1_term <= beat_term;
  end

  // running crc, the only loop of the pipeline
  logic [31:0] crc_state;
  logic [31:0] crc_folded;
  logic [31:0] crc_expected;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      crc_folded[j] = ^(crc_state & STATE_ROWS[j]);
    end
  end

  always_ff @(posedge lnk_clk) begin
    if (!lnk_srst_n) begin
      crc_state <= CRC_INIT;
    end else if (stage1_write) begin
      crc_state <= (stage1_sop ? CRC_START : crc_folded) ^ stage1_term;
    end
  end

  always_ff @(posedge lnk_clk) begin
    if (stage1_write && stage1_sop) begin
      crc_expected <= stage1_data[HDR_CRC_LSB +: 32];
    end
  end

  // second stage
  logic stage2_beat;
  logic stage2_write;
  logic stage2_sop;
  logic stage2_last;
  logic stage2_flush;
  logic stage2_error;
  logic stage2_discard;

  always_ff @(posedge lnk_clk) begin
    if (!lnk_srst_n) begin
      stage2_beat <= 1'b0;
      stage2_write <= 1'b0;
      stage2_flush <= 1'b0;
      stage2_error <= 1'b0;
      stage2_discard <= 1'b0;
    end else begin
      stage2_beat <= stage1_beat;
      stage2_write <= stage1_write;
      stage2_flush <= stage1_flush;
      stage2_error <= stage1_error;
      stage2_discard <= stage1_discard;
    end
  end

  always_ff @(posedge lnk_clk) begin
    stage2_sop <= stage1_sop;
    stage2_last <= stage1_last;
    write_data <= stage1_data;
  end

  // check and fifo write
  logic crc_good;

  assign crc_good = crc_state == crc_expected;
  assign write_valid = stage2_write;
  assign write_sop = stage2_sop;
  assign write_flush = stage2_flush;
  assign write_commit = stage2_write && stage2_last && crc_good;
  assign write_drop = stage2_write && stage2_last && !crc_good;
  assign beat_done = stage2_beat;

  // events
  logic crc_fail;
  logic error_pending;

  assign crc_fail = stage2_write && stage2_last && !crc_good;

  // a header that cuts an open message and is itself a bad header-only
  // message gives two errors in one cycle. the second is held for the next
  // cycle without one, which always comes before another such pair.
  always_ff @(posedge lnk_clk) begin
    if (!lnk_srst_n) begin
      rx_message <= 1'b0;
      crc_error <= 1'b0;
      reset_discard <= 1'b0;
      error_pending <= 1'b0;
    end else begin
      rx_message <= write_commit;
      crc_error <= crc_fail || stage2_error || error_pending;
      reset_discard <= stage2_discard;
      error_pending <= (crc_fail && stage2_error) || (error_pending && (crc_fail || stage2_error));
    end
  end

endmodule
