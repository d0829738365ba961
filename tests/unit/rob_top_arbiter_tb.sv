module rob_top_arbiter_tb;

  logic              clk;
  logic              srst_n;
  logic [7:0]        read_request;
  logic [7:0][15:0]  read_meta;
  logic [7:0][5:0]   read_stream;
  logic [7:0]        write_request;
  logic [7:0][7:0]   write_slot;
  logic [7:0][2:0]   write_index;
  logic [7:0]        write_has_data;
  logic [7:0][127:0] write_data;
  logic [7:0][15:0]  write_check;
  logic [7:0]        read_grant;
  logic [7:0]        write_grant;
  logic              request_valid;
  logic              request_write;
  logic [15:0]       request_meta;
  logic [127:0]      request_data;
  logic [15:0]       request_check;
  logic [5:0]        request_stream;

  int failures;
  int read_count [8];
  int write_count [8];
  int writes;
  int reads;
  int longest_wait;
  int wait_now;

  rob_pool_arbiter u_dut (
    .clk           (clk),
    .srst_n        (srst_n),
    .read_request  (read_request),
    .read_meta     (read_meta),
    .read_stream   (read_stream),
    .write_request (write_request),
    .write_slot    (write_slot),
    .write_index   (write_index),
    .write_has_data(write_has_data),
    .write_data    (write_data),
    .write_check   (write_check),
    .read_grant    (read_grant),
    .write_grant   (write_grant),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_meta  (request_meta),
    .request_data  (request_data),
    .request_check (request_check),
    .request_stream(request_stream)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // one cycle: sample the grants just before the edge
  task automatic run(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      if ((read_grant & ~read_request) != 8'd0 || (write_grant & ~write_request) != 8'd0) begin
        $display("grant without request");
        failures++;
      end
      if ($countones(read_grant) + $countones(write_grant) > 1) begin
        $display("more than one grant in a cycle");
        failures++;
      end
      if (request_valid != (read_request != 8'd0 || write_request != 8'd0)) begin
        $display("request_valid wrong");
        failures++;
      end
      for (int source = 0; source < 8; source++) begin
        read_count[source] += int'(read_grant[source]);
        write_count[source] += int'(write_grant[source]);
        if (write_grant[source] && (request_data != write_data[source] || request_check != write_check[source])) begin
          $display("write data of port %0d not selected", source);
          failures++;
        end
        if (read_grant[source] && (request_meta != read_meta[source] || request_stream != read_stream[source])) begin
          $display("read of channel %0d not selected", source);
          failures++;
        end
      end
      if (write_request != 8'd0 && write_grant == 8'd0) begin
        wait_now++;
        longest_wait = wait_now > longest_wait ? wait_now : longest_wait;
      end else begin
        wait_now = 0;
      end
      @(posedge clk);
      #1;
    end
  endtask

  task automatic clear();
    for (int source = 0; source < 8; source++) begin
      read_count[source] = 0;
      write_count[source] = 0;
    end
    longest_wait = 0;
    wait_now = 0;
  endtask

  function automatic int total(int counts [8]);
    int sum;
    sum = 0;
    for (int source = 0; source < 8; source++) begin
      sum += counts[source];
    end
    return sum;
  endfunction

  initial begin
    failures = 0;
    for (int source = 0; source < 8; source++) begin
      read_meta[source] = 16'(source * 257);
      read_stream[source] = 6'(source + 10);
      write_slot[source] = 8'(source * 3);
      write_index[source] = 3'(source % 5);
      write_has_data[source] = source[0];
      write_data[source] = {4{32'(source * 1001)}};
      write_check[source] = 16'(source * 77);
    end
    read_request = '0;
    write_request = '0;
    srst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    srst_n = 1'b1;

    // reads from every channel and writes from every port: writes take one cycle in four
    read_request = '1;
    write_request = '1;
    clear();
    run(800);
    writes = total(write_count);
    reads = total(read_count);
    $display("saturated: %0d reads, %0d writes, longest write wait %0d", reads, writes, longest_wait);
    if (writes != 200 || longest_wait > 3) begin
      $display("write share %0d of 800, expected 200", writes);
      failures++;
    end
    for (int source = 0; source < 8; source++) begin
      if (read_count[source] != 75 || write_count[source] != 25) begin
        $display("source %0d: %0d reads, %0d writes, expected 75 and 25", source, read_count[source], write_count[source]);
        failures++;
      end
    end

    // one read stream and one write: still one in four
    read_request = 8'b0000_0100;
    write_request = 8'b0100_0000;
    clear();
    run(400);
    if (write_count[6] != 100 || read_count[2] != 300) begin
      $display("single pair: %0d reads, %0d writes", read_count[2], write_count[6]);
      failures++;
    end

    // writes alone are granted every cycle, round robin
    read_request = '0;
    write_request = 8'b1010_0101;
    clear();
    run(400);
    for (int source = 0; source < 8; source++) begin
      if (write_count[source] != (write_request[source] ? 100 : 0)) begin
        $display("writes alone: port %0d got %0d", source, write_count[source]);
        failures++;
      end
    end

    // a lone read is granted at once
    write_request = '0;
    read_request = 8'b0001_0000;
    #4;
    if (read_grant != 8'b0001_0000) begin
      $display("lone read not granted");
      failures++;
    end

    if (failures == 0) begin
      $display("1 passed, 0 failed");
      $display("TEST PASS");
    end else begin
      $display("0 passed, 1 failed");
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

endmodule
