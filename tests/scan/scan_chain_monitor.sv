module scan_chain_monitor #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  int          length;
  int          cycles;
  logic        invert;
  logic [30:0] pattern;
  logic        sent [];
  int          count;
  int          mismatches;
  int          unknown;
  int          first_known;
  logic        expected;

  initial begin
    done = 1'b0;
    failed = 1'b0;
    count = 0;
    mismatches = 0;
    unknown = 0;
    first_known = -1;
    if (!$value$plusargs($sformatf("length%0d=%%d", CHAIN), length) || !$value$plusargs("cycles=%d", cycles)) begin
      $error("chain %0d: no length or cycle count given", CHAIN);
      failed = 1'b1;
      done = 1'b1;
    end
    invert = length[0];
    sent = new[cycles];
    pattern = 31'h2545_f491 ^ (31'(CHAIN) * 31'h0101_0101);
  end

  // every flop inverts, so a chain of odd length returns the pattern inverted. the flops start
  // unknown, so the first known bit must appear exactly after the chain's length.
  always @(negedge clk) begin
    if (!done) begin
      if (count >= length) begin
        expected = sent[count - length] ^ invert;
        if (scan_out !== expected) begin
          if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
            unknown++;
          end else begin
            mismatches++;
          end
          if (mismatches + unknown <= 3) begin
            $display("scan: chain %0d: bit %0d out is %b, expected %b", CHAIN, count - length, scan_out, expected);
          end
        end
      end
      if (first_known < 0 && (scan_out === 1'b0 || scan_out === 1'b1)) begin
        first_known = count;
      end

      sent[count] = pattern[0];
      scan_in <= pattern[0];
      pattern <= {pattern[29:0], pattern[30] ^ pattern[27]};
      count++;

      if (count == cycles) begin
        failed = mismatches != 0 || unknown != 0 || first_known != length;
        $display("scan: chain %0d: length %0d, %0d bits checked, first known bit after %0d shifts, %0d mismatches, %0d unknown%s",
                 CHAIN, length, cycles - length, first_known, mismatches, unknown, failed ? ", FAIL" : "");
        done = 1'b1;
      end
    end
  end

endmodule
