`timescale 1ns/1ps

module ekf_fma_tb;

  localparam int MAX_VECTORS = 8192;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        issue = 1'b0;
  logic [31:0] operand_a = '0;
  logic [31:0] operand_b = '0;
  logic [31:0] operand_c = '0;
  logic        negate_product = 1'b0;
  logic        negate_addend = 1'b0;
  logic [31:0] result;

  ekf_fma dut (
    .clk            (clk),
    .issue          (issue),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .negate_product (negate_product),
    .negate_addend  (negate_addend),
    .result         (result)
  );

  always #0.625 clk = ~clk;

  initial begin
    #100us;
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

  logic [135:0] vectors [MAX_VECTORS];
  string        path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_fma/vectors.hex";
    end
    $readmemh(path, vectors);
  end

  // expected result of the operation read in each of the last cycles
  logic [31:0]  expected [LATENCY+1];
  logic [135:0] operation [LATENCY+1];
  logic         checked [LATENCY+1];
  logic [135:0] last_line = '0;
  int          errors = 0;
  int          compared = 0;
  int          count = 0;

  task automatic check_output();
    if (checked[LATENCY]) begin
      compared++;
      if (result !== expected[LATENCY]) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR at %0t: a %08h b %08h c %08h negate %b: result %08h, expected %08h", $realtime,
                   operation[LATENCY][127:96], operation[LATENCY][95:64], operation[LATENCY][63:32],
                   operation[LATENCY][129:128], result, expected[LATENCY]);
        end
      end
    end
  endtask

  task automatic advance(input logic [135:0] line, input logic valid);
    for (int stage = LATENCY; stage > 0; stage--) begin
      expected[stage] = expected[stage-1];
      operation[stage] = operation[stage-1];
      checked[stage] = checked[stage-1];
    end
    expected[0] = line[31:0];
    operation[0] = line;
    checked[0] = valid;
  endtask

  initial begin
    logic [135:0] line;
    int           index;

    for (int stage = 0; stage <= LATENCY; stage++) begin
      checked[stage] = 1'b0;
      expected[stage] = '0;
      operation[stage] = '0;
    end

    repeat (2) @(negedge clk);

    // one vector a cycle, with idle cycles of random operands in between
    index = 0;
    while (index < MAX_VECTORS && !vectors[index][135]) begin
      if ($urandom_range(7) == 0) begin
        issue = 1'b0;
        operand_a = $urandom;
        operand_b = $urandom;
        operand_c = $urandom;
        negate_product = 1'($urandom);
        negate_addend = 1'($urandom);
        advance(last_line, count > 0);
      end else begin
        line = vectors[index];
        issue = 1'b1;
        negate_product = line[128];
        negate_addend = line[129];
        operand_a = line[127:96];
        operand_b = line[95:64];
        operand_c = line[63:32];
        last_line = line;
        advance(line, 1'b1);
        index++;
        count++;
      end
      check_output();
      @(negedge clk);
    end

    // drain the pipeline
    issue = 1'b0;
    for (int cycle = 0; cycle <= LATENCY; cycle++) begin
      advance(last_line, 1'b1);
      check_output();
      @(negedge clk);
    end

    if (index >= MAX_VECTORS || count == 0) begin
      errors++;
      $display("ERROR: no end marker in %s after %0d vectors", path, count);
    end

    $display("%0d vectors, %0d results compared, %0d errors", count, compared, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
