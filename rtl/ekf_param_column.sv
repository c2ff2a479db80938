module ekf_param_column
  import ekf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        param_valid,
  input  logic [PARAM_INDEX_BITS-1:0] param_index,
  input  logic [31:0]                 param_data,
  input  logic                        frame_go,
  output logic                        column_wait,
  output logic                        part_rst_n,
  output logic                        part_param_valid,
  output logic [PARAM_INDEX_BITS-1:0] part_param_index,
  output logic [31:0]                 part_param_data,
  output logic                        part_frame_go,
  input  logic                        upper_frame_wait,
  input  logic                        lower_frame_wait
);

  // partition reset copy
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // parameter bus and release
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_param_valid <= 1'b0;
      part_frame_go <= 1'b0;
      column_wait <= 1'b0;
    end else begin
      part_param_valid <= param_valid;
      part_frame_go <= frame_go;
      column_wait <= upper_frame_wait & lower_frame_wait;
    end
  end

  always_ff @(posedge clk) begin
    part_param_index <= param_index;
    part_param_data <= param_data;
  end

endmodule
