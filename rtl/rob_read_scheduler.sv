module rob_read_scheduler #(
  parameter int CHANNEL = 0,
  parameter int QUEUE_DEPTH = 8,
  parameter int LANE_DEPTH = 5
) (
  input  logic           clk,
  input  logic           srst_n,
  input  logic           scan_en,
  input  logic           read_valid,
  input  logic [7:0]     read_slot,
  input  logic [5:0]     read_stream,
  output logic           read_hold,
  input  logic [255:0]   written,
  input  logic [255:0]   has_data,
  input  logic [4:0]     op_valid,
  input  logic [4:0]     op_write,
  input  logic [4:0][15:0] op_meta,
  output logic           request,
  output logic [4:0]     request_bank,
  output logic [15:0]    request_meta,
  output logic [5:0]     request_stream,
  input  logic           grant,
  input  logic           lane_pop
);

  localparam int STORE = QUEUE_DEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(STORE);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(LANE_DEPTH + 1);

  logic [STORE-1:0]          store_valid;
  logic [STORE-1:0][13:0]    store_data;
  logic [INDEX_WIDTH-1:0]    write_index;
  logic [INDEX_WIDTH-1:0]    read_index;
  logic [COUNT_WIDTH-1:0]    count;
  logic                      head_valid;
  logic [7:0]                head_slot;
  logic [5:0]                head_stream;
  logic                      head_written;
  logic                      head_has_data;
  logic                      head_free;
  logic                      store_empty;
  logic                      head_from_store;
  logic                      head_from_push;
  logic                      store_push;
  logic [13:0]               store_head;
  logic [13:0]               next_head;
  logic                      head_clk;
  logic [4:0]                flag_valid;
  logic [4:0]                flag_write;
  logic [4:0][15:0]          flag_meta;
  logic [4:0]                last_write;
  logic [4:0]                header_write;
  logic [4:0]                header_data;
  logic                      head_written_now;
  logic                      head_header_now;
  logic                      head_data_now;
  logic                      next_written;
  logic                      next_has_data;
  logic                      push_written;
  logic                      push_has_data;
  logic [STORE-1:0]          store_written;
  logic [STORE-1:0]          store_has_data;
  logic [STORE-1:0]          store_written_now;
  logic [STORE-1:0]          store_has_data_now;
  logic                      pop;
  logic [2:0]                beat;
  logic                      last;
  logic [2:0]                first_bank;
  logic [4:0]                bank;
  logic [6:0]                meta_low;
  logic [CREDIT_WIDTH-1:0]   credit;

  // request queue
  assign pop = grant && last;
  assign head_free = !head_valid || pop;
  assign store_empty = store_valid == '0;
  assign head_from_store = head_free && !store_empty;
  assign head_from_push = head_free && store_empty && read_valid;
  assign store_push = read_valid && !head_from_push;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      head_valid <= 1'b0;
      store_valid <= '0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        head_valid <= head_from_store || head_from_push;
      end
      if (head_from_store) begin
        store_valid[read_index] <= 1'b0;
        read_index <= read_index == INDEX_WIDTH'(STORE - 1) ? '0 : read_index + 1'b1;
      end
      if (store_push) begin
        store_valid[write_index] <= 1'b1;
        write_index <= write_index == INDEX_WIDTH'(STORE - 1) ? '0 : write_index + 1'b1;
      end
      count <= count + COUNT_WIDTH'(read_valid) - COUNT_WIDTH'(pop);
    end
  end

  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic        entry_clk;
    logic [13:0] word;

    rob_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (store_push && write_index == INDEX_WIDTH'(entry)),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {read_stream, read_slot};
    end

    assign store_data[entry] = word;
  end

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      if (read_index == INDEX_WIDTH'(entry)) begin
        store_head = store_data[entry];
      end
    end
  end

  assign next_head = store_empty ? {read_stream, read_slot} : store_head;

  rob_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_from_store || head_from_push),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  // first bank found as the head loads
  rob_pool_bank_map u_bank_map (
    .slot(next_head[7:0]),
    .beat(3'd0),
    .bank(first_bank)
  );

  always_ff @(posedge head_clk) begin
    {head_stream, head_slot} <= next_head;
  end

  // flags of each queued slot follow the bank operations, which keeps the flag lookup off the grant path;
  // the operations are registered here again to split their fanout, so the flags may lag a cycle behind
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    flag_write <= op_write;
    flag_meta <= op_meta;
  end

  function automatic logic slot_match(logic [7:0] slot, logic [4:0] events, logic [4:0][15:0] meta);
    logic found;
    found = 1'b0;
    for (int bank_index = 0; bank_index < 5; bank_index++) begin
      found = found | (events[bank_index] && meta[bank_index][15:8] == slot);
    end
    return found;
  endfunction

  always_comb begin
    for (int bank_index = 0; bank_index < 5; bank_index++) begin
      last_write[bank_index] = flag_valid[bank_index] && flag_write[bank_index]
                               && (flag_meta[bank_index][5:3] == 3'd4 || (flag_meta[bank_index][5:3] == 3'd0 && !flag_meta[bank_index][6]));
      header_write[bank_index] = flag_valid[bank_index] && flag_write[bank_index] && flag_meta[bank_index][5:3] == 3'd0;
      header_data[bank_index] = header_write[bank_index] && flag_meta[bank_index][6];
    end
    head_written_now = slot_match(head_slot, last_write, flag_meta);
    head_header_now = slot_match(head_slot, header_write, flag_meta);
    head_data_now = slot_match(head_slot, header_data, flag_meta);
    push_written = written[read_slot];
    push_has_data = has_data[read_slot];
    for (int entry = 0; entry < STORE; entry++) begin
      store_written_now[entry] = store_written[entry] || slot_match(store_data[entry][7:0], last_write, flag_meta);
      store_has_data_now[entry] = slot_match(store_data[entry][7:0], header_write, flag_meta)
                                  ? slot_match(store_data[entry][7:0], header_data, flag_meta) : store_has_data[entry];
    end
    next_written = push_written;
    next_has_data = push_has_data;
    for (int entry = 0; entry < STORE; entry++) begin
      if (!store_empty && read_index == INDEX_WIDTH'(entry)) begin
        next_written = store_written_now[entry];
        next_has_data = store_has_data_now[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE; entry++) begin
      if (store_push && write_index == INDEX_WIDTH'(entry)) begin
        store_written[entry] <= push_written;
        store_has_data[entry] <= push_has_data;
      end else begin
        store_written[entry] <= store_written_now[entry];
        store_has_data[entry] <= store_has_data_now[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_written <= next_written;
      head_has_data <= next_has_data;
    end else begin
      head_written <= head_written || head_written_now;
      head_has_data <= head_header_now ? head_data_now : head_has_data;
    end
  end

  // beat reads in bank order
  assign last = head_has_data ? beat == 3'd4 : 1'b1;

  assign meta_low = {head_has_data, beat, 3'(CHANNEL)};
  assign request = head_valid && head_written && credit != '0;
  assign request_bank = bank;
  assign request_meta = {head_slot, ^meta_low, meta_low};
  assign request_stream = head_stream;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      beat <= 3'd0;
      credit <= CREDIT_WIDTH'(LANE_DEPTH);
    end else begin
      if (grant) begin
        beat <= last ? 3'd0 : beat + 3'd1;
      end
      credit <= credit - CREDIT_WIDTH'(grant) + CREDIT_WIDTH'(lane_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      bank <= 5'(1) << first_bank;
    end else if (grant) begin
      bank <= {bank[3:0], bank[4]};
    end
  end

  // four requests of skid
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_hold <= 1'b1;
    end else begin
      read_hold <= count + COUNT_WIDTH'(read_valid) - COUNT_WIDTH'(pop) >= COUNT_WIDTH'(QUEUE_DEPTH - 4);
    end
  end

  grant_needs_request: assert property (@(posedge clk) disable iff (!srst_n)
    grant |-> request);
  written_before_read: assert property (@(posedge clk) disable iff (!srst_n)
    grant |-> written[head_slot]);
  flags_tracked: assert property (@(posedge clk) disable iff (!srst_n)
    head_valid && head_written |-> written[head_slot] && head_has_data == has_data[head_slot]);
  overflow: assert property (@(posedge clk) disable iff (!srst_n)
    read_valid && !pop |-> count != COUNT_WIDTH'(QUEUE_DEPTH));
  bank_order: assert property (@(posedge clk) disable iff (!srst_n)
    head_valid |-> bank == 5'(1) << ((32'(head_slot) + 32'(beat)) % 5));
  credit_bound: assert property (@(posedge clk) disable iff (!srst_n)
    credit <= CREDIT_WIDTH'(LANE_DEPTH));

endmodule
