module ekf_meas_input
  import ekf_pkg::*;
  import ekf_spine_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      loaded,
  input  logic                      meas_valid,
  output logic                      meas_ready,
  input  logic [LINK_MEAS_BITS-1:0] meas_data,
  input  logic                      commit_pending,
  input  logic                      copy_ready,
  input  logic                      marker_request,
  output logic                      frame_start,
  output logic                      marker_sent,
  output logic                      bus_valid,
  input  logic                      bus_ready,
  output logic [SPINE_BITS-1:0]     bus_data
);

  logic                      head_valid;
  logic                      head_ready;
  logic [LINK_MEAS_BITS-1:0] head;
  logic                      head_start;
  logic                      head_blocked;
  logic [MEAS_BITS-1:0]      part_word;
  logic [SPINE_BITS-1:0]     head_word;
  logic [SPINE_BITS-1:0]     marker_word;

  // link register
  ekf_skid_buffer #(
    .WIDTH (LINK_MEAS_BITS)
  ) u_link (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (loaded),
    .in_valid  (meas_valid),
    .in_ready  (meas_ready),
    .in_data   (meas_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  // partition word
  assign part_word[95:0] = head[95:0];
  assign part_word[MEAS_ADDR_LSB +: TRACK_ADDR_BITS] = head[LINK_ID_LSB + 3 +: TRACK_ADDR_BITS];
  assign part_word[MEAS_NEW_BIT] = head[LINK_NEW_BIT];
  assign part_word[MEAS_MARKER_BIT] = 1'b0;

  assign head_word[MEAS_BITS-1:0] = part_word;
  assign head_word[SPINE_DEST_LSB +: SPINE_DEST_BITS] = head[LINK_ID_LSB +: SPINE_DEST_BITS];
  assign head_word[SPINE_BROADCAST_BIT] = 1'b0;

  always_comb begin
    marker_word = '0;
    marker_word[MEAS_MARKER_BIT] = 1'b1;
    marker_word[SPINE_BROADCAST_BIT] = 1'b1;
  end

  // frame change
  // A start-of-frame word with a commit pending is held at the head while
  // the copy control sets copy-busy and the marker goes out ahead of it.
  assign head_start = head_valid & head[LINK_SOF_BIT];
  assign frame_start = head_start & commit_pending & copy_ready;
  assign head_blocked = frame_start | marker_request;
  assign marker_sent = marker_request & bus_ready;

  // spine output
  assign bus_valid = marker_request | (head_valid & ~head_blocked);
  assign bus_data = marker_request ? marker_word : head_word;
  assign head_ready = bus_ready & ~head_blocked;

endmodule
