package ekf_spine_pkg;

  import ekf_pkg::*;

  // measurement bus along the spine: partition word, destination, broadcast
  localparam int SPINE_DEST_LSB = MEAS_BITS;
  localparam int SPINE_DEST_BITS = 3;
  localparam int SPINE_BROADCAST_BIT = MEAS_BITS + SPINE_DEST_BITS;
  localparam int SPINE_BITS = SPINE_BROADCAST_BIT + 1;

  localparam int COLUMNS = PARTITIONS / 2;

  // partition number inside the result track ID
  localparam int RESULT_PART_BITS = 3;

endpackage
