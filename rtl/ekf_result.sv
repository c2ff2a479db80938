module ekf_result
  import ekf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [RESULT_BITS-1:0] result_word,
  output logic                   full,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [RESULT_BITS-1:0] res_data
);

  logic ready_pin;
  logic judge;
  logic taken;
  logic data_clk;

  always_ff @(posedge clk) begin
    ready_pin <= res_ready;
  end

  // every cycle with res_valid high is followed by one with it low, in
  // which the captured res_ready tells whether the word was taken
  assign judge = full & ~res_valid;
  assign taken = judge & ready_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      full <= load | (full & ~taken);
      res_valid <= load | (judge & ~ready_pin);
    end
  end

  // result word
  ekf_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    res_data <= result_word;
  end

endmodule
