module ekf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic hold1;
  logic hold2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the asynchronous assertion is retimed here, so that every
  // synchronous reset behind this block sees both edges on a clock edge
  always_ff @(posedge clk) begin
    hold1 <= stage2;
    hold2 <= hold1;
  end

  assign rst_out_n = hold2;

endmodule
