module ekf_params
  import ekf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        param_valid,
  input  logic [PARAM_INDEX_BITS-1:0] param_index,
  input  logic [31:0]                 param_data,
  input  logic                        frame_go,
  output logic                        release_pulse,
  output logic [32*PARAM_COUNT-1:0]   params
);

  logic                        valid_pin;
  logic [PARAM_INDEX_BITS-1:0] index_pin;
  logic [31:0]                 data_pin;
  logic                        go_pin;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      go_pin <= 1'b0;
    end else begin
      valid_pin <= param_valid;
      go_pin <= frame_go;
    end
  end

  always_ff @(posedge clk) begin
    index_pin <= param_index;
    data_pin <= param_data;
  end

  assign release_pulse = go_pin;

  // parameter words, one clock gate each
  for (genvar word = 0; word < PARAM_COUNT; word++) begin : g_word
    logic enable;
    logic word_clk;

    assign enable = valid_pin & (index_pin == PARAM_INDEX_BITS'(word));

    ekf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      params[32*word +: 32] <= data_pin;
    end
  end

endmodule
