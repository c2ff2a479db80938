`timescale 1ns/1ps

module ekf_recip_tb;

  localparam int MAX_VECTORS = 8192;
  localparam int VALID_CYCLE = 15;
  localparam int RESET_VECTOR = 50;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] operand = '0;
  logic [31:0] result;

  ekf_recip dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .operand (operand),
    .result  (result)
  );

  always #0.625 clk = ~clk;

  initial begin
    #200us;
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

  logic [71:0] vectors [MAX_VECTORS];
  string       path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/unit_recip/vectors.hex";
    end
    $readmemh(path, vectors);
  end

  int errors = 0;
  int compared = 0;
  int count = 0;

  task automatic check(input logic [31:0] x, input logic [31:0] expected, input int cycle);
    compared++;
    if (result !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR at %0t: 1/%08h in cycle %0d gives %08h, expected %08h", $realtime, x, cycle, result,
                 expected);
      end
    end
  endtask

  initial begin
    logic [31:0] x;
    logic [31:0] expected;
    logic [31:0] previous_x;
    logic [31:0] previous;
    logic        have_previous;
    int          index;
    int          gap;

    have_previous = 1'b0;
    previous = '0;
    previous_x = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // one operation at a time, the next start 16 to 20 cycles after the last
    index = 0;
    while (index < MAX_VECTORS && !vectors[index][71]) begin
      x = vectors[index][63:32];
      expected = vectors[index][31:0];
      gap = VALID_CYCLE + 1 + $urandom_range(4);

      if (have_previous) begin
        check(previous_x, previous, gap);
      end
      start = 1'b1;
      operand = x;
      @(negedge clk);

      // a core reset in mid-operation stops it, and the old result stays
      if (index == RESET_VECTOR && have_previous) begin
        start = 1'b0;
        operand = $urandom;
        repeat (4) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (VALID_CYCLE + 4) begin
          @(negedge clk);
          check(previous_x, previous, 0);
        end
        start = 1'b1;
        operand = x;
        @(negedge clk);
      end

      for (int cycle = 1; cycle < gap; cycle++) begin
        start = 1'b0;
        operand = $urandom;
        if (cycle >= VALID_CYCLE) begin
          check(x, expected, cycle);
        end
        @(negedge clk);
      end

      previous = expected;
      previous_x = x;
      have_previous = 1'b1;
      index++;
      count++;
    end

    if (index >= MAX_VECTORS || count <= RESET_VECTOR) begin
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
