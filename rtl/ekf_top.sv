module ekf_top
  import ekf_pkg::*;
  import ekf_spine_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      fabric_clk,
  input  logic                      fabric_rst_n,
  input  logic                      meas_valid,
  output logic                      meas_ready,
  input  logic [LINK_MEAS_BITS-1:0] meas_data,
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [RESULT_BITS-1:0]    res_data,
  input  logic                      ahb_sel,
  input  logic [11:0]               ahb_addr,
  input  logic [1:0]                ahb_trans,
  input  logic                      ahb_write,
  input  logic [2:0]                ahb_size,
  input  logic [31:0]               ahb_wdata,
  input  logic                      ahb_ready,
  output logic                      ahb_readyout,
  output logic                      ahb_resp,
  output logic [31:0]               ahb_rdata,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [TOP_CHAINS-1:0]     scan_in,
  output logic [TOP_CHAINS-1:0]     scan_out
);

  logic                        core_rst_sync_n;
  logic                        fabric_rst_sync_n;
  logic                        core_reset_flag;

  logic                        commit_pending;
  logic                        commit_pending_core;
  logic                        commit_ack;
  logic                        copy_busy;
  logic                        loaded;
  logic                        all_wait;
  logic                        copy_ready;
  logic                        marker_request;
  logic                        frame_start;
  logic                        marker_sent;
  logic [32*PARAM_COUNT-1:0]   shadow;
  logic                        param_valid;
  logic [PARAM_INDEX_BITS-1:0] param_index;
  logic [31:0]                 param_data;
  logic                        frame_go;
  logic [4:0]                  status_core;
  logic [4:0]                  status_fabric;

  logic                        meas_bus_valid [COLUMNS+1];
  logic                        meas_bus_ready [COLUMNS+1];
  logic [SPINE_BITS-1:0]       meas_bus_data [COLUMNS+1];
  logic                        res_bus_valid [COLUMNS+1];
  logic                        res_bus_ready [COLUMNS+1];
  logic [RESULT_BITS-1:0]      res_bus_data [COLUMNS+1];

  logic [COLUMNS-1:0]          column_wait;
  logic                        column_rst_n [COLUMNS];
  logic                        column_param_valid [COLUMNS];
  logic [PARAM_INDEX_BITS-1:0] column_param_index [COLUMNS];
  logic [31:0]                 column_param_data [COLUMNS];
  logic                        column_frame_go [COLUMNS];

  logic                        part_meas_valid [PARTITIONS];
  logic                        part_meas_ready [PARTITIONS];
  logic [MEAS_BITS-1:0]        part_meas_data [PARTITIONS];
  logic                        part_res_valid [PARTITIONS];
  logic                        part_res_ready [PARTITIONS];
  logic [RESULT_BITS-1:0]      part_res_data [PARTITIONS];
  logic                        part_frame_wait [PARTITIONS];
  logic [PARTITION_CHAINS-1:0] part_scan_out [PARTITIONS];

  // resets
  ekf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  ekf_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .rst_out_n (fabric_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_flag <= ~core_rst_sync_n;
  end

  // crossings
  ekf_sync #(
    .WIDTH (1)
  ) u_commit_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (commit_pending),
    .sync_out (commit_pending_core)
  );

  assign status_core = {commit_ack, all_wait, loaded, copy_busy, core_reset_flag};

  ekf_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_sync_n),
    .async_in (status_core),
    .sync_out (status_fabric)
  );

  // register interface
  ekf_ahb_slave u_ahb (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_sync_n),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .core_in_reset  (status_fabric[0]),
    .copy_busy      (status_fabric[1]),
    .core_waiting   (~status_fabric[2]),
    .all_wait       (status_fabric[3]),
    .commit_ack     (status_fabric[4]),
    .commit_pending (commit_pending),
    .shadow         (shadow)
  );

  // parameter copy
  ekf_param_copy u_param_copy (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .commit_pending (commit_pending_core),
    .frame_start    (frame_start),
    .marker_sent    (marker_sent),
    .column_wait    (column_wait),
    .shadow         (shadow),
    .copy_ready     (copy_ready),
    .marker_request (marker_request),
    .copy_busy      (copy_busy),
    .loaded         (loaded),
    .all_wait       (all_wait),
    .commit_ack     (commit_ack),
    .param_valid    (param_valid),
    .param_index    (param_index),
    .param_data     (param_data),
    .frame_go       (frame_go)
  );

  // measurement input
  ekf_meas_input u_meas_input (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .loaded         (loaded),
    .meas_valid     (meas_valid),
    .meas_ready     (meas_ready),
    .meas_data      (meas_data),
    .commit_pending (commit_pending_core),
    .copy_ready     (copy_ready),
    .marker_request (marker_request),
    .frame_start    (frame_start),
    .marker_sent    (marker_sent),
    .bus_valid      (meas_bus_valid[0]),
    .bus_ready      (meas_bus_ready[0]),
    .bus_data       (meas_bus_data[0])
  );

  // column stages, west to east
  // Column c serves u_part(2c) north of the spine and u_part(2c+1) south of it.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    ekf_meas_column #(
      .COLUMN (column)
    ) u_meas (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .west_valid       (meas_bus_valid[column]),
      .west_ready       (meas_bus_ready[column]),
      .west_data        (meas_bus_data[column]),
      .east_valid       (meas_bus_valid[column+1]),
      .east_ready       (meas_bus_ready[column+1]),
      .east_data        (meas_bus_data[column+1]),
      .upper_meas_valid (part_meas_valid[2*column]),
      .upper_meas_ready (part_meas_ready[2*column]),
      .upper_meas_data  (part_meas_data[2*column]),
      .lower_meas_valid (part_meas_valid[2*column+1]),
      .lower_meas_ready (part_meas_ready[2*column+1]),
      .lower_meas_data  (part_meas_data[2*column+1])
    );

    ekf_res_column #(
      .COLUMN (column)
    ) u_res (
      .clk             (core_clk),
      .rst_n           (core_rst_sync_n),
      .west_valid      (res_bus_valid[column]),
      .west_ready      (res_bus_ready[column]),
      .west_data       (res_bus_data[column]),
      .east_valid      (res_bus_valid[column+1]),
      .east_ready      (res_bus_ready[column+1]),
      .east_data       (res_bus_data[column+1]),
      .upper_res_valid (part_res_valid[2*column]),
      .upper_res_ready (part_res_ready[2*column]),
      .upper_res_data  (part_res_data[2*column]),
      .lower_res_valid (part_res_valid[2*column+1]),
      .lower_res_ready (part_res_ready[2*column+1]),
      .lower_res_data  (part_res_data[2*column+1])
    );

    ekf_param_column u_param (
      .clk              (core_clk),
      .rst_n            (core_rst_sync_n),
      .param_valid      (param_valid),
      .param_index      (param_index),
      .param_data       (param_data),
      .frame_go         (frame_go),
      .column_wait      (column_wait[column]),
      .part_rst_n       (column_rst_n[column]),
      .part_param_valid (column_param_valid[column]),
      .part_param_index (column_param_index[column]),
      .part_param_data  (column_param_data[column]),
      .part_frame_go    (column_frame_go[column]),
      .upper_frame_wait (part_frame_wait[2*column]),
      .lower_frame_wait (part_frame_wait[2*column+1])
    );
  end

  assign meas_bus_ready[COLUMNS] = 1'b0;
  assign res_bus_valid[0] = 1'b0;
  assign res_bus_data[0] = '0;

  // result output
  ekf_skid_buffer #(
    .WIDTH (RESULT_BITS)
  ) u_res_output (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .enable    (1'b1),
    .in_valid  (res_bus_valid[COLUMNS]),
    .in_ready  (res_bus_ready[COLUMNS]),
    .in_data   (res_bus_data[COLUMNS]),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_data)
  );

  // partitions
  ekf_partition u_part0 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[0]),
    .meas_valid  (part_meas_valid[0]),
    .meas_ready  (part_meas_ready[0]),
    .meas_data   (part_meas_data[0]),
    .res_valid   (part_res_valid[0]),
    .res_ready   (part_res_ready[0]),
    .res_data    (part_res_data[0]),
    .param_valid (column_param_valid[0]),
    .param_index (column_param_index[0]),
    .param_data  (column_param_data[0]),
    .frame_go    (column_frame_go[0]),
    .frame_wait  (part_frame_wait[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[PARTITION_CHAINS-1:0]),
    .scan_out    (part_scan_out[0])
  );

  ekf_partition u_part1 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[0]),
    .meas_valid  (part_meas_valid[1]),
    .meas_ready  (part_meas_ready[1]),
    .meas_data   (part_meas_data[1]),
    .res_valid   (part_res_valid[1]),
    .res_ready   (part_res_ready[1]),
    .res_data    (part_res_data[1]),
    .param_valid (column_param_valid[0]),
    .param_index (column_param_index[0]),
    .param_data  (column_param_data[0]),
    .frame_go    (column_frame_go[0]),
    .frame_wait  (part_frame_wait[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part_scan_out[0]),
    .scan_out    (part_scan_out[1])
  );

  ekf_partition u_part2 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[1]),
    .meas_valid  (part_meas_valid[2]),
    .meas_ready  (part_meas_ready[2]),
    .meas_data   (part_meas_data[2]),
    .res_valid   (part_res_valid[2]),
    .res_ready   (part_res_ready[2]),
    .res_data    (part_res_data[2]),
    .param_valid (column_param_valid[1]),
    .param_index (column_param_index[1]),
    .param_data  (column_param_data[1]),
    .frame_go    (column_frame_go[1]),
    .frame_wait  (part_frame_wait[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part_scan_out[1]),
    .scan_out    (part_scan_out[2])
  );

  ekf_partition u_part3 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[1]),
    .meas_valid  (part_meas_valid[3]),
    .meas_ready  (part_meas_ready[3]),
    .meas_data   (part_meas_data[3]),
    .res_valid   (part_res_valid[3]),
    .res_ready   (part_res_ready[3]),
    .res_data    (part_res_data[3]),
    .param_valid (column_param_valid[1]),
    .param_index (column_param_index[1]),
    .param_data  (column_param_data[1]),
    .frame_go    (column_frame_go[1]),
    .frame_wait  (part_frame_wait[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part_scan_out[2]),
    .scan_out    (part_scan_out[3])
  );

  ekf_partition u_part4 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[2]),
    .meas_valid  (part_meas_valid[4]),
    .meas_ready  (part_meas_ready[4]),
    .meas_data   (part_meas_data[4]),
    .res_valid   (part_res_valid[4]),
    .res_ready   (part_res_ready[4]),
    .res_data    (part_res_data[4]),
    .param_valid (column_param_valid[2]),
    .param_index (column_param_index[2]),
    .param_data  (column_param_data[2]),
    .frame_go    (column_frame_go[2]),
    .frame_wait  (part_frame_wait[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part_scan_out[3]),
    .scan_out    (part_scan_out[4])
  );

  ekf_partition u_part5 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[2]),
    .meas_valid  (part_meas_valid[5]),
    .meas_ready  (part_meas_ready[5]),
    .meas_data   (part_meas_data[5]),
    .res_valid   (part_res_valid[5]),
    .res_ready   (part_res_ready[5]),
    .res_data    (part_res_data[5]),
    .param_valid (column_param_valid[2]),
    .param_index (column_param_index[2]),
    .param_data  (column_param_data[2]),
    .frame_go    (column_frame_go[2]),
    .frame_wait  (part_frame_wait[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part_scan_out[4]),
    .scan_out    (part_scan_out[5])
  );

  ekf_partition u_part6 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[3]),
    .meas_valid  (part_meas_valid[6]),
    .meas_ready  (part_meas_ready[6]),
    .meas_data   (part_meas_data[6]),
    .res_valid   (part_res_valid[6]),
    .res_ready   (part_res_ready[6]),
    .res_data    (part_res_data[6]),
    .param_valid (column_param_valid[3]),
    .param_index (column_param_index[3]),
    .param_data  (column_param_data[3]),
    .frame_go    (column_frame_go[3]),
    .frame_wait  (part_frame_wait[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part_scan_out[5]),
    .scan_out    (part_scan_out[6])
  );

  ekf_partition u_part7 (
    .core_clk    (core_clk),
    .core_rst_n  (column_rst_n[3]),
    .meas_valid  (part_meas_valid[7]),
    .meas_ready  (part_meas_ready[7]),
    .meas_data   (part_meas_data[7]),
    .res_valid   (part_res_valid[7]),
    .res_ready   (part_res_ready[7]),
    .res_data    (part_res_data[7]),
    .param_valid (column_param_valid[3]),
    .param_index (column_param_index[3]),
    .param_data  (column_param_data[3]),
    .frame_go    (column_frame_go[3]),
    .frame_wait  (part_frame_wait[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (part_scan_out[6]),
    .scan_out    (part_scan_out[7])
  );

  // scan
  // Chains 0 to 3 run through the partitions in instance order. Chains 4
  // and 5 hold the top's own core and fabric flops and are stitched in the
  // layout, so they are open here.
  assign scan_out[PARTITION_CHAINS-1:0] = part_scan_out[PARTITIONS-1];
  assign scan_out[TOP_CHAINS-1:PARTITION_CHAINS] = '0;

endmodule
