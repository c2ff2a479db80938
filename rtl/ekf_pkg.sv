package ekf_pkg;

  // bank geometry
  localparam int PARTITIONS = 8;
  localparam int TRACKS = 256;
  localparam int TRACK_ADDR_BITS = 8;
  localparam int TRACK_ID_BITS = 11;
  localparam int SLOT_CYCLES = 512;

  // track record
  localparam int RECORD_BITS = 896;
  localparam int RECORD_WORDS = 28;
  localparam int STATE_WORDS = 6;
  localparam int COV_WORDS = 21;
  localparam int STORE_BANKS = 14;
  localparam int BANK_BITS = 64;
  localparam int FLAGS_LSB = 864;
  localparam int AGE_LSB = 864;
  localparam int AGE_BITS = 16;
  localparam int VALID_BIT = 880;
  localparam int FAULT_BIT = 881;

  // measurement word of the top link
  localparam int LINK_MEAS_BITS = 128;
  localparam int LINK_ID_LSB = 96;
  localparam int LINK_NEW_BIT = 107;
  localparam int LINK_SOF_BIT = 108;

  // measurement word of a partition
  localparam int MEAS_BITS = 106;
  localparam int MEAS_ADDR_LSB = 96;
  localparam int MEAS_NEW_BIT = 104;
  localparam int MEAS_MARKER_BIT = 105;

  // result word
  localparam int RESULT_BITS = 256;
  localparam int RESULT_ID_LSB = 192;
  localparam int RESULT_AGE_LSB = 208;
  localparam int RESULT_VALID_BIT = 224;
  localparam int RESULT_NEW_BIT = 225;
  localparam int RESULT_FAULT_BIT = 226;
  localparam int RESULT_CAUSE_LSB = 227;
  localparam int RESULT_CAUSE_BITS = 3;

  // fault causes
  localparam logic [2:0] CAUSE_NONE = 3'd0;
  localparam logic [2:0] CAUSE_INIT_DISPARITY = 3'd1;
  localparam logic [2:0] CAUSE_INIT_NONFINITE = 3'd2;
  localparam logic [2:0] CAUSE_PREDICT_NONFINITE = 3'd3;
  localparam logic [2:0] CAUSE_DEPTH = 3'd4;
  localparam logic [2:0] CAUSE_DETERMINANT = 3'd5;
  localparam logic [2:0] CAUSE_UPDATE_NONFINITE = 3'd6;

  // parameter set
  localparam int PARAM_COUNT = 28;
  localparam int PARAM_INDEX_BITS = 6;
  localparam int P_ROT = 0;
  localparam int P_TRANS = 9;
  localparam int P_DT = 12;
  localparam int P_FX = 13;
  localparam int P_FY = 14;
  localparam int P_CX = 15;
  localparam int P_CY = 16;
  localparam int P_FB = 17;
  localparam int P_R_U = 18;
  localparam int P_R_V = 19;
  localparam int P_R_D = 20;
  localparam int P_Q_POS_XY = 21;
  localparam int P_Q_POS_Z = 22;
  localparam int P_Q_VEL_XY = 23;
  localparam int P_Q_VEL_Z = 24;
  localparam int P_P0_POS_XY = 25;
  localparam int P_P0_POS_Z = 26;
  localparam int P_P0_VEL = 27;

  // arithmetic latencies, operand read to dependent operand read
  localparam int FMA_LATENCY = 5;
  localparam int RECIP_LATENCY = 16;

  // register interface
  localparam logic [11:0] AHB_SHADOW_BASE = 12'h000;
  localparam logic [11:0] AHB_COMMIT = 12'h080;
  localparam logic [11:0] AHB_STATUS = 12'h084;

  // scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 6;

endpackage
