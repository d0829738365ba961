package rob_pkg;

  // message classes
  localparam logic [1:0] CLASS_REQUEST = 2'd0;
  localparam logic [1:0] CLASS_SNOOP = 2'd1;
  localparam logic [1:0] CLASS_RESPONSE = 2'd2;

  // header beat fields
  localparam int HDR_CLASS_LSB = 0;
  localparam int HDR_SOURCE_LSB = 2;
  localparam int HDR_SEQ_LSB = 7;
  localparam int HDR_HAS_DATA = 15;
  localparam int HDR_TAG_LSB = 16;
  localparam int HDR_CRC_LSB = 96;

  // sideband fields
  localparam int SB_SOP = 0;
  localparam int SB_EOP = 1;
  localparam int SB_BEAT_LSB = 2;
  localparam int SB_CLASS_LSB = 5;
  localparam int SB_SOURCE_LSB = 7;
  localparam int SB_SEQ_LSB = 12;
  localparam int SB_HAS_DATA = 20;
  localparam int SB_FROM_POOL = 21;
  localparam int SB_ECC_CORRECTED = 22;
  localparam int SB_ECC_UNCORRECTABLE = 23;
  localparam int SB_TAG_LSB = 24;

  // sizes
  localparam int PORTS = 8;
  localparam int BANKS = 5;
  localparam int SLOTS = 256;
  localparam int SLOTS_PER_PORT = 16;
  localparam int FIFO_DEPTH = 32;
  localparam int WINDOW = 16;

  // ring packet
  localparam int RING_ADDR_W = 12;
  localparam int RING_DATA_W = 32;
  localparam logic [3:0] TOP_STATION = 4'd8;

endpackage
