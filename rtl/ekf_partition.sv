module ekf_partition
  import ekf_pkg::*;
#(
  parameter int FMA_COUNT = 1
) (
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        meas_valid,
  output logic                        meas_ready,
  input  logic [MEAS_BITS-1:0]        meas_data,

  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [RESULT_BITS-1:0]      res_data,

  input  logic                        param_valid,
  input  logic [PARAM_INDEX_BITS-1:0] param_index,
  input  logic [31:0]                 param_data,
  input  logic                        frame_go,
  output logic                        frame_wait,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  // Must match REGISTER_WORDS of the scheduler, which refuses a schedule
  // whose live values do not fit.
  localparam int REGISTER_WORDS = 80;
  localparam int PORTS = 3 * FMA_COUNT;

  logic                           rst_n;

  logic                           head_valid;
  logic [MEAS_BITS-1:0]           head_data;
  logic                           pop;

  logic                           clearing;
  logic [RECORD_BITS-1:0]         record;
  logic                           read_en;
  logic [7:0]                     read_addr;
  logic                           write_en;
  logic [7:0]                     write_addr;
  logic [RECORD_BITS-1:0]         write_data;

  logic                           release_pulse;
  logic [32*PARAM_COUNT-1:0]      params;

  logic                           result_full;
  logic                           result_load;
  logic [RESULT_BITS-1:0]         result_word;

  logic [95:0]                    measurement;
  logic [7:0][31:0]               constants;
  logic [PORTS-1:0][7:0]          operand_addr;
  logic [PORTS-1:0][31:0]         operand_data;

  logic [FMA_COUNT-1:0]           issue;
  logic [FMA_COUNT-1:0]           negate_product;
  logic [FMA_COUNT-1:0]           negate_addend;
  logic [FMA_COUNT-1:0][31:0]     fma_result;
  logic                           recip_start;
  logic [31:0]                    recip_result;

  logic [FMA_COUNT-1:0]           reg_write_en;
  logic [FMA_COUNT-1:0][6:0]      reg_write_addr;
  logic [FMA_COUNT-1:0][31:0]     reg_write_data;

  // reset pin register
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  ekf_intake u_intake (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (clearing),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  ekf_track_store u_store (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .record     (record),
    .clearing   (clearing)
  );

  ekf_params u_params (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .param_valid   (param_valid),
    .param_index   (param_index),
    .param_data    (param_data),
    .frame_go      (frame_go),
    .release_pulse (release_pulse),
    .params        (params)
  );

  ekf_result u_result (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (result_load),
    .result_word (result_word),
    .full        (result_full),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  ekf_sequencer #(
    .PIPES (FMA_COUNT)
  ) u_sequencer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop),
    .clearing       (clearing),
    .record         (record),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .write_en       (write_en),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .release_pulse  (release_pulse),
    .frame_wait     (frame_wait),
    .result_full    (result_full),
    .result_load    (result_load),
    .result_word    (result_word),
    .measurement    (measurement),
    .constants      (constants),
    .operand_addr   (operand_addr),
    .operand_data   (operand_data),
    .issue          (issue),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .fma_result     (fma_result),
    .recip_start    (recip_start),
    .recip_result   (recip_result),
    .reg_write_en   (reg_write_en),
    .reg_write_addr (reg_write_addr),
    .reg_write_data (reg_write_data)
  );

  ekf_regfile #(
    .WORDS (REGISTER_WORDS),
    .PIPES (FMA_COUNT)
  ) u_regfile (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .read_addr   (operand_addr),
    .read_data   (operand_data),
    .write_en    (reg_write_en),
    .write_addr  (reg_write_addr),
    .write_data  (reg_write_data),
    .record      (record),
    .params      (params),
    .measurement (measurement),
    .constants   (constants)
  );

  for (genvar p = 0; p < FMA_COUNT; p++) begin : g_fma
    ekf_fma u_fma (
      .clk            (core_clk),
      .issue          (issue[p]),
      .operand_a      (operand_data[3*p]),
      .operand_b      (operand_data[3*p+1]),
      .operand_c      (operand_data[3*p+2]),
      .negate_product (negate_product[p]),
      .negate_addend  (negate_addend[p]),
      .result         (fma_result[p])
    );
  end

  ekf_recip u_recip (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .start   (recip_start),
    .operand (operand_data[0]),
    .result  (recip_result)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
