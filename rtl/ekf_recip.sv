module ekf_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  // cycle 0 loads the divisor, cycles 1 to 13 take two quotient bits each,
  // cycle 14 rounds into the result register
  localparam logic [3:0] LAST_STEP = 4'd13;
  localparam logic [3:0] ROUND_STEP = 4'd14;

  // step counter
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 4'd0;
    end else if (start) begin
      step <= 4'd1;
    end else if (step == ROUND_STEP) begin
      step <= 4'd0;
    end else if (step != 4'd0) begin
      step <= step + 4'd1;
    end
  end

  // operand register
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [23:0] divisor;
  logic        operand_nan;
  logic        operand_zero;
  logic        operand_inf;

  always_ff @(posedge clk) begin
    if (start) begin
      sign <= operand[31];
      exponent <= operand[30:23];
      fraction <= operand[22:0];
      operand_nan <= (&operand[30:23]) & (|operand[22:0]);
      operand_zero <= ~|operand[30:23];
      operand_inf <= (&operand[30:23]) & ~|operand[22:0];
    end
  end

  assign divisor = {1'b1, fraction};

  // restoring division of 2^49 by the significand
  // A significand of exactly 2^23 gives all ones with a remainder equal to the
  // divisor, which rounds up to the exact power of two. The remainder is always
  // even, so only its upper bits are held.
  logic [23:0] half_remainder;
  logic [24:0] remainder;
  logic [25:0] quotient;
  logic [25:0] first_difference;
  logic [24:0] first_remainder;
  logic [25:0] second_difference;
  logic [24:0] second_remainder;

  assign remainder = {half_remainder, 1'b0};
  assign first_difference = {1'b0, remainder} - {2'b00, divisor};
  assign first_remainder = first_difference[25] ? remainder : first_difference[24:0];
  assign second_difference = {first_remainder, 1'b0} - {2'b00, divisor};
  assign second_remainder = second_difference[25] ? {first_remainder[23:0], 1'b0} : second_difference[24:0];

  always_ff @(posedge clk) begin
    if (start) begin
      half_remainder <= 24'h80_0000;
    end else if (step != 4'd0 && step <= LAST_STEP) begin
      half_remainder <= second_remainder[23:0];
      quotient <= {quotient[23:0], ~first_difference[25], ~second_difference[25]};
    end
  end

  // rounding and packing
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] exp_result;
  logic [31:0]       packed_result;

  assign guard = quotient[1];
  assign sticky = quotient[0] | (|half_remainder);
  assign round_up = guard & (sticky | quotient[2]);
  assign rounded = {1'b0, quotient[25:2]} + 25'(round_up);
  assign exp_result = 10'sd253 - $signed({2'b00, exponent}) + $signed({9'b0, rounded[24]});

  always_comb begin
    if (operand_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (operand_zero) begin
      packed_result = {sign, 31'h7F80_0000};
    end else if (operand_inf || exp_result < 10'sd1) begin
      packed_result = {sign, 31'b0};
    end else begin
      packed_result = {sign, exp_result[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (step == ROUND_STEP) begin
      result <= packed_result;
    end
  end

endmodule
