`timescale 1ns/1ps

module ekf_intake_tb;
  import ekf_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 hold = 1'b0;
  logic                 meas_valid = 1'b0;
  logic                 meas_ready;
  logic [MEAS_BITS-1:0] meas_data = '0;
  logic                 head_valid;
  logic [MEAS_BITS-1:0] head_data;
  logic                 pop = 1'b0;

  ekf_intake dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .hold       (hold),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .meas_data  (meas_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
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

  // queue model: every word taken at the pins and not yet popped
  logic [MEAS_BITS-1:0] queue [$];
  bit                   word_taken = 1'b0;
  bit                   hold_last = 1'b0;
  bit                   reset_last = 1'b1;
  int                   sent = 0;
  int                   popped = 0;
  int                   dropped = 0;
  int                   peak = 0;

  always @(posedge clk) begin
    word_taken = 1'b0;
    if (!rst_n) begin
      dropped += queue.size();
      queue.delete();
    end else begin
      if (meas_ready && (hold_last || reset_last)) begin
        fail("meas_ready is high after a cycle with hold or reset");
      end

      if (head_valid) begin
        if (queue.size() == 0) begin
          fail("head_valid with nothing sent");
        end else if (head_data !== queue[0]) begin
          fail($sformatf("head %h, expected %h", head_data, queue[0]));
        end
      end

      if (pop && head_valid) begin
        void'(queue.pop_front());
        popped++;
      end

      if (meas_valid && meas_ready) begin
        queue.push_back(meas_data);
        word_taken = 1'b1;
        sent++;
      end

      if (queue.size() > 16) begin
        fail($sformatf("%0d words held, more than the intake can store", queue.size()));
      end
      if (queue.size() > peak) begin
        peak = queue.size();
      end
    end
    hold_last = hold;
    reset_last = !rst_n;
  end

  // entry clock edges
  int entry_edges [16];

  for (genvar entry = 0; entry < 16; entry++) begin : g_edges
    always @(posedge dut.g_entry[entry].entry_clk) begin
      entry_edges[entry]++;
    end
  end

  // stimulus
  // inputs change shortly after the edge, as they would from flops
  int       valid_percent = 0;
  int       pop_percent = 0;
  int       sequence_number = 0;

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  // a word stays on the pins until it is taken
  task automatic run(input int cycles);
    repeat (cycles) begin
      if (!rst_n) begin
        meas_valid = 1'b0;
      end else if (!meas_valid || word_taken) begin
        meas_valid = ($urandom_range(99) < valid_percent);
        sequence_number++;
        meas_data = {$urandom, $urandom, 10'($urandom), 32'(sequence_number)};
      end
      pop = rst_n && head_valid && ($urandom_range(99) < pop_percent);
      next_cycle();
    end
  endtask

  task automatic drain();
    valid_percent = 0;
    pop_percent = 100;
    run(40);
    if (head_valid || queue.size() != 0) begin
      fail($sformatf("%0d words left after draining", queue.size()));
    end
  endtask

  int sent_before;

  initial begin
    hold = 1'b1;
    repeat (4) next_cycle();
    rst_n = 1'b1;

    // ready stays low while the store clears
    valid_percent = 100;
    run(20);
    if (sent != 0) begin
      fail("a word was taken during hold");
    end
    hold = 1'b0;
    run(4);
    if (sent == 0) begin
      fail("no word taken after hold fell");
    end
    drain();

    // all sixteen entries fill when nothing is popped
    valid_percent = 100;
    pop_percent = 0;
    run(40);
    if (queue.size() != 16 || meas_ready !== 1'b0) begin
      fail($sformatf("intake holds %0d words with meas_ready %b, expected 16 and 0", queue.size(), meas_ready));
    end
    pop_percent = 100;
    run(1);
    pop_percent = 0;
    run(10);
    if (queue.size() != 16) begin
      fail($sformatf("intake refilled to %0d words, expected 16", queue.size()));
    end
    drain();

    // one word every cycle when the head is popped at once
    valid_percent = 100;
    pop_percent = 100;
    run(4);
    sent_before = sent;
    run(300);
    if (sent - sent_before < 300) begin
      fail($sformatf("%0d words taken in 300 cycles of streaming", sent - sent_before));
    end
    drain();

    // random traffic
    for (int phase = 0; phase < 8; phase++) begin
      valid_percent = 20 + $urandom_range(80);
      pop_percent = 10 + $urandom_range(90);
      run(600);
      if (phase == 3) begin
        hold = 1'b1;
        run(30);
        hold = 1'b0;
      end
    end

    // reset in mid-traffic, then a word in the first cycle after hold
    valid_percent = 60;
    pop_percent = 40;
    run(100);
    rst_n = 1'b0;
    hold = 1'b1;
    run(3);
    rst_n = 1'b1;
    run(20);
    hold = 1'b0;
    valid_percent = 100;
    sent_before = sent;
    run(3);
    if (sent - sent_before != 2) begin
      fail($sformatf("%0d words taken in the first three cycles after hold", sent - sent_before));
    end
    valid_percent = 70;
    run(500);
    drain();

    // the test enable opens every entry gate, checked with the intake empty
    for (int entry = 0; entry < 16; entry++) begin
      entry_edges[entry] = 0;
    end
    scan_en = 1'b1;
    next_cycle();
    scan_en = 1'b0;
    next_cycle();
    for (int entry = 0; entry < 16; entry++) begin
      if (entry_edges[entry] != 1) begin
        fail($sformatf("entry %0d clock rose %0d times for one cycle of scan_en", entry, entry_edges[entry]));
      end
    end

    if (sent != popped + dropped) begin
      fail($sformatf("%0d words sent, %0d popped and %0d dropped in reset", sent, popped, dropped));
    end

    $display("sent %0d, popped %0d, dropped in reset %0d, peak occupancy %0d, errors %0d", sent, popped, dropped, peak, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
