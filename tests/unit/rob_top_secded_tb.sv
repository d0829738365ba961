module rob_top_secded_tb;

  logic [63:0] data;
  logic [7:0]  check;
  logic [63:0] received;
  logic [7:0]  received_check;
  logic [7:0]  recomputed;
  logic [63:0] corrected_data;
  logic        corrected;
  logic        uncorrectable;
  int          failures;
  int          singles;
  int          doubles;

  rob_secded_encode u_encode (
    .data (data),
    .check(check)
  );

  // the syndrome is formed outside the decoder, as the bank does before its read data register
  rob_secded_encode u_recompute (
    .data (received),
    .check(recomputed)
  );

  rob_secded_decode u_decode (
    .data          (received),
    .syndrome      (recomputed ^ received_check),
    .corrected_data(corrected_data),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  // flip up to two of the 72 stored bits: 0 to 63 data, 64 to 71 check
  task automatic store(input int first, input int second);
    logic [71:0] word;
    word = {check, data};
    if (first >= 0) begin
      word[first] = !word[first];
    end
    if (second >= 0) begin
      word[second] = !word[second];
    end
    received = word[63:0];
    received_check = word[71:64];
    #1;
  endtask

  initial begin
    failures = 0;
    singles = 0;
    doubles = 0;
    for (int trial = 0; trial < 8; trial++) begin
      case (trial)
        0: data = 64'd0;
        1: data = '1;
        2: data = 64'haaaa_aaaa_aaaa_aaaa;
        default: data = {$urandom, $urandom};
      endcase
      #1;

      // clean word
      store(-1, -1);
      if (corrected || uncorrectable || corrected_data != data) begin
        $display("clean word flagged: data %h", data);
        failures++;
      end

      // every single-bit error is corrected
      for (int first = 0; first < 72; first++) begin
        store(first, -1);
        singles++;
        if (!corrected || uncorrectable || corrected_data != data) begin
          $display("single error at bit %0d not corrected: data %h", first, data);
          failures++;
        end
      end

      // every double-bit error is detected
      for (int first = 0; first < 72; first++) begin
        for (int second = first + 1; second < 72; second++) begin
          store(first, second);
          doubles++;
          if (corrected || !uncorrectable) begin
            $display("double error at bits %0d and %0d not detected: data %h", first, second, data);
            failures++;
          end
        end
      end
    end

    $display("secded: %0d single and %0d double errors checked", singles, doubles);
    if (failures == 0) begin
      $display("%0d passed, 0 failed", singles + doubles);
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL %0d", failures);
    end
    $finish;
  end

endmodule
