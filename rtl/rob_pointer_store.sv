module rob_pointer_store (
  input  logic         clk,
  input  logic         write_valid,
  input  logic [5:0]   write_stream,
  input  logic [3:0]   write_position,
  input  logic [7:0]   write_slot,
  input  logic         read_valid,
  input  logic [5:0]   read_stream,
  output logic [127:0] read_words
);

  logic [63:0]  write_data;
  logic [63:0]  write_mask;
  logic [63:0]  low_word;
  logic [63:0]  high_word;
  logic         forward;
  logic [3:0]   forward_position;
  logic [7:0]   forward_slot;

  // byte lane of the position
  assign write_data = {8{write_slot}};
  assign write_mask = 64'hff << {write_position[2:0], 3'b000};

  // positions 0 to 7
  rob_regfile_64x64 u_low (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    (read_stream),
    .read_data    (low_word),
    .write_enable (write_valid && !write_position[3]),
    .write_addr   (write_stream),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // positions 8 to 15
  rob_regfile_64x64 u_high (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    (read_stream),
    .read_data    (high_word),
    .write_enable (write_valid && write_position[3]),
    .write_addr   (write_stream),
    .write_data   (write_data),
    .write_mask   (write_mask)
  );

  // the macro returns undefined data for a row that is written while it is read, and the written
  // pointer belongs to the arrival decided one cycle before the run, so it is forwarded.
  always_ff @(posedge clk) begin
    forward <= read_valid && write_valid && read_stream == write_stream;
    forward_position <= write_position;
    forward_slot <= write_slot;
  end

  // each position is written through a constant select: a variable part-select write becomes
  // a negative-offset select in the mutant check's reading, which its simulator reads unshifted
  always_comb begin
    read_words = {high_word, low_word};
    for (int window_position = 0; window_position < 16; window_position++) begin
      if (forward && forward_position == 4'(window_position)) begin
        read_words[window_position * 8 +: 8] = forward_slot;
      end
    end
  end

  assert property (@(posedge clk) read_valid && write_valid && read_stream == write_stream
    |=> read_words[{$past(write_position), 3'b000} +: 8] == $past(write_slot))
    else $error("pointer written during its read was not forwarded");

endmodule
