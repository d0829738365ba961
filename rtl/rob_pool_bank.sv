module rob_pool_bank (
  input  logic         clk,
  input  logic         srst_n,
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:0]  request_meta,
  input  logic [127:0] request_data,
  input  logic [5:0]   request_stream,
  input  logic         request_inject,
  input  logic         request_inject_double,
  input  logic [5:0]   request_inject_bit,
  output logic         flag_valid,
  output logic         flag_write,
  output logic [15:0]  flag_meta,
  output logic         result_valid,
  output logic [15:0]  result_meta,
  output logic [7:0]   result_channel,
  output logic [5:0]   result_stream,
  output logic [127:0] result_data,
  output logic         result_corrected,
  output logic         result_uncorrectable
);

  logic         op_valid;
  logic         op_inject;
  logic         op_inject_double;
  logic [5:0]   op_inject_bit;
  logic [63:0]  flip;
  logic [15:0]  request_check;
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
  logic         raw_valid;
  logic [15:0]  raw_expected;
  logic [5:0]   raw_stream;
  logic [127:0] raw_data;
  logic [15:0]  macro_syndrome;
  logic [15:0]  raw_syndrome;
  logic         raw_mismatch;
  logic [127:0] fixed_data;
  logic         corrected_low;
  logic         corrected_high;
  logic         uncorrectable_low;
  logic         uncorrectable_high;

  // check bits, formed as the input registers take a write
  rob_secded_encode u_encode_low (
    .data (request_data[63:0]),
    .check(request_check[7:0])
  );

  rob_secded_encode u_encode_high (
    .data (request_data[127:64]),
    .check(request_check[15:8])
  );

  // macro input registers, fed from the arbiter's write stage
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      op_valid <= 1'b0;
      op_inject <= 1'b0;
    end else begin
      op_valid <= request_valid;
      op_inject <= request_inject;
    end
  end

  always_ff @(posedge clk) begin
    op_inject_double <= request_inject_double;
    op_inject_bit <= request_inject_bit;
    op_write <= request_write;
    op_meta <= request_meta;
    op_check <= request_check;
    op_data <= request_data;
    op_stream <= request_stream;
  end

  // error injection flips data after its check bits were formed
  always_comb begin
    flip = '0;
    if (op_inject) begin
      flip[op_inject_bit] = 1'b1;
      if (op_inject_double) begin
        flip[6'(op_inject_bit + 6'd1)] = 1'b1;
      end
    end
  end

  // macros
  rob_sram_256x64 u_data_low (
    .clk       (clk),
    .enable    (op_valid),
    .write     (op_write),
    .addr      (op_meta[15:8]),
    .write_data(op_data[63:0] ^ flip),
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

  // read data registered before the decode, with its syndromes and metadata compare
  // The macro's access leaves room for the syndrome trees, which shortens the decode stage.
  rob_secded_encode u_syndrome_low (
    .data (macro_data[63:0]),
    .check(macro_syndrome[7:0])
  );

  rob_secded_encode u_syndrome_high (
    .data (macro_data[127:64]),
    .check(macro_syndrome[15:8])
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    raw_expected <= read_expected;
    raw_stream <= read_stream;
    raw_data <= macro_data;
    raw_syndrome <= macro_syndrome ^ macro_side[15:0];
    raw_mismatch <= macro_side[31:16] != read_expected;
  end

  // correction
  rob_secded_decode u_decode_low (
    .data          (raw_data[63:0]),
    .syndrome      (raw_syndrome[7:0]),
    .corrected_data(fixed_data[63:0]),
    .corrected     (corrected_low),
    .uncorrectable (uncorrectable_low)
  );

  rob_secded_decode u_decode_high (
    .data          (raw_data[127:64]),
    .syndrome      (raw_syndrome[15:8]),
    .corrected_data(fixed_data[127:64]),
    .corrected     (corrected_high),
    .uncorrectable (uncorrectable_high)
  );

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      result_valid <= 1'b0;
      result_channel <= '0;
    end else begin
      result_valid <= raw_valid;
      result_channel <= raw_valid ? 8'(1) << raw_expected[2:0] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    result_meta <= raw_expected;
    result_stream <= raw_stream;
    result_data <= fixed_data;
    result_uncorrectable <= uncorrectable_low || uncorrectable_high || raw_mismatch;
    result_corrected <= (corrected_low || corrected_high) && !(uncorrectable_low || uncorrectable_high || raw_mismatch);
  end

endmodule
