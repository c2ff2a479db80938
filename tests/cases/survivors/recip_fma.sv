// reciprocal packing read by each FMA operand port
module survivor_recip_fma (
  input  logic        sign,
  input  logic [7:0]  exponent,
  input  logic        operand_nan,
  input  logic        operand_zero,
  input  logic        operand_inf,
  input  logic [23:0] half_remainder,
  input  logic [25:0] quotient,
  input  logic [2:0][31:0] other_a,
  input  logic [2:0][31:0] other_b,
  input  logic [2:0]  negate_product,
  input  logic [2:0]  negate_addend,
  output logic [2:0][31:0] result
);

  logic [31:0]       reciprocal;
  logic [2:0][31:0]  operand_a;
  logic [2:0][31:0]  operand_b;
  logic [2:0][31:0]  operand_c;

  ekf_recip_packing u_packing (
    .sign           (sign),
    .exponent       (exponent),
    .operand_nan    (operand_nan),
    .operand_zero   (operand_zero),
    .operand_inf    (operand_inf),
    .half_remainder (half_remainder),
    .quotient       (quotient),
    .packed_result  (reciprocal)
  );

  assign operand_a = {other_b[2], other_a[1], reciprocal};
  assign operand_b = {other_a[2], reciprocal, other_a[0]};
  assign operand_c = {reciprocal, other_b[1], other_b[0]};

  for (genvar port = 0; port < 3; port++) begin : g_port
    ekf_fma u_fma (
      .clk            (1'b0),
      .issue          (1'b1),
      .operand_a      (operand_a[port]),
      .operand_b      (operand_b[port]),
      .operand_c      (operand_c[port]),
      .negate_product (negate_product[port]),
      .negate_addend  (negate_addend[port]),
      .result         (result[port])
    );
  end

endmodule
