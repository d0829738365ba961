module rob_pool_bank (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_meta,
  input  logic [127:0] request_data,
  input  logic [15:0]  request_check,
  input  logic [5:0]   request_stream,
  input  logic         inject,
  input  logic         inject_double,
  input  logic [5:0]   inject_bit,
  output logic         flag_valid,
  output logic         flag_write,
  output logic [15:0]  flag_meta,
  output logic         result_valid,
  output logic [15:0]  result_meta,
  output logic [5:0]   result_stream,
  output logic [127:0] result_data,
  output logic         result_corrected,
  output logic         result_uncorrectable
);

  logic [63:0]  flip;
  logic         op_valid;
  logic         op_write;
  logic [15:0]  op_meta;
  logic [15:0]  op_check;
  logic [127:0] op_data;
  logic [5:0]   op_stream;
  logic         read_valid;
  logic [15:0]  read_expected;
  logic [5:0]   read_stream;
  logic [127:0] macro_data;
  logic [31:0]  macro_side;
  logic [127:0] fixed_data;
  logic         corrected_low;
  logic         corrected_high;
  logic         uncorrectable_low;
  logic         uncorrectable_high;
  logic         meta_mismatch;

  // error injection flips data after its check bits were formed
  always_comb begin
    flip = '0;
    if (inject) begin
      flip[inject_bit] = 1'b1;
      if (inject_double) begin
        flip[6'(inject_bit + 6'd1)] = 1'b1;
      end
    end
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_write <= request_write;
    op_meta <= request_meta;
    op_check <= request_check;
    op_data <= {request_data[127:64], request_data[63:0] ^ flip};
    op_stream <= request_stream;
  end

  // macros
  rob_sram_256x64 u_data_low (
    .clk       (clk),
    .enable    (op_valid),
    .write     (op_write),
    .addr      (op_meta[15:8]),
    .write_data(op_data[63:0]),
    .read_data (macro_data[63:0])
  );

  rob_sram_256x64 u_data_high (
    .clk       (clk),
    .enable    (op_valid),
    .write     (op_write),
    .addr      (op_meta[15:8]),
    .write_data(op_data[127:64]),
    .read_data (macro_data[127:64])
  );

  rob_sram_256x32 u_side (
    .clk       (clk),
    .enable    (op_valid),
    .write     (op_write),
    .addr      (op_meta[15:8]),
    .write_data({op_meta, op_check}),
    .read_data (macro_side)
  );

  // duplicate for the slot flags, which fan out widely
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    flag_write <= op_write;
    flag_meta <= op_meta;
  end

  // read in flight
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= op_valid && !op_write;
    end
  end

  always_ff @(posedge clk) begin
    read_expected <= op_meta;
    read_stream <= op_stream;
  end

  // correction
  rob_secded_decode u_decode_low (
    .data          (macro_data[63:0]),
    .check         (macro_side[7:0]),
    .corrected_data(fixed_data[63:0]),
    .corrected     (corrected_low),
    .uncorrectable (uncorrectable_low)
  );

  rob_secded_decode u_decode_high (
    .data          (macro_data[127:64]),
    .check         (macro_side[15:8]),
    .corrected_data(fixed_data[127:64]),
    .corrected     (corrected_high),
    .uncorrectable (uncorrectable_high)
  );

  assign meta_mismatch = macro_side[31:16] != read_expected;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_meta <= read_expected;
    result_stream <= read_stream;
    result_data <= fixed_data;
    result_uncorrectable <= uncorrectable_low || uncorrectable_high || meta_mismatch;
    result_corrected <= (corrected_low || corrected_high) && !(uncorrectable_low || uncorrectable_high || meta_mismatch);
  end

endmodule
