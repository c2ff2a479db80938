#!/usr/bin/env python3
"""Combinational views of the FMA and of the reciprocal's packing for the survivor proofs.

usage: survivor_sources.py fma RTL_DIR OUT.sv
       survivor_sources.py packing RTL_DIR OUT.sv
"""
import re
import sys


def fma(rtl_dir):
    # Every stage register of the FMA loads on each edge, and the operand registers on issue, so the
    # result is a fixed function of the operands issued three cycles before. With the registers made
    # transparent that function can be compared in one frame.
    text = open(f"{rtl_dir}/ekf_fma.sv").read()
    blocks = text.count("always_ff @(posedge clk)")
    if blocks != 6 or text.count("if (issue) begin") != 1:
        sys.exit("ekf_fma.sv: register blocks not as expected")
    text = text.replace("always_ff @(posedge clk)", "always_comb")
    text = text.replace("if (issue) begin", "begin")
    text = re.sub(r"(?m)^(\s+[\w\[\]]+) <= ([^;]+;)$", r"\1 = \2", text)
    if "<=" in text:
        sys.exit("ekf_fma.sv: a nonblocking assignment is left")
    return text


def packing(rtl_dir):
    # the rounding and packing of ekf_recip, from its declarations to the end of the packing block
    text = open(f"{rtl_dir}/ekf_recip.sv").read()
    start = text.index("  // rounding and packing\n")
    end = text.index("  always_ff @(posedge clk) begin\n    if (step == ROUND_STEP)")
    body = text[start:end]
    if "packed_result = {sign, exp_result[7:0], rounded[22:0]};" not in body:
        sys.exit("ekf_recip.sv: packing block not found")
    return (
        "module ekf_recip_packing (\n"
        "  input  logic        sign,\n"
        "  input  logic [7:0]  exponent,\n"
        "  input  logic        operand_nan,\n"
        "  input  logic        operand_zero,\n"
        "  input  logic        operand_inf,\n"
        "  input  logic [23:0] half_remainder,\n"
        "  input  logic [25:0] quotient,\n"
        "  output logic [31:0] packed_result\n"
        ");\n\n"
        + body.replace("  logic [31:0]       packed_result;\n", "")
        + "endmodule\n"
    )


kind, rtl_dir, out = sys.argv[1:4]
open(out, "w").write({"fma": fma, "packing": packing}[kind](rtl_dir))
