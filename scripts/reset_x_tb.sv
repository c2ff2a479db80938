`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 8;
  localparam int WAIT_LIMIT = 4000;
  localparam int PARAM_COUNT = 28;
  localparam logic [11:0] AHB_COMMIT = 12'h080;
  localparam logic [11:0] AHB_STATUS = 12'h084;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // Data inputs stay unknown whenever they are not in use, so that no unknown value that the
  // specification lets in can hide behind a known stimulus.
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         meas_valid = 1'b0;
  wire          meas_ready;
  logic [127:0] meas_data = 'x;
  wire          res_valid;
  logic         res_ready = 1'b1;
  wire  [255:0] res_data;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = 'x;
  logic [1:0]   ahb_trans = TRANS_IDLE;
  logic         ahb_write = 1'bx;
  logic [2:0]   ahb_size = 'x;
  logic [31:0]  ahb_wdata = 'x;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire  [31:0]  ahb_rdata;
  logic [5:0]   scan_in = 'x;
  wire  [5:0]   scan_out;

  bit           core_checked;
  bit           fabric_checked;
  int           core_samples;
  int           fabric_samples;
  int           unknown_count;
  int           results;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #0.4;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  ekf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .meas_valid   (meas_valid),
    .meas_ready   (meas_ready),
    .meas_data    (meas_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_readyout),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // control outputs, once the first reset of each domain has acted
  always @(posedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({meas_ready, res_valid})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("core outputs unknown at %0t: meas_ready %b res_valid %b", $realtime, meas_ready, res_valid);
      end
      if (res_valid === 1'b1 && res_ready)
        results++;
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_samples++;
      if ($isunknown({ahb_readyout, ahb_resp})) begin
        unknown_count++;
        if (unknown_count <= 10)
          $error("register interface unknown at %0t: ahb_readyout %b ahb_resp %b", $realtime, ahb_readyout, ahb_resp);
      end
    end
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge fabric_clk);
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_addr = address;
    ahb_write = write;
    ahb_size = SIZE_WORD;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      if (++waited > WAIT_LIMIT)
        $fatal(1, "address phase to %h not accepted", address);
    end while (ahb_readyout !== 1'b1);

    @(negedge fabric_clk);
    ahb_sel = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_addr = 'x;
    ahb_write = 1'bx;
    ahb_size = 'x;
    ahb_wdata = write ? wdata : 'x;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      if (++waited > WAIT_LIMIT)
        $fatal(1, "data phase at %h not completed", address);
    end while (ahb_readyout !== 1'b1);
    rdata = ahb_rdata;
    error = ahb_resp;
    @(negedge fabric_clk);
    ahb_wdata = 'x;
  endtask

  task automatic read_status(input string when);
    logic [31:0] status;
    logic [31:0] commit;
    logic error;
    ahb_access(1'b0, AHB_STATUS, 'x, status, error);
    if ($isunknown({status, error})) begin
      unknown_count++;
      $error("STATUS %s reads %b, response %b", when, status, error);
    end
    ahb_access(1'b0, AHB_COMMIT, 'x, commit, error);
    if ($isunknown({commit, error})) begin
      unknown_count++;
      $error("COMMIT %s reads %b, response %b", when, commit, error);
    end
    $display("%0t %s: STATUS %h COMMIT %h", $realtime, when, status, commit);
  endtask

  task automatic commit_parameters();
    logic [31:0] unused;
    logic error;
    for (int index = 0; index < PARAM_COUNT; index++)
      ahb_access(1'b1, 12'(4 * index), 32'h3f80_0000, unused, error);
    ahb_access(1'b1, AHB_COMMIT, 32'h1, unused, error);
  endtask

  task automatic send_measurement();
    int waited = 0;
    @(negedge core_clk);
    meas_valid = 1'b1;
    meas_data = {19'd0, 1'b0, 1'b1, 11'd0, 32'h4120_0000, 32'h4248_0000, 32'h42c8_0000};
    do begin
      @(posedge core_clk);
      if (++waited > WAIT_LIMIT)
        $fatal(1, "measurement not taken");
    end while (meas_ready !== 1'b1);
    @(negedge core_clk);
    meas_valid = 1'b0;
    meas_data = 'x;
  endtask

  task automatic wait_result(input int expected);
    int waited = 0;
    while (results < expected) begin
      @(posedge core_clk);
      if (++waited > WAIT_LIMIT)
        $fatal(1, "result %0d did not arrive", expected);
    end
  endtask

  task automatic commit_and_measure();
    commit_parameters();
    send_measurement();
    wait_result(2);
  endtask

  // both resets from an unknown start, then traffic, then each reset alone
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #0.2;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge fabric_clk);
        fabric_checked = 1'b1;
      end
    join
    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    read_status("after both resets");
    commit_parameters();
    send_measurement();
    wait_result(1);
    read_status("after the first result");

    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    read_status("in a core reset");
    core_rst_n = 1'b1;
    read_status("after a core reset");

    commit_and_measure();

    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    read_status("after a fabric reset");
    repeat (SETTLE_CYCLES) @(posedge fabric_clk);

    $display("%0d core and %0d fabric samples, %0d results, %0d unknown", core_samples, fabric_samples, results, unknown_count);
    if (unknown_count || !core_samples || !fabric_samples || results < 2) begin
      $error("control outputs unknown or traffic missing");
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
