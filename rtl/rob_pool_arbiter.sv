module rob_pool_arbiter (
  input  logic                clk,
  input  logic                srst_n,
  input  logic [7:0]          read_request,
  input  logic [7:0][15:0]    read_meta,
  input  logic [7:0][5:0]     read_stream,
  input  logic [7:0]          write_request,
  input  logic [7:0][7:0]     write_slot,
  input  logic [7:0][2:0]     write_index,
  input  logic [7:0]          write_has_data,
  input  logic [7:0][127:0]   write_data,
  input  logic [7:0][15:0]    write_check,
  output logic [7:0]          read_grant,
  output logic [7:0]          write_grant,
  output logic                request_valid,
  output logic                request_write,
  output logic [15:0]         request_meta,
  output logic [127:0]        request_data,
  output logic [15:0]         request_check,
  output logic [5:0]          request_stream
);

  logic [2:0] last_read;
  logic [2:0] last_write;
  logic [1:0] write_wait;
  logic [7:0] read_pick;
  logic [7:0] write_pick;
  logic       read_pending;
  logic       write_pending;
  logic       write_wins;
  logic [7:0] write_row;
  logic [2:0] write_beat;
  logic       write_flag;
  logic       write_parity;
  logic [6:0] write_meta_low;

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

  assign read_pending = read_request != 8'd0;
  assign write_pending = write_request != 8'd0;
  assign read_pick = round_robin(read_request, last_read);
  assign write_pick = round_robin(write_request, last_write);

  // reads win, but a write that has waited three cycles takes the fourth
  assign write_wins = write_pending && (!read_pending || write_wait == 2'd3);
  assign read_grant = write_wins ? 8'd0 : read_pick;
  assign write_grant = write_wins ? write_pick : 8'd0;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last_read <= 3'd7;
      last_write <= 3'd7;
      write_wait <= 2'd0;
    end else begin
      if (read_pending && !write_wins) begin
        last_read <= encode(read_pick);
      end
      if (write_wins) begin
        last_write <= encode(write_pick);
      end
      if (write_pending && !write_wins) begin
        write_wait <= write_wait == 2'd3 ? 2'd3 : write_wait + 2'd1;
      end else begin
        write_wait <= 2'd0;
      end
    end
  end

  // selected operation; the parity of each source is formed ahead of the mux
  always_comb begin
    write_row = '0;
    write_beat = '0;
    write_flag = 1'b0;
    write_parity = 1'b0;
    request_data = '0;
    request_check = '0;
    for (int source = 0; source < 8; source++) begin
      if (write_pick[source]) begin
        request_check = request_check | write_check[source];
        write_row = write_row | write_slot[source];
        write_beat = write_beat | write_index[source];
        write_flag = write_flag | write_has_data[source];
        write_parity = write_parity | ^{write_has_data[source], write_index[source], 3'(source)};
        request_data = request_data | write_data[source];
      end
    end
    write_meta_low = {write_flag, write_beat, encode(write_pick)};
  end

  always_comb begin
    request_meta = '0;
    request_stream = '0;
    for (int source = 0; source < 8; source++) begin
      if (read_grant[source]) begin
        request_meta = request_meta | read_meta[source];
        request_stream = request_stream | read_stream[source];
      end
    end
    if (write_wins) begin
      request_meta = {write_row, write_parity, write_meta_low};
    end
  end

  assign request_valid = read_pending || write_pending;
  assign request_write = write_wins;

  no_double_grant: assert property (@(posedge clk) disable iff (!srst_n)
    !(read_grant != 8'd0 && write_grant != 8'd0));
  write_share: assert property (@(posedge clk) disable iff (!srst_n)
    write_pending && write_wait == 2'd3 |-> write_grant != 8'd0);

endmodule
