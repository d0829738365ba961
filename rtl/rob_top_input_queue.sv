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
  output logic         write_send,
  output logic [2:0]   write_bank,
  output logic [2:0]   write_index,
  output logic [7:0]   write_slot,
  output logic         write_has_data,
  output logic [127:0] write_data,
  input  logic         write_done,
  input  logic [5:0]   query_stream,
  output logic         query_hit
);

  import rob_pkg::*;

  localparam int ENTRY_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int WIDTH = 1 + 1 + 3 + 8 + 1 + 128;

  logic [2:0]                  bank;
  logic                        response;
  logic                        message_response;
  logic                        has_data;
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_bypass;
  logic [DEPTH-1:0]            entry_response;
  logic [DEPTH-1:0][5:0]       entry_stream;
  logic [DEPTH-1:0][2:0]       entry_bank;
  logic [DEPTH-1:0][WIDTH-1:0] entry_data;
  logic [DEPTH-1:0]            free_select;
  logic [DEPTH-1:0]            bypass_select;
  logic [DEPTH-1:0]            order_select;
  logic [ENTRY_WIDTH-1:0]      free_entry;
  logic                        next_bypass_valid;
  logic [ENTRY_WIDTH-1:0]      next_bypass_entry;
  logic                        next_bypass_pop;
  logic                        bypass_direct;
  logic                        stored;
  logic                        order_valid;
  logic [ENTRY_WIDTH-1:0]      order_entry;
  logic                        order_pop;
  logic [1:0]                  write_outstanding;
  logic [132:0]                bypass_word;
  logic [WIDTH-3:0]            write_word;
  logic [2:0]                  write_word_bank;
  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      count_next;

  // entry fields
  rob_pool_bank_map u_bank_map (
    .slot(beat_slot),
    .beat(beat_index),
    .bank(bank)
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
    free_select = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = ENTRY_WIDTH'(entry);
        free_select = DEPTH'(1) << entry;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;
    logic             word_bypass;
    logic             word_response;
    logic [5:0]       word_stream;
    logic [2:0]       word_bank;

    rob_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (stored && free_select[entry]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {beat_sop, beat_eop, beat_index, beat_slot, has_data, beat_data};
      word_bypass <= !beat_pool;
      word_response <= response;
      word_stream <= beat_stream;
      word_bank <= bank;
    end

    assign entry_data[entry] = word;
    assign entry_bypass[entry] = word_bypass;
    assign entry_response[entry] = word_response;
    assign entry_stream[entry] = word_stream;
    assign entry_bank[entry] = word_bank;
    assign bypass_select[entry] = next_bypass_entry == ENTRY_WIDTH'(entry);
    assign order_select[entry] = order_entry == ENTRY_WIDTH'(entry);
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
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(DEPTH)
  ) u_write_order (
    .clk       (clk),
    .srst_n    (srst_n),
    .scan_en   (scan_en),
    .push      (beat_valid && beat_pool),
    .push_data (free_entry),
    .pop       (order_pop),
    .head_valid(order_valid),
    .head_data (order_entry)
  );

  // read muxes as and-or trees on decoded selects
  always_comb begin
    bypass_word = '0;
    write_word = '0;
    write_word_bank = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      bypass_word = bypass_word | (bypass_select[entry] ? {entry_data[entry][WIDTH-1 -: 5], entry_data[entry][127:0]} : '0);
      write_word = write_word | (order_select[entry] ? entry_data[entry][WIDTH-3:0] : '0);
      write_word_bank = write_word_bank | (order_select[entry] ? entry_bank[entry] : '0);
    end
  end

  // bypass lane head, an entry or else the input beat, which then is not stored
  assign bypass_valid = next_bypass_valid || (beat_valid && !beat_pool);
  assign {bypass_sop, bypass_eop, bypass_index, bypass_data} = next_bypass_valid ? bypass_word
                                                                 : {beat_sop, beat_eop, beat_index, beat_data};
  assign next_bypass_pop = next_bypass_valid && bypass_pop;
  assign bypass_direct = beat_valid && !beat_pool && !next_bypass_valid && bypass_pop;
  assign stored = beat_valid && !bypass_direct;

  // pool writes leave for the bank side on credit
  // The bank side holds two beats and returns a done pulse through a register for each beat
  // that a bank stage takes, so a port writes one beat per cycle at full rate.
  assign order_pop = order_valid && (write_outstanding != 2'd2 || write_done);
  assign write_send = order_pop;
  assign write_bank = write_word_bank;
  assign {write_index, write_slot, write_has_data, write_data} = write_word;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      write_outstanding <= 2'd0;
    end else begin
      write_outstanding <= write_outstanding + 2'(order_pop) - 2'(write_done);
    end
  end

  // occupancy
  assign count_next = count + COUNT_WIDTH'(stored) - COUNT_WIDTH'(next_bypass_pop) - COUNT_WIDTH'(order_pop);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      entry_valid <= '0;
      count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(next_bypass_pop ? bypass_select : '0) & ~(order_pop ? order_select : '0))
                     | (stored ? free_select : '0);
      count <= count_next;
    end
  end

  // four beats of skid
  // After this register rises, a beat in the register at the partition's edge and three more
  // from the partition can still arrive.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat_hold <= 1'b1;
    end else begin
      beat_hold <= count_next >= COUNT_WIDTH'(DEPTH - 4);
    end
  end

  // queued bypass message of a stream
  always_comb begin
    query_hit = beat_valid && !beat_pool && !response && beat_stream == query_stream;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry] && entry_bypass[entry] && !entry_response[entry] && entry_stream[entry] == query_stream) begin
        query_hit = 1'b1;
      end
    end
  end

  overflow: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stored |-> (entry_valid & free_select) == '0 && free_select != '0);
  count_matches: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    32'(count) == $countones(entry_valid));
  bypass_pop_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    bypass_pop |-> bypass_valid);
  bypass_order_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    next_bypass_pop |-> (entry_valid & entry_bypass & bypass_select) != '0);
  write_credit: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    write_outstanding <= 2'd2 && !(write_done && write_outstanding == 2'd0));
  order_pop_valid: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    order_pop |-> (entry_valid & ~entry_bypass & order_select) != '0);

endmodule
