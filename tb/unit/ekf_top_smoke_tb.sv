`timescale 1ns / 1ps

module ekf_top_smoke_tb;

  import ekf_pkg::*;

  localparam logic [MEAS_BITS-1:0] MARKER = MEAS_BITS'(1) << MEAS_MARKER_BIT;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         meas_valid = 1'b0;
  logic         meas_ready;
  logic [127:0] meas_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         ahb_sel = 1'b0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 1'b0;
  logic [2:0]   ahb_size = 3'b010;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;
  logic [5:0]   scan_out;

  // fabric clock slightly off 400 MHz so that the phases drift
  always #0.625 core_clk = ~core_clk;
  always #1.2537 fabric_clk = ~fabric_clk;

  // another slave's ready stands in for the bus while forced
  logic bus_forced = 1'b0;
  logic bus_value = 1'b1;
  assign ahb_ready = bus_forced ? bus_value : ahb_readyout;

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
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .ahb_rdata    (ahb_rdata),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (6'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // expectations
  logic [127:0]         send_queue [$];
  logic [MEAS_BITS-1:0] pin_expect [PARTITIONS][$];
  logic [10:0]          result_expect [PARTITIONS][$];
  logic [31:0]          shadow_model [PARAM_COUNT];
  logic [31:0]          copy_expect [PARAM_COUNT];
  bit                   marker_due = 1'b0;
  bit                   copy_allowed = 1'b0;
  bit                   copy_with_marker = 1'b0;
  int                   copy_words [4];
  int                   copies_done = 0;
  int                   markers_seen = 0;
  int                   results_seen = 0;
  int                   meas_rate = 70;
  int                   res_rate = 70;
  bit                   link_taken = 1'b0;
  realtime              link_time [PARTITIONS][$];
  realtime              part_res_time [PARTITIONS][$];
  int                   meas_latency [PARTITIONS];
  int                   res_latency [PARTITIONS];

  function automatic logic [MEAS_BITS-1:0] part_word(input logic [127:0] word);
    logic [MEAS_BITS-1:0] value;
    value = '0;
    value[95:0] = word[95:0];
    value[MEAS_ADDR_LSB +: 8] = word[LINK_ID_LSB + 3 +: 8];
    value[MEAS_NEW_BIT] = word[LINK_NEW_BIT];
    return value;
  endfunction

  function automatic logic [127:0] make_meas(input logic [10:0] id, input bit start);
    logic [127:0] word;
    word = '0;
    word[31:0] = $urandom;
    word[63:32] = $urandom;
    word[95:64] = $urandom;
    word[LINK_ID_LSB +: 11] = id;
    word[LINK_NEW_BIT] = $urandom_range(0, 1);
    word[LINK_SOF_BIT] = start;
    return word;
  endfunction

  // measurement link
  always @(negedge core_clk) begin
    if (link_taken) begin
      meas_valid = 1'b0;
      link_taken = 1'b0;
    end
    if (!meas_valid && send_queue.size() > 0 && $urandom_range(0, 99) < meas_rate) begin
      meas_valid = 1'b1;
      meas_data = send_queue.pop_front();
    end
    if (meas_valid && meas_ready) begin
      link_taken = 1'b1;
      if (meas_data[LINK_SOF_BIT] && marker_due) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          pin_expect[p].push_back(MARKER);
        end
        marker_due = 1'b0;
      end
      pin_expect[meas_data[LINK_ID_LSB +: 3]].push_back(part_word(meas_data));
      link_time[meas_data[LINK_ID_LSB +: 3]].push_back($realtime);
    end
  end

  // partition pins
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_pin
    always @(negedge core_clk) begin
      if (dut.part_meas_valid[p] && dut.part_meas_ready[p]) begin
        checks++;
        if (pin_expect[p].size() == 0) begin
          fail($sformatf("partition %0d got %h with nothing expected", p, dut.part_meas_data[p]));
        end else if (pin_expect[p][0] !== dut.part_meas_data[p]) begin
          fail($sformatf("partition %0d got %h, expected %h", p, dut.part_meas_data[p], pin_expect[p][0]));
          void'(pin_expect[p].pop_front());
        end else begin
          void'(pin_expect[p].pop_front());
          if (dut.part_meas_data[p] == MARKER) begin
            markers_seen++;
          end else begin
            latency_note(meas_latency[p], link_time[p].pop_front());
            result_expect[p].push_back({dut.part_meas_data[p][MEAS_ADDR_LSB +: 8], 3'(p)});
          end
        end
      end
    end
  end

  // lowest latency seen, in core cycles between the two transfer edges
  function automatic void latency_note(inout int lowest, input realtime start);
    int cycles;
    cycles = int'(($realtime - start) / 1.25);
    if (lowest == 0 || cycles < lowest) lowest = cycles;
  endfunction

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_res_pin
    always @(negedge core_clk) begin
      if (dut.part_res_valid[p] && dut.part_res_ready[p]) begin
        part_res_time[p].push_back($realtime);
      end
    end
  end

  // parameter bus at the partition pins
  for (genvar c = 0; c < 4; c++) begin : g_param
    always @(negedge core_clk) begin
      if (dut.column_param_valid[c]) begin
        checks++;
        if (!copy_allowed) begin
          fail($sformatf("column %0d parameter word with no copy expected", c));
        end
        if (copy_with_marker && !(&{dut.part_frame_wait[0], dut.part_frame_wait[1], dut.part_frame_wait[2],
            dut.part_frame_wait[3], dut.part_frame_wait[4], dut.part_frame_wait[5], dut.part_frame_wait[6],
            dut.part_frame_wait[7]})) begin
          fail($sformatf("column %0d parameter word while a partition runs", c));
        end
        if (dut.column_param_index[c] != 6'(copy_words[c])) begin
          fail($sformatf("column %0d parameter index %0d, expected %0d", c, dut.column_param_index[c], copy_words[c]));
        end else if (dut.column_param_data[c] !== copy_expect[copy_words[c]]) begin
          fail($sformatf("column %0d parameter %0d is %h, expected %h", c, copy_words[c],
            dut.column_param_data[c], copy_expect[copy_words[c]]));
        end
        copy_words[c]++;
        if (copy_words[c] == PARAM_COUNT && !copy_with_marker && c == 0) begin
          copies_done++;
        end
      end
      if (dut.column_frame_go[c]) begin
        checks++;
        if (!copy_with_marker || copy_words[c] != PARAM_COUNT) begin
          fail($sformatf("column %0d release after %0d words", c, copy_words[c]));
        end
        if (c == 0) begin
          copies_done++;
        end
      end
    end
  end

  // result link
  always @(negedge core_clk) begin
    res_ready = ($urandom_range(0, 99) < res_rate);
    if (res_valid && res_ready) begin
      logic [10:0] id;
      int p;
      id = res_data[RESULT_ID_LSB +: 11];
      p = id[2:0];
      checks++;
      results_seen++;
      if (result_expect[p].size() == 0) begin
        fail($sformatf("result for track %0d with none expected", id));
      end else begin
        if (result_expect[p][0] != id) begin
          fail($sformatf("result for track %0d, expected %0d", id, result_expect[p][0]));
        end
        void'(result_expect[p].pop_front());
        latency_note(res_latency[p], part_res_time[p].pop_front());
      end
    end
  end

  // AHB master, one transfer at a time
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic resp);
    bit first_error;
    @(negedge fabric_clk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    while (!ahb_ready) @(negedge fabric_clk);
    @(negedge fabric_clk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    first_error = 1'b0;
    while (!ahb_ready) begin
      if (ahb_resp) first_error = 1'b1;
      @(negedge fabric_clk);
    end
    resp = ahb_resp;
    rdata = ahb_rdata;
    if (resp && !first_error) fail("ERROR response without its first cycle");
  endtask

  task automatic ahb_write_word(input logic [11:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic resp;
    ahb_access(1'b1, addr, 3'b010, data, rdata, resp);
    checks++;
    if (resp !== expect_error) fail($sformatf("write %h: response %b, expected %b", addr, resp, expect_error));
  endtask

  task automatic ahb_read_word(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    ahb_access(1'b0, addr, 3'b010, 32'd0, data, resp);
    checks++;
    if (resp !== 1'b0) fail($sformatf("read %h got ERROR", addr));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read_word(AHB_STATUS, status);
  endtask

  task automatic write_set_and_commit();
    for (int k = 0; k < PARAM_COUNT; k++) begin
      shadow_model[k] = $urandom;
      ahb_write_word(12'(4 * k), shadow_model[k], 1'b0);
    end
    copy_expect = shadow_model;
    ahb_write_word(AHB_COMMIT, 32'd1, 1'b0);
  endtask

  task automatic wait_copied();
    logic [31:0] status;
    int guard = 0;
    do begin
      read_status(status);
      guard++;
    end while ((status[1:0] != 2'b00) && guard < 2000);
    if (guard >= 2000) fail("copy never finished");
  endtask

  task automatic wait_results();
    int guard = 0;
    bit pending;
    do begin
      repeat (50) @(posedge core_clk);
      pending = (send_queue.size() > 0) || meas_valid;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (pin_expect[p].size() > 0 || result_expect[p].size() > 0) pending = 1'b1;
      end
      guard++;
    end while (pending && guard < 4000);
    if (pending) fail("results missing at the end of a phase");
  endtask

  task automatic send_random(input int count);
    for (int n = 0; n < count; n++) begin
      send_queue.push_back(make_meas(11'($urandom), 1'b0));
    end
  endtask

  function automatic void start_copy(input bit with_marker);
    for (int c = 0; c < 4; c++) copy_words[c] = 0;
    copy_allowed = 1'b1;
    copy_with_marker = with_marker;
  endfunction

  function automatic void flush_expectations();
    send_queue.delete();
    for (int p = 0; p < PARTITIONS; p++) begin
      link_time[p].delete();
      part_res_time[p].delete();
      pin_expect[p].delete();
      result_expect[p].delete();
    end
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] value;
    logic resp;
    int copies;
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // power-up
    repeat (20) @(posedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (20) @(posedge fabric_clk);
    checks++;
    if (meas_ready !== 1'b0) fail("meas_ready high with no parameter set");
    read_status(status);
    if (status[5:0] !== 6'b001000) fail($sformatf("STATUS after power-up %b", status[5:0]));

    // first commit is copied with no marker
    $display("phase: first commit");
    start_copy(1'b0);
    copies = copies_done;
    write_set_and_commit();
    wait_copied();
    repeat (10) @(posedge core_clk);
    if (copies_done != copies + 1) fail("first copy did not reach the partitions");
    copy_allowed = 1'b0;
    read_status(status);
    if (status[5:0] !== 6'b000000) fail($sformatf("STATUS after first copy %b", status[5:0]));

    // traffic
    $display("phase: traffic");
    repeat (300) @(posedge core_clk);
    send_random(200);
    wait_results();

    // frame change, the last word of the old frame going to column 3
    $display("phase: frame change");
    write_set_and_commit();
    repeat (20) @(posedge core_clk);
    start_copy(1'b1);
    copies = copies_done;
    send_random(30);
    send_queue.push_back(make_meas(11'd7, 1'b0));
    while (send_queue.size() > 0 || meas_valid) @(posedge core_clk);
    marker_due = 1'b1;
    send_queue.push_back(make_meas(11'd0, 1'b1));
    send_random(60);
    wait_copied();
    wait_results();
    if (copies_done != copies + 1) fail("frame change copy missing");
    copy_allowed = 1'b0;
    if (marker_due) fail("marker never sent");

    // start-of-frame with no commit sends no marker
    send_queue.push_back(make_meas(11'd3, 1'b1));
    send_random(20);
    wait_results();

    // register map and refused writes
    $display("phase: register map");
    for (int k = 0; k < PARAM_COUNT; k++) begin
      ahb_read_word(12'(4 * k), value);
      if (value !== shadow_model[k]) fail($sformatf("shadow %0d reads %h", k, value));
    end
    ahb_read_word(12'h0f0, value);
    if (value !== 32'd0) fail("unmapped address reads non-zero");
    ahb_write_word(12'h0f0, 32'hffff_ffff, 1'b0);
    ahb_write_word(AHB_STATUS, 32'hffff_ffff, 1'b0);
    ahb_access(1'b1, 12'h004, 3'b001, 32'h1234_5678, value, resp);
    if (resp !== 1'b1) fail("halfword write not refused");
    ahb_access(1'b1, 12'h0f0, 3'b000, 32'h1234_5678, value, resp);
    if (resp !== 1'b1) fail("byte write not refused");
    ahb_write_word(AHB_COMMIT, 32'd0, 1'b0);
    ahb_read_word(AHB_COMMIT, value);
    if (value !== 32'd0) fail("COMMIT pending after writing zero");
    write_set_and_commit();
    ahb_write_word(12'h008, 32'hdead_beef, 1'b1);
    ahb_write_word(AHB_COMMIT, 32'd1, 1'b1);
    ahb_read_word(12'h008, value);
    if (value !== shadow_model[2]) fail("refused write changed a shadow word");
    ahb_read_word(AHB_COMMIT, value);
    if (value !== 32'd1) fail("COMMIT not pending");
    start_copy(1'b1);
    copies = copies_done;
    repeat (20) @(posedge core_clk);
    marker_due = 1'b1;
    send_queue.push_back(make_meas(11'd5, 1'b1));
    send_random(40);
    wait_copied();
    wait_results();
    if (copies_done != copies + 1) fail("copy after refused writes missing");
    copy_allowed = 1'b0;

    // fabric reset drops a commit with no marker sent, filtering goes on
    $display("phase: fabric reset");
    write_set_and_commit();
    send_random(100);
    repeat (60) @(posedge core_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (12) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    while (!ahb_readyout) @(negedge fabric_clk);
    ahb_write_word(12'h000, 32'h0bad_0bad, 1'b1);
    read_status(status);
    if (status[0] !== 1'b0) fail("pending commit survived a fabric reset");
    ahb_read_word(12'h000, value);
    if (value !== shadow_model[0]) fail("locked-out write changed a shadow word");
    send_queue.push_back(make_meas(11'd2, 1'b1));
    wait_results();

    // fabric reset during a copy
    $display("phase: fabric reset in copy");
    write_set_and_commit();
    repeat (20) @(posedge core_clk);
    start_copy(1'b1);
    copies = copies_done;
    meas_rate = 100;
    send_random(120);
    while (send_queue.size() >= 40) @(posedge core_clk);
    marker_due = 1'b1;
    send_queue.push_front(make_meas(11'd6, 1'b1));
    do read_status(status); while (!status[1]);
    fabric_rst_n = 1'b0;
    repeat (6) @(posedge fabric_clk);
    fabric_rst_n = 1'b1;
    meas_rate = 70;
    wait_results();
    wait_copied();
    repeat (20) @(posedge core_clk);
    if (copies_done != copies + 1) fail("copy did not complete across a fabric reset");
    copy_allowed = 1'b0;

    // address phase accepted while the slave is in reset
    $display("phase: transfer during reset");
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    bus_forced = 1'b1;
    bus_value = 1'b0;
    repeat (8) @(negedge fabric_clk);
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = 12'h010;
    ahb_write = 1'b1;
    ahb_size = 3'b010;
    bus_value = 1'b1;
    @(negedge fabric_clk);
    bus_forced = 1'b0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = 32'h5555_aaaa;
    repeat (8) begin
      @(negedge fabric_clk);
      if (ahb_readyout !== 1'b0) fail("readyout high in reset");
    end
    fabric_rst_n = 1'b1;
    begin
      int wait_cycles = 0;
      while (!ahb_resp && wait_cycles < 20) begin
        if (ahb_readyout) fail("held transfer completed without ERROR");
        @(negedge fabric_clk);
        wait_cycles++;
      end
      if (ahb_readyout !== 1'b0 || ahb_resp !== 1'b1) fail("held transfer: no first ERROR cycle");
      @(negedge fabric_clk);
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b1) fail("held transfer: no second ERROR cycle");
      checks++;
    end
    @(negedge fabric_clk);
    ahb_read_word(12'h010, value);
    if (value !== shadow_model[4]) fail("held write changed a shadow word");

    // core reset in mid-traffic
    $display("phase: core reset");
    send_random(150);
    repeat (400) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    repeat (30) begin
      @(negedge core_clk);
      if (meas_ready !== 1'b0 || res_valid !== 1'b0) fail("link active in core reset");
    end
    read_status(status);
    if (status[2] !== 1'b1) fail("STATUS does not show the core in reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    flush_expectations();
    repeat (400) @(posedge core_clk);
    if (meas_ready !== 1'b0) fail("meas_ready high before a commit after core reset");
    read_status(status);
    if (status[3] !== 1'b1) fail("STATUS does not show the core waiting");
    start_copy(1'b0);
    copies = copies_done;
    write_set_and_commit();
    wait_copied();
    repeat (10) @(posedge core_clk);
    if (copies_done != copies + 1) fail("copy after core reset missing");
    copy_allowed = 1'b0;
    send_random(100);
    wait_results();

    for (int p = 0; p < PARTITIONS; p++) begin
      $display("partition %0d: link to pins %0d cycles, pins to link %0d cycles", p, meas_latency[p], res_latency[p]);
    end
    $display("checks %0d, results %0d, markers %0d, copies %0d", checks, results_seen, markers_seen, copies_done);
    if (errors == 0 && markers_seen == 24 && copies_done == 5) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
      $error("smoke bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule
