module rob_secded_encode (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // hsiao columns, weight 3 then 5
  function automatic logic [7:0][63:0] parity_rows();
    logic [7:0][63:0] rows;
    int column;
    int weight;
    rows = '0;
    column = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int pattern = 0; pattern < 256; pattern++) begin
        weight = 0;
        for (int position = 0; position < 8; position++) begin
          weight += (pattern >> position) & 1;
        end
        if (weight == target && column < 64) begin
          for (int position = 0; position < 8; position++) begin
            rows[position][column] = ((pattern >> position) & 1) == 1;
          end
          column++;
        end
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][63:0] ROWS = parity_rows();

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      check[position] = ^(data & ROWS[position]);
    end
  end

endmodule
