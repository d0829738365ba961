module rob_top_arbiter_tb;

  logic              clk;
  logic              srst_n;
  logic [7:0]        read_request;
  logic [7:0]        read_behind;
  logic [7:0][15:0]  read_meta;
  logic [7:0][5:0]   read_stream;
  logic [7:0]        write_request;
  logic [7:0][7:0]   write_slot;
  logic [7:0][2:0]   write_index;
  logic [7:0]        write_has_data;
  logic [7:0][127:0] write_data;
  logic              inject;
  logic              inject_double;
  logic [5:0]        inject_bit;
  logic [7:0]        read_grant;
  logic [7:0]        write_grant;
  logic              stage_load;
  logic              request_valid;
  logic              request_write;
  logic [15:0]       request_meta;
  logic [127:0]      request_data;
  logic [5:0]        request_stream;
  logic              request_inject;
  logic              request_inject_double;
  logic [5:0]        request_inject_bit;

  int failures;
  int read_count [8];
  int write_count [8];
  int writes;
  int reads;
  int longest_wait;
  int wait_now;
  int staged_source [$];
  bit staged_inject [$];
  bit staged_double [$];
  logic [5:0] staged_bit [$];
  int injections;

  rob_pool_arbiter u_dut (
    .clk           (clk),
    .srst_n        (srst_n),
    .scan_en       (1'b0),
    .read_request  (read_request),
    .read_behind   (read_behind),
    .read_meta     (read_meta),
    .read_stream   (read_stream),
    .write_request (write_request),
    .write_slot    (write_slot),
    .write_index   (write_index),
    .write_has_data(write_has_data),
    .write_data    (write_data),
    .inject        (inject),
    .inject_double (inject_double),
    .inject_bit    (inject_bit),
    .read_grant    (read_grant),
    .write_grant   (write_grant),
    .stage_load    (stage_load),
    .request_valid (request_valid),
    .request_write (request_write),
    .request_meta  (request_meta),
    .request_data  (request_data),
    .request_stream(request_stream),
    .request_inject(request_inject),
    .request_inject_double(request_inject_double),
    .request_inject_bit(request_inject_bit)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // one cycle: sample the grants just before the edge
  // A write grant puts the port's beat into the two-entry write stage; write_count counts the
  // stage's writes into the bank, and the wait is that of the oldest staged write.
  task automatic run(int cycles);
    bit staged;
    logic [7:0] expected_ports;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      staged = staged_source.size() != 0;
      if ((read_grant & ~read_request) != 8'd0 || (write_grant & ~write_request) != 8'd0) begin
        $display("grant without request");
        failures++;
      end
      if ($countones(read_grant) > 1 || $countones(write_grant) > 1) begin
        $display("more than one read or write grant in a cycle");
        failures++;
      end
      if ((write_grant != 8'd0) != (write_request != 8'd0 && staged_source.size() < 2)) begin
        $display("write grant %b with %0d staged and requests %b", write_grant, staged_source.size(), write_request);
        failures++;
      end
      if (read_grant != 8'd0 && request_write) begin
        $display("read granted in a bank write cycle");
        failures++;
      end
      if (request_valid != (read_request != 8'd0 || staged)) begin
        $display("request_valid wrong");
        failures++;
      end
      if (stage_load != (write_grant != 8'd0)) begin
        $display("stage_load wrong");
        failures++;
      end
      expected_ports = '0;
      foreach (staged_source[i]) expected_ports[staged_source[i]] = 1'b1;
      if (staged && (read_behind & expected_ports) != 8'd0 && !request_write) begin
        $display("staged write of port %0d did not go ahead of its port's waiting read", staged_source[0]);
        failures++;
      end
      for (int source = 0; source < 8; source++) begin
        read_count[source] += int'(read_grant[source]);
        if (read_grant[source] && (request_meta != read_meta[source] || request_stream != read_stream[source])) begin
          $display("read of channel %0d not selected", source);
          failures++;
        end
      end
      if (request_write) begin
        if (!staged) begin
          $display("bank write with nothing staged");
          failures++;
        end else begin
          write_count[staged_source[0]]++;
          injections += int'(request_inject);
          if (request_inject != staged_inject[0]
              || (staged_inject[0] && (request_inject_double != staged_double[0] || request_inject_bit != staged_bit[0]))) begin
            $display("injection of the staged write of port %0d not carried", staged_source[0]);
            failures++;
          end
          if (request_data != write_data[staged_source[0]]
              || request_meta != {write_slot[staged_source[0]],
                                  ^{write_has_data[staged_source[0]], write_index[staged_source[0]], 3'(staged_source[0])},
                                  write_has_data[staged_source[0]], write_index[staged_source[0]], 3'(staged_source[0])}) begin
            $display("staged write of port %0d not carried", staged_source[0]);
            failures++;
          end
          void'(staged_source.pop_front());
          void'(staged_inject.pop_front());
          void'(staged_double.pop_front());
          void'(staged_bit.pop_front());
        end
      end else if (request_inject) begin
        $display("injection outside a bank write");
        failures++;
      end
      if (staged && !request_write) begin
        wait_now++;
        longest_wait = wait_now > longest_wait ? wait_now : longest_wait;
      end else begin
        wait_now = 0;
      end
      if (write_grant != 8'd0) begin
        staged_source.push_back($clog2(write_grant));
        staged_inject.push_back(inject);
        staged_double.push_back(inject_double);
        staged_bit.push_back(inject_bit);
      end
      @(posedge clk);
      #1;
    end
  endtask

  task automatic settle();
    read_request = '0;
    write_request = '0;
    run(5);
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
    end
    read_request = '0;
    read_behind = '0;
    write_request = '0;
    inject = 1'b0;
    inject_double = 1'b0;
    inject_bit = '0;
    injections = 0;
    srst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    srst_n = 1'b1;

    // reads from every channel and writes from every port: the stage fills behind each write
    // that waits, and a full stage goes first, so writes take every other cycle
    read_request = '1;
    write_request = '1;
    clear();
    run(800);
    writes = total(write_count);
    reads = total(read_count);
    $display("saturated: %0d reads, %0d writes, longest write wait %0d", reads, writes, longest_wait);
    if (writes < 399 || writes > 400 || reads + writes != 800 || longest_wait > 1) begin
      $display("write share %0d of 800, expected 400", writes);
      failures++;
    end
    for (int source = 0; source < 8; source++) begin
      if (read_count[source] < 49 || read_count[source] > 51 || write_count[source] < 49 || write_count[source] > 51) begin
        $display("source %0d: %0d reads, %0d writes, expected 50 and 50", source, read_count[source], write_count[source]);
        failures++;
      end
    end

    // one read stream and one write: still every other cycle
    settle();
    read_request = 8'b0000_0100;
    write_request = 8'b0100_0000;
    clear();
    run(400);
    if (write_count[6] < 199 || write_count[6] > 200 || read_count[2] + write_count[6] != 400) begin
      $display("single pair: %0d reads, %0d writes", read_count[2], write_count[6]);
      failures++;
    end

    // a lone staged write behind reads waits three cycles and takes the fourth
    settle();
    read_request = '1;
    clear();
    for (int write = 0; write < 50; write++) begin
      write_request = 8'(1 << (write % 8));
      run(1);
      write_request = '0;
      run(7);
    end
    writes = total(write_count);
    reads = total(read_count);
    if (writes != 50 || reads != 350 || longest_wait != 3) begin
      $display("lone writes: %0d reads, %0d writes, longest write wait %0d", reads, writes, longest_wait);
      failures++;
    end

    // writes alone reach the bank every cycle, round robin
    settle();
    read_request = '0;
    write_request = 8'b1010_0101;
    clear();
    run(400);
    for (int source = 0; source < 8; source++) begin
      if (write_count[source] < (write_request[source] ? 99 : 0) || write_count[source] > (write_request[source] ? 100 : 0)) begin
        $display("writes alone: port %0d got %0d", source, write_count[source]);
        failures++;
      end
    end

    // an injection rides with the staged write to the bank
    injections = 0;
    write_request = 8'b0000_0010;
    inject = 1'b1;
    inject_double = 1'b1;
    inject_bit = 6'd63;
    run(1);
    inject = 1'b0;
    inject_bit = 6'd5;
    run(1);
    write_request = '0;
    run(3);
    if (injections != 1) begin
      $display("%0d injections, expected 1", injections);
      failures++;
    end

    // a staged write goes ahead of the reads at once while a read of its own port waits behind
    // it, and a waiting read of another port changes nothing
    for (int behind = 3; behind <= 5; behind += 2) begin
      settle();
      read_request = '1;
      read_behind = 8'(1 << behind);
      clear();
      for (int write = 0; write < 20; write++) begin
        write_request = 8'b0000_1000;
        run(1);
        write_request = '0;
        run(4);
      end
      writes = total(write_count);
      if (writes != 20 || longest_wait != (behind == 3 ? 0 : 3)) begin
        $display("writes of port 3 with a read of port %0d behind: %0d writes, longest wait %0d", behind, writes, longest_wait);
        failures++;
      end
    end
    read_behind = '0;

    // a lone read is granted at once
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
