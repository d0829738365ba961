module rob_reset_pipe #(
  parameter int DEPTH = 2,
  parameter int BRANCHES = 1
) (
  input  logic                clk,
  input  logic                srst_n,
  output logic [BRANCHES-1:0] branch_srst_n
);

  logic [BRANCHES-1:0][DEPTH-1:0] stage;

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      stage[branch] <= {stage[branch][DEPTH-2:0], srst_n};
    end
  end

  always_comb begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      branch_srst_n[branch] = stage[branch][DEPTH-1];
    end
  end

endmodule
