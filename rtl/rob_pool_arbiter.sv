module rob_pool_arbiter (
  input  logic                clk,
  input  logic                srst_n,
  input  logic                scan_en,
  input  logic [7:0]          read_request,
  input  logic [7:0][15:0]    read_meta,
  input  logic [7:0][5:0]     read_stream,
  input  logic [7:0]          write_request,
  input  logic [7:0][7:0]     write_slot,
  input  logic [7:0][2:0]     write_index,
  input  logic [7:0]          write_has_data,
  input  logic [7:0][127:0]   write_data,
  input  logic [7:0][15:0]    write_check,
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
  output logic [15:0]         request_check,
  output logic [5:0]          request_stream,
  output logic                request_inject,
  output logic                request_inject_double,
  output logic [5:0]          request_inject_bit
);

  logic [2:0]   last_read;
  logic [2:0]   last_write;
  logic [7:0]   read_pick;
  logic [7:0]   write_pick;
  logic         read_pending;
  logic         write_wins;
  logic         stage_valid;
  logic [1:0]   stage_wait;
  logic         stage_free;
  logic [15:0]  stage_meta;
  logic [127:0] stage_data;
  logic [15:0]  stage_check;
  logic [7:0]   write_row;
  logic [2:0]   write_beat;
  logic         write_flag;
  logic [127:0] write_word;
  logic [15:0]  write_code;
  logic         stage_clk;
  logic         stage_inject;
  logic         stage_inject_double;
  logic [5:0]   stage_inject_bit;
  logic [15:0]  read_word;
  logic [5:0]   read_word_stream;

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

  // write stage, which feeds the bank's input registers without logic
  assign stage_free = !stage_valid || write_wins;
  assign write_pick = round_robin(write_request, last_write);
  assign write_grant = stage_free ? write_pick : 8'd0;
  assign stage_load = write_grant != 8'd0;

  always_comb begin
    write_row = '0;
    write_beat = '0;
    write_flag = 1'b0;
    write_word = '0;
    write_code = '0;
    for (int source = 0; source < 8; source++) begin
      if (write_pick[source]) begin
        write_row = write_row | write_slot[source];
        write_beat = write_beat | write_index[source];
        write_flag = write_flag | write_has_data[source];
        write_word = write_word | write_data[source];
        write_code = write_code | write_check[source];
      end
    end
  end

  // an injected error rides with the staged write and is applied at the macro
  rob_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .test_enable(scan_en),
    .gclk       (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_meta <= {write_row, ^{write_flag, write_beat, encode(write_pick)}, write_flag, write_beat, encode(write_pick)};
    stage_data <= write_word;
    stage_check <= write_code;
    stage_inject_double <= inject_double;
    stage_inject_bit <= inject_bit;
  end

  // reads win, but a staged write that has waited three cycles takes the fourth
  assign read_pending = read_request != 8'd0;
  assign read_pick = round_robin(read_request, last_read);
  assign write_wins = stage_valid && (!read_pending || stage_wait == 2'd3);
  assign read_grant = write_wins ? 8'd0 : read_pick;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      last_read <= 3'd7;
      last_write <= 3'd7;
      stage_valid <= 1'b0;
      stage_wait <= 2'd0;
      stage_inject <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_inject <= inject;
      end
      if (read_pending && !write_wins) begin
        last_read <= encode(read_pick);
      end
      if (stage_load) begin
        last_write <= encode(write_pick);
      end
      if (stage_load) begin
        stage_valid <= 1'b1;
        stage_wait <= 2'd0;
      end else if (write_wins) begin
        stage_valid <= 1'b0;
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
  assign request_meta = write_wins ? stage_meta : read_word;
  assign request_stream = read_word_stream;
  assign request_data = stage_data;
  assign request_check = stage_check;
  assign request_inject = write_wins && stage_inject;
  assign request_inject_double = stage_inject_double;
  assign request_inject_bit = stage_inject_bit;

  no_double_grant: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    !(read_grant != 8'd0 && write_wins));
  write_share: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stage_valid && stage_wait == 2'd3 |-> write_wins);
  stage_leaves_when_full: assert property (@(posedge clk) disable iff (srst_n !== 1'b1)
    stage_load && stage_valid |-> write_wins);

endmodule
