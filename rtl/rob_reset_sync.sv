module rob_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic srst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // two plain flops make the assertion synchronous as well
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
    srst_n <= third_stage;
  end

endmodule
