module rob_pool_bank_map (
  input  logic [7:0] slot,
  input  logic [2:0] beat,
  output logic [2:0] bank
);

  logic [4:0] folded;
  logic [2:0] base;
  logic [3:0] sum;

  // 16 is 1 modulo 5, so the two nibbles can be added first
  assign folded = {1'b0, slot[7:4]} + {1'b0, slot[3:0]};
  assign base = 3'(folded % 5'd5);
  assign sum = {1'b0, base} + {1'b0, beat};
  assign bank = sum >= 4'd5 ? 3'(sum - 4'd5) : sum[2:0];

endmodule
