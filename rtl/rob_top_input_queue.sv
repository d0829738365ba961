module rob_top_input_queue #(
  parameter int DEPTH = 10
) (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  input  logic         beat_pool,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [2:0]   beat_index,
  input  logic [5:0]   beat_stream,
  input  logic [7:0]   beat_slot,
  input  logic [127:0] beat_data,
  output logic         beat_hold,
  output logic         bypass_valid,
  output logic         bypass_sop,
  output logic         bypass_eop,
  output logic [2:0]   bypass_index,
  output logic [127:0] bypass_data,
  input  logic         bypass_pop,
  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [2:0]   write_index,
  output logic [7:0]   write_slot,
  output logic         write_has_data,
  output logic [127:0] write_data,
  output logic [15:0]  write_check,
  input  logic         write_pop,
  input  logic [5:0]   query_stream,
  output logic         query_hit
);

  import rob_pkg::*;

  localparam int ENTRY_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int WIDTH = 1 + 1 + 3 + 8 + 1 + 16 + 128;

  logic [2:0]                  bank;
  logic                        response;
  logic                        message_response;
  logic                        has_data;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_bypass;
  logic [DEPTH-1:0]            entry_response;
  logic [DEPTH-1:0][5:0]       entry_stream;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [ENTRY_WIDTH-1:0]      free_entry;
  logic                        next_bypass_valid;
  logic [ENTRY_WIDTH-1:0]      next_bypass_entry;
  logic                        next_bypass_pop;
  logic                        bypass_direct;
  logic                        stored;
  logic                        bypass_clk;
  logic                        bypass_response;
  logic [5:0]                  bypass_stream;
  logic                        order_valid;
  logic [2:0]                  order_bank;
  logic [ENTRY_WIDTH-1:0]      order_entry;
  logic                        order_pop;
  logic                        stage_clk;
  logic [15:0]                 check;
  logic [132:0]                bypass_word;
  logic                        bypass_word_response;
  logic [5:0]                  bypass_word_stream;
  logic [WIDTH-3:0]            write_word;
  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      count_next;

  // entry fields, check bits included
  rob_pool_bank_map u_bank_map (
    .slot(beat_slot),
    .beat(beat_index),
    .bank(bank)
  );

  rob_secded_encode u_encode_low (
    .data (beat_data[63:0]),
    .check(check[7:0])
  );

  rob_secded_encode u_encode_high (
    .data (beat_data[127:64]),
    .check(check[15:8])
  );

  assign response = beat_sop ? beat_data[HDR_CLASS_LSB +: 2] == CLASS_RESPONSE : message_response;
  assign has_data = beat_sop ? beat_data[HDR_HAS_DATA] : 1'b1;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_sop) begin
      message_response <= response;
    end
  end

  // shared entries, one order per lane, so a pool beat waiting for its bank never blocks a bypass beat
  always_comb begin
    free_entry = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = ENTRY_WIDTH'(entry);
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;
    logic             word_bypass;
    logic             word_response;
    logic [5:0]       word_stream;

    rob_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (stored && free_entry == ENTRY_WIDTH'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {beat_sop, beat_eop, beat_index, beat_slot, has_data, check, beat_data};
      word_bypass <= !beat_pool;
      word_response <= response;
      word_stream <= beat_stream;
    end

    assign entry_data[entry] = word;
    assign entry_bypass[entry] = word_bypass;
    assign entry_response[entry] = word_response;
    assign entry_stream[entry] = word_stream;
  end

  // lane order
  rob_top_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(DEPTH)
  ) u_bypass_order (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .push      (beat_valid && !beat_pool && !bypass_direct),
    .push_data (free_entry),
    .pop       (next_bypass_pop),
    .head_valid(next_bypass_valid),
    .head_data (next_bypass_entry)
  );

  rob_top_fifo #(
    .WIDTH(3 + ENTRY_WIDTH),
    .DEPTH(DEPTH)
  ) u_write_order (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .push      (beat_valid && beat_pool),
    .push_data ({bank, free_entry}),
    .pop       (order_pop),
    .head_valid(order_valid),
    .head_data ({order_bank, order_entry})
  );

  // the read muxes name each entry, so an index past the last one reads zero
  always_comb begin
    bypass_word = '0;
    bypass_word_response = 1'b0;
    bypass_word_stream = '0;
    write_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (next_bypass_entry == ENTRY_WIDTH'(entry)) begin
        bypass_word = {entry_data[entry][WIDTH-1 -: 5], entry_data[entry][127:0]};
        bypass_word_response = entry_response[entry];
        bypass_word_stream = entry_stream[entry];
      end
      if (order_entry == ENTRY_WIDTH'(entry)) begin
        write_word = entry_data[entry][WIDTH-3:0];
      end
    end
  end

  // bypass stage, loaded from the pins when no bypass beat waits
  assign next_bypass_pop = next_bypass_valid && (!bypass_valid || bypass_pop);
  assign bypass_direct = beat_valid && !beat_pool && !next_bypass_valid && (!bypass_valid || bypass_pop);
  assign stored = beat_valid && !bypass_direct;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      bypass_valid <= 1'b0;
    end else if (!bypass_valid || bypass_pop) begin
      bypass_valid <= next_bypass_valid || bypass_direct;
    end
  end

  rob_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (next_bypass_pop || bypass_direct),
    .test_enable(scan_en),
    .gclk       (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (next_bypass_pop) begin
      {bypass_sop, bypass_eop, bypass_index, bypass_data} <= bypass_word;
      bypass_response <= bypass_word_response;
      bypass_stream <= bypass_word_stream;
    end else begin
      {bypass_sop, bypass_eop, bypass_index} <= {beat_sop, beat_eop, beat_index};
      bypass_data <= beat_data;
      bypass_response <= response;
      bypass_stream <= beat_stream;
    end
  end

  // write stage
  assign order_pop = order_valid && (!write_valid || write_pop);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_valid <= 1'b0;
    end else if (!write_valid || write_pop) begin
      write_valid <= order_valid;
    end
  end

  rob_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (order_pop),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_bank <= order_bank;
    {write_index, write_slot, write_has_data, write_check, write_data} <= write_word;
  end

  // occupancy
  assign count_next = count + COUNT_WIDTH'(stored) - COUNT_WIDTH'(next_bypass_pop) - COUNT_WIDTH'(order_pop);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      entry_valid <= '0;
      count <= '0;
    end else begin
      if (next_bypass_pop) begin
        entry_valid[next_bypass_entry] <= 1'b0;
      end
      if (order_pop) begin
        entry_valid[order_entry] <= 1'b0;
      end
      if (stored) begin
        entry_valid[free_entry] <= 1'b1;
      end
      count <= count_next;
    end
  end

  // four beats of skid
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_hold <= 1'b1;
    end else begin
      beat_hold <= count_next >= COUNT_WIDTH'(DEPTH - 4);
    end
  end

  // queued bypass message of a stream
  always_comb begin
    query_hit = bypass_valid && !bypass_response && bypass_stream == query_stream;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && entry_bypass[entry] && !entry_response[entry] && entry_stream[entry] == query_stream) begin
        query_hit = 1'b1;
      end
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!srst_n)
    stored |-> !entry_valid[free_entry]);
  bypass_pop_valid: assert property (@(posedge clk) disable iff (!srst_n)
    bypass_pop |-> bypass_valid);
  bypass_order_valid: assert property (@(posedge clk) disable iff (!srst_n)
    next_bypass_pop |-> entry_valid[next_bypass_entry] && entry_bypass[next_bypass_entry]);
  write_pop_valid: assert property (@(posedge clk) disable iff (!srst_n)
    write_pop |-> write_valid);
  order_pop_valid: assert property (@(posedge clk) disable iff (!srst_n)
    order_pop |-> entry_valid[order_entry] && !entry_bypass[order_entry]);

endmodule
