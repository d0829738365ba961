module rob_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int STORE = DEPTH - 1,
  localparam int INDEX_WIDTH = $clog2(STORE),
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data
);

  logic [STORE-1:0]            store_valid;
  logic [STORE-1:0][WIDTH-1:0] store_data;
  logic [STORE-1:0]            store_write;
  logic [INDEX_WIDTH-1:0]      write_index;
  logic [INDEX_WIDTH-1:0]      read_index;
  logic                        head_free;
  logic                        store_empty;
  logic                        head_from_store;
  logic                        head_from_push;
  logic                        store_push;
  logic [WIDTH-1:0]            store_head;
  logic                        head_clk;
  logic [COUNT_WIDTH-1:0]      count;

  assign head_free = !head_valid || pop;
  assign store_empty = store_valid == '0;
  assign head_from_store = head_free && !store_empty;
  assign head_from_push = head_free && store_empty && push;
  assign store_push = push && !head_from_push;

  // control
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
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop && head_valid);
    end
  end

  // storage, one clock gate per entry
  for (genvar entry = 0; entry < STORE; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    // The entry at the write index takes the input in every cycle in which it is free or its
    // word leaves for the head, so its clock gate waits only for the head's state and not for
    // the push, which comes from across the die. A capture without a push is never counted as
    // held.
    assign store_write[entry] = write_index == INDEX_WIDTH'(entry) && (!store_valid[entry] || head_free);

    rob_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (store_write[entry]),
      .test_enable(scan_en),
      .gclk       (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign store_data[entry] = word;
  end

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE; entry++) begin
      store_head = store_head | (read_index == INDEX_WIDTH'(entry) ? store_data[entry] : '0);
    end
  end

  // head register
  // The data select is the store's own state, so a push late in the cycle gates only the clock.
  rob_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_from_store || head_from_push),
    .test_enable(scan_en),
    .gclk       (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_empty ? push_data : store_head;
  end

  overflow: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    push && !(pop && head_valid) |-> count != COUNT_WIDTH'(DEPTH));
  underflow: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    pop |-> head_valid);

endmodule
