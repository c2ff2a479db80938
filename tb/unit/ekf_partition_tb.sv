`timescale 1ns / 1ps

module ekf_partition_tb;
  import ekf_pkg::*;

  parameter int FMA_COUNT = 1;

  localparam int SLOT = SLOT_CYCLES / FMA_COUNT;
  localparam int MAX_STEPS = 1024;
  localparam int MAX_RESULTS = 1024;
  localparam int MAX_SETS = 8;
  localparam longint TIMEOUT_CYCLES = 400000;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        meas_valid = 1'b0;
  logic                        meas_ready;
  logic [MEAS_BITS-1:0]        meas_data = '0;
  logic                        res_valid;
  logic                        res_ready = 1'b1;
  logic [RESULT_BITS-1:0]      res_data;
  logic                        param_valid = 1'b0;
  logic [PARAM_INDEX_BITS-1:0] param_index = '0;
  logic [31:0]                 param_data = '0;
  logic                        frame_go = 1'b0;
  logic                        frame_wait;
  logic [3:0]                  scan_out;

  logic [135:0]                stimulus [MAX_STEPS];
  logic [31:0]                 parameters [MAX_SETS*PARAM_COUNT];
  logic [RESULT_BITS-1:0]      expected [MAX_RESULTS];

  longint                      cycle = 0;
  int                          sent = 0;
  int                          received = 0;
  int                          mismatches = 0;
  logic                        window = 1'b0;
  logic                        windowed = 1'b0;
  logic                        backpressure = 1'b0;
  longint                      last_result_cycle = -1;
  logic                        last_in_window = 1'b0;
  int                          intervals = 0;
  int                          interval_min = 0;
  int                          interval_max = 0;

  always #0.625 clk = ~clk;

  ekf_partition #(
    .FMA_COUNT (FMA_COUNT)
  ) dut (
    .core_clk    (clk),
    .core_rst_n  (rst_n),
    .meas_valid  (meas_valid),
    .meas_ready  (meas_ready),
    .meas_data   (meas_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .param_valid (param_valid),
    .param_index (param_index),
    .param_data  (param_data),
    .frame_go    (frame_go),
    .frame_wait  (frame_wait),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("BENCH FAIL timeout with %0d of %0d results", received, sent);
      $finish;
    end
  end

  // result checker
  always @(posedge clk) begin
    if (backpressure) begin
      res_ready <= ($urandom_range(3) != 0);
    end else begin
      res_ready <= 1'b1;
    end
    if (res_valid && res_ready) begin
      if (received >= sent || res_data !== expected[received]) begin
        mismatches++;
        $display("mismatch at result %0d, cycle %0d", received, cycle);
        $display("  got      %h", res_data);
        $display("  expected %h", expected[received]);
      end
      if (window && last_in_window) begin
        if (intervals == 0 || cycle - last_result_cycle < interval_min) begin
          interval_min = int'(cycle - last_result_cycle);
        end
        if (intervals == 0 || cycle - last_result_cycle > interval_max) begin
          interval_max = int'(cycle - last_result_cycle);
        end
        intervals++;
      end
      last_result_cycle <= cycle;
      last_in_window <= window;
      received++;
    end
  end

  task automatic send(input logic [MEAS_BITS-1:0] word);
    meas_valid <= 1'b1;
    meas_data <= word;
    do begin
      @(negedge clk);
    end while (!meas_ready);
    @(posedge clk);
    meas_valid <= 1'b0;
  endtask

  task automatic load_parameters(input int set);
    for (int i = 0; i < PARAM_COUNT; i++) begin
      @(posedge clk);
      param_valid <= 1'b1;
      param_index <= PARAM_INDEX_BITS'(i);
      param_data <= parameters[set*PARAM_COUNT + i];
    end
    @(posedge clk);
    param_valid <= 1'b0;
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("stimulus=%s", folder)) begin
      folder = "build/partition/bench";
    end
    backpressure = $test$plusargs("backpressure");
    $readmemh({folder, "/stim.hex"}, stimulus);
    $readmemh({folder, "/params.hex"}, parameters);
    $readmemh({folder, "/expect.hex"}, expected);

    // reset, then the store clear
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    do begin
      @(negedge clk);
    end while (!meas_ready);
    @(posedge clk);

    for (int step = 0; step < MAX_STEPS; step++) begin
      logic [7:0]   op;
      logic [127:0] payload;

      op = stimulus[step][135:128];
      payload = stimulus[step][127:0];
      if (op == 8'h00) begin
        break;
      end
      case (op)
        8'h01: begin
          sent++;
          send(payload[MEAS_BITS-1:0]);
        end
        8'h03: begin
          logic [MEAS_BITS-1:0] marker;

          marker = '0;
          marker[MEAS_MARKER_BIT] = 1'b1;
          send(marker);
          do begin
            @(negedge clk);
          end while (!frame_wait);
          @(posedge clk);
          load_parameters(int'(payload[7:0]));
          frame_go <= 1'b1;
          @(posedge clk);
          frame_go <= 1'b0;
          do begin
            @(negedge clk);
          end while (frame_wait);
          @(posedge clk);
        end
        8'h05: begin
          while (received < sent) begin
            @(posedge clk);
          end
        end
        8'h06: begin
          window <= payload[0];
          windowed <= 1'b1;
        end
        default: begin
          $display("BENCH FAIL unknown step %h", stimulus[step]);
          $finish;
        end
      endcase
    end

    while (received < sent) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    $display("results %0d of %0d, mismatches %0d", received, sent, mismatches);
    $display("update interval %0d to %0d cycles over %0d full-rate updates, slot %0d",
             interval_min, interval_max, intervals, SLOT);
    if (sent == 0) begin
      $display("BENCH FAIL no stimulus read from %s", folder);
    end else if (mismatches != 0 || received != sent || windowed && intervals == 0) begin
      $display("BENCH FAIL");
    end else if (windowed && !backpressure && (interval_min != SLOT || interval_max != SLOT)) begin
      $display("BENCH FAIL update interval");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
