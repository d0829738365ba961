module rob_secded_decode (
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // columns of the encoder's parity matrix, in the same order
  function automatic logic [63:0][7:0] parity_columns();
    logic [63:0][7:0] columns;
    int column;
    int weight;
    columns = '0;
    column = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int pattern = 0; pattern < 256; pattern++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (pattern >> position) & 1;
        end
        if (weight == target && column < 64) begin
          columns[column] = 8'(pattern);
          column++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [63:0][7:0] COLUMNS = parity_columns();

  logic [63:0] flip;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      flip[position] = syndrome == COLUMNS[position];
    end
  end

  // every column has odd weight, so an odd syndrome is taken as one flipped bit and an even one as two
  assign corrected_data = data ^ flip;
  assign corrected = ^syndrome;
  assign uncorrectable = syndrome != 8'd0 && !(^syndrome);

endmodule
