module rob_read_xbar (
  input  logic [4:0][15:0]  bank_meta,
  input  logic [4:0][7:0]   bank_channel,
  input  logic [4:0][5:0]   bank_stream,
  input  logic [4:0][127:0] bank_data,
  input  logic [4:0]        bank_corrected,
  input  logic [4:0]        bank_uncorrectable,
  output logic [7:0]        lane_valid,
  output logic [7:0][2:0]   lane_beat,
  output logic [7:0]        lane_last,
  output logic [7:0][5:0]   lane_stream,
  output logic [7:0][127:0] lane_data,
  output logic [7:0]        lane_corrected,
  output logic [7:0]        lane_uncorrectable,
  output logic              collision
);

  logic [7:0][4:0] select;
  logic [7:0]      has_data;

  // one bank at most per channel
  // The banks register their channel selects, so no compare stands on the way to the lanes.
  always_comb begin
    collision = 1'b0;
    for (int channel = 0; channel < 8; channel++) begin
      lane_beat[channel] = '0;
      has_data[channel] = 1'b0;
      lane_stream[channel] = '0;
      lane_data[channel] = '0;
      lane_corrected[channel] = 1'b0;
      lane_uncorrectable[channel] = 1'b0;
      for (int bank = 0; bank < 5; bank++) begin
        select[channel][bank] = bank_channel[bank][channel];
        if (select[channel][bank]) begin
          lane_beat[channel] = lane_beat[channel] | bank_meta[bank][5:3];
          has_data[channel] = has_data[channel] | bank_meta[bank][6];
          lane_stream[channel] = lane_stream[channel] | bank_stream[bank];
          lane_data[channel] = lane_data[channel] | bank_data[bank];
          lane_corrected[channel] = lane_corrected[channel] | bank_corrected[bank];
          lane_uncorrectable[channel] = lane_uncorrectable[channel] | bank_uncorrectable[bank];
        end
      end
      lane_valid[channel] = select[channel] != 5'd0;
      lane_last[channel] = lane_beat[channel] == 3'd4 || !has_data[channel];
      collision = collision | ((select[channel] & (select[channel] - 5'd1)) != 5'd0);
    end
  end

endmodule
