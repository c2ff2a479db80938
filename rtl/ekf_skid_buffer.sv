module ekf_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             main_free;
  logic             spare_valid_next;

  // in_ready is a flop, so a word can still arrive in the cycle after the
  // main register stalls. The spare entry takes it.
  assign take = in_valid & in_ready;
  assign main_free = ~main_valid | out_ready;
  assign spare_valid_next = spare_valid ? ~main_free : (take & ~main_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= enable & ~spare_valid_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (main_free && spare_valid) begin
      main_data <= spare_data;
    end else if (main_free && take) begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !main_free) begin
      spare_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
