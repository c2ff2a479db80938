`timescale 1ns/1ps

module ekf_result_tb;
  import ekf_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   load = 1'b0;
  logic [RESULT_BITS-1:0] result_word = '0;
  logic                   full;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [RESULT_BITS-1:0] res_data;

  ekf_result dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (load),
    .result_word (result_word),
    .full        (full),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data)
  );

  always #0.625 clk = ~clk;

  initial begin
    #100us;
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $realtime, text);
  endtask

  // model of the offer and retry timing
  logic [RESULT_BITS-1:0] pending_word;
  bit                     pending = 1'b0;
  bit                     valid_next = 1'b0;
  bit                     valid_after_next = 1'b0;
  bit                     full_next = 1'b0;
  bit                     valid_last = 1'b0;
  bit                     reset_last = 1'b0;
  int                     loaded = 0;
  int                     taken = 0;
  int                     offers = 0;
  int                     dropped = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (reset_last && (res_valid !== 1'b0 || full !== 1'b0)) begin
        fail("res_valid or full is high in reset");
      end
      if (pending) begin
        dropped++;
      end
      pending = 1'b0;
      valid_next = 1'b0;
      valid_after_next = 1'b0;
      full_next = 1'b0;
      valid_last = 1'b0;
    end else begin
      if (res_valid !== valid_next) begin
        fail($sformatf("res_valid %b, expected %b", res_valid, valid_next));
      end
      if (res_valid && valid_last) begin
        fail("res_valid high in two cycles in a row");
      end
      if (full !== (pending || full_next)) begin
        fail($sformatf("full %b, expected %b", full, pending || full_next));
      end
      if (pending && res_data !== pending_word) begin
        fail("res_data changed while the word waits");
      end
      full_next = 1'b0;

      valid_next = valid_after_next;
      valid_after_next = 1'b0;
      if (res_valid) begin
        offers++;
        if (res_ready) begin
          taken++;
          pending = 1'b0;
          full_next = 1'b1;
        end else begin
          valid_after_next = 1'b1;
        end
      end

      if (load) begin
        if (pending || full) begin
          fail("load while full");
        end
        pending_word = result_word;
        pending = 1'b1;
        valid_next = 1'b1;
        loaded++;
      end
      valid_last = res_valid;
    end
    reset_last = !rst_n;
  end

  int data_edges = 0;

  always @(posedge dut.data_clk) begin
    data_edges++;
  end

  // stimulus
  // inputs change shortly after the edge, as they would from flops
  int load_percent = 0;
  int ready_percent = 0;

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      load = rst_n && !full && ($urandom_range(99) < load_percent);
      result_word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 32'(loaded)};
      res_ready = ($urandom_range(99) < ready_percent);
      next_cycle();
    end
  endtask

  initial begin
    repeat (3) next_cycle();

    // a load in the first cycle after reset
    rst_n = 1'b1;
    load_percent = 100;
    ready_percent = 100;
    run(1);
    load_percent = 0;
    run(3);
    if (taken != 1) begin
      fail("the first word after reset was not taken");
    end

    // a word that is refused for a long time is offered every other cycle
    load_percent = 100;
    ready_percent = 0;
    run(1);
    load_percent = 0;
    run(40);
    if (offers != 21) begin
      fail($sformatf("%0d offers, expected 21", offers));
    end
    ready_percent = 100;
    run(4);

    for (int phase = 0; phase < 10; phase++) begin
      load_percent = 10 + $urandom_range(90);
      ready_percent = $urandom_range(100);
      run(500);
    end

    // reset in mid-traffic
    load_percent = 100;
    ready_percent = 20;
    run(7);
    rst_n = 1'b0;
    run(3);
    rst_n = 1'b1;
    load_percent = 50;
    ready_percent = 50;
    run(400);

    load_percent = 0;
    ready_percent = 100;
    run(10);
    if (full || loaded != taken + dropped) begin
      fail($sformatf("%0d words loaded, %0d taken, %0d dropped in reset", loaded, taken, dropped));
    end

    // the test enable opens the data gate, checked with the register empty
    data_edges = 0;
    scan_en = 1'b1;
    run(1);
    scan_en = 1'b0;
    run(1);
    if (data_edges != 1) begin
      fail($sformatf("result clock rose %0d times for one cycle of scan_en", data_edges));
    end

    $display("loaded %0d, taken %0d, offers %0d, dropped in reset %0d, errors %0d", loaded, taken, offers, dropped, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
