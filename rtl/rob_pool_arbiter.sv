module rob_pool_arbiter (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                scan_en,
  input  logic [7:0]          read_request,
  input  logic [7:0]          read_behind,
  input  logic [7:0][15:0]    read_meta,
  input  logic [7:0][5:0]     read_stream,
  input  logic [7:0]          write_request,
  input  logic [7:0][7:0]     write_slot,
  input  logic [7:0][2:0]     write_index,
  input  logic [7:0]          write_has_data,
  input  logic [7:0][127:0]   write_data,
  input  logic                inject,
  input  logic                inject_double,
  input  logic [5:0]          inject_bit,
  output logic [7:0]          read_grant,
  output logic [7:0]          write_grant,
  output logic                stage_load,
  output logic                request_valid,
  output logic                request_write,
  output logic [15:0]         request_meta,
  output logic [127:0]        request_data,
  output logic [5:0]          request_stream,
  output logic                request_inject,
  output logic                request_inject_double,
  output logic [5:0]          request_inject_bit
);

  logic [2:0]        last_read;
  logic [2:0]        last_write;
  logic [7:0]        read_pick;
  logic [7:0]        write_pick;
  logic              read_pending;
  logic              write_wins;
  logic [1:0]        stage_count;
  logic              stage_valid;
  logic              stage_front;
  logic              stage_back;
  logic [1:0]        stage_wait;
  logic              stage_free;
  logic [1:0][15:0]  stage_meta;
  logic [1:0][127:0] stage_data;
  logic [1:0]        stage_inject;
  logic [1:0]        stage_inject_double;
  logic [1:0][5:0]   stage_inject_bit;
  logic [7:0][15:0]  source_meta;
  logic [7:0]        stage_ports;
  logic [1:0]        stage_held;
  logic              stage_rear;
  logic [15:0]       write_meta;
  logic [127:0]      write_word;
  logic [15:0]       read_word;
  logic [5:0]        read_word_stream;

  function automatic logic [7:0] round_robin(logic [7:0] request, logic [2:0] last);
    logic [7:0] above;
    logic [7:0] upper;
    above = ~((8'd2 << last) - 8'd1);
    upper = request & above;
    if (upper != 8'd0) begin
      return upper & (~upper + 8'd1);
    end
    return request & (~request + 8'd1);
  endfunction

  function automatic logic [2:0] encode(logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int position = 0; position < 8; position++) begin
      if (onehot[position]) begin
        index = index | 3'(position);
      end
    end
    return index;
  endfunction

  // write stage of two entries, which feeds the bank's input registers through one multiplexer
  // A port's write is taken only while an entry is free at the start of the cycle, so no grant
  // waits for the reads of the same cycle, which come from across the die.
  assign stage_valid = stage_count != 2'd0;
  assign stage_free = stage_count != 2'd2;
  assign write_pick = round_robin(write_request, last_write);
  assign write_grant = stage_free ? write_pick : 8'd0;
  assign stage_load = stage_free && write_request != 8'd0;

  // each port's metadata is formed before the pick, so the pick only selects it
  always_comb begin
    write_meta = '0;
    write_word = '0;
    for (int source = 0; source < 8; source++) begin
      source_meta[source] = {write_slot[source], ^{write_has_data[source], write_index[source], 3'(source)},
                             write_has_data[source], write_index[source], 3'(source)};
      if (write_pick[source]) begin
        write_meta = write_meta | source_meta[source];
        write_word = write_word | write_data[source];
      end
    end
  end

  // an injected error rides with the staged write and is applied at the macro
  for (genvar entry = 0; entry < 2; entry++) begin : g_stage
    logic         stage_clk;
    logic [15:0]  entry_meta;
    logic [127:0] entry_data;
    logic         entry_inject_double;
    logic [5:0]   entry_inject_bit;

    // The back entry takes the picked write in every cycle in which it is free, so its clock
    // gate waits only for registered state, not for the ports' requests, which cross the die.
    // A capture without a grant is never counted as held.
    rob_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_free && stage_back == 1'(entry)),
      .test_enable(scan_en),
      .gclk       (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      entry_meta <= write_meta;
      entry_data <= write_word;
      entry_inject_double <= inject_double;
      entry_inject_bit <= inject_bit;
    end

    assign stage_meta[entry] = entry_meta;
    assign stage_data[entry] = entry_data;
    assign stage_inject_double[entry] = entry_inject_double;
    assign stage_inject_bit[entry] = entry_inject_bit;
  end

  // ports with a staged write
  // Each entry has its own full flag, to keep the count and the front pointer out of this mask.
  always_comb begin
    stage_ports = '0;
    for (int entry = 0; entry < 2; entry++) begin
      if (stage_held[entry]) begin
        stage_ports = stage_ports | 8'(1) << stage_meta[entry][2:0];
      end
    end
  end

  // reads win, but a staged write that has waited three cycles takes the fourth, and a full
  // stage goes first, because it stops the ports' write registers and then their input queues.
  // A staged write also goes first while a port's read waits behind it.
  assign read_pending = read_request != 8'd0;
  assign read_pick = round_robin(read_request, last_read);
  assign write_wins = stage_valid && (!read_pending || stage_wait == 2'd3 || stage_count == 2'd2
                                      || (read_behind & stage_ports) != 8'd0);
  assign read_grant = write_wins ? 8'd0 : read_pick;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last_read <= 3'd7;
      last_write <= 3'd7;
      stage_count <= 2'd0;
      stage_front <= 1'b0;
      stage_back <= 1'b0;
      stage_wait <= 2'd0;
      stage_inject <= '0;
      stage_held <= '0;
      stage_rear <= 1'b1;
    end else begin
      if (write_wins) begin
        stage_held[stage_front] <= 1'b0;
      end
      if (stage_load) begin
        stage_held[stage_back] <= 1'b1;
        stage_inject[stage_back] <= inject;
        stage_back <= !stage_back;
        last_write <= encode(write_pick);
      end
      if (read_pending && !write_wins) begin
        last_read <= encode(read_pick);
      end
      stage_count <= stage_count + 2'(stage_load) - 2'(write_wins);
      if (write_wins) begin
        stage_front <= !stage_front;
        stage_rear <= !stage_rear;
        stage_wait <= 2'd0;
      end else if (stage_valid) begin
        stage_wait <= stage_wait + 2'd1;
      end
    end
  end

  // operation for the bank's input registers
  always_comb begin
    read_word = '0;
    read_word_stream = '0;
    for (int source = 0; source < 8; source++) begin
      if (read_pick[source]) begin
        read_word = read_word | read_meta[source];
        read_word_stream = read_word_stream | read_stream[source];
      end
    end
  end

  assign request_valid = read_pending || stage_valid;
  assign request_write = write_wins;
  assign request_meta = write_wins ? stage_meta[stage_front] : read_word;
  assign request_stream = read_word_stream;
  // The front entry's data is chosen by an inverted copy of stage_front, which can be placed
  // beside the stage rather than beside the grant logic, and which synthesis keeps apart.
  assign request_data = stage_rear ? stage_data[0] : stage_data[1];
  assign request_inject = write_wins && stage_inject[stage_front];
  assign request_inject_double = stage_rear ? stage_inject_double[0] : stage_inject_double[1];
  assign request_inject_bit = stage_rear ? stage_inject_bit[0] : stage_inject_bit[1];

  no_double_grant: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    !(read_grant != 8'd0 && write_wins));
  write_share: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stage_valid && stage_wait == 2'd3 |-> write_wins);
  stage_bound: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stage_count <= 2'd2);
  stage_rear_front: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stage_rear == !stage_front);
  stage_held_count: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stage_held == (stage_count == 2'd2 ? 2'b11 : stage_count == 2'd1 ? 2'(1) << stage_front : 2'b00));

endmodule
