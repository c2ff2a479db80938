`timescale 1ns/1ps

module ekf_track_store_tb;
  import ekf_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic                   read_en = 1'b0;
  logic [7:0]             read_addr = '0;
  logic                   write_en = 1'b0;
  logic [7:0]             write_addr = '0;
  logic [RECORD_BITS-1:0] write_data = '0;
  logic [RECORD_BITS-1:0] record;
  logic                   clearing;

  ekf_track_store dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .record     (record),
    .clearing   (clearing)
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

  function automatic logic [RECORD_BITS-1:0] random_record();
    logic [RECORD_BITS-1:0] value;
    for (int word = 0; word < RECORD_BITS / 32; word++) begin
      value[32*word +: 32] = $urandom;
    end
    return value;
  endfunction

  // reference model, sampled on the same edges as the store
  logic [RECORD_BITS-1:0] model_mem [256];
  logic [RECORD_BITS-1:0] record_expect;
  logic [RECORD_BITS-1:0] read_value;
  logic                   record_known = 1'b0;
  logic                   load_pending = 1'b0;
  logic                   bypass_expect = 1'b0;
  logic                   wrote_last = 1'b0;
  logic [7:0]             wrote_last_addr;
  int                     clear_cycles = 0;
  int                     bypass_reads = 0;
  int                     plain_reads = 0;
  int                     access_cycles = 0;
  int                     macro_edges = 0;
  bit                     count_edges = 1'b0;

  always @(posedge dut.macro_clk) begin
    if (count_edges) begin
      macro_edges++;
    end
  end

  always @(posedge clk) begin
    if (count_edges && (clearing || read_en || write_en || scan_en)) begin
      access_cycles++;
    end

    if (!rst_n) begin
      for (int addr = 0; addr < 256; addr++) begin
        model_mem[addr] = '0;
      end
      load_pending = 1'b0;
      record_known = 1'b0;
      wrote_last = 1'b0;
      clear_cycles = 0;
    end else begin
      if (clearing) begin
        clear_cycles++;
      end

      if (record_known && record !== record_expect) begin
        fail($sformatf("record differs from the model (low word %h, expected %h)", record[31:0], record_expect[31:0]));
      end

      // a correct macro returns the same record as the bypass, so the
      // select is checked inside the store
      if (load_pending) begin
        if (dut.bypass_select !== bypass_expect) begin
          fail($sformatf("bypass select %b, expected %b", dut.bypass_select, bypass_expect));
        end
        record_expect = read_value;
        record_known = 1'b1;
      end else if (scan_en) begin
        // the test enable opens the record clock gate as well
        record_known = 1'b0;
      end

      load_pending = read_en && !clearing;
      if (load_pending) begin
        read_value = model_mem[read_addr];
        bypass_expect = wrote_last && wrote_last_addr == read_addr;
        if (bypass_expect) begin
          bypass_reads++;
        end else begin
          plain_reads++;
        end
      end

      wrote_last = write_en && !clearing;
      wrote_last_addr = write_addr;
      if (wrote_last) begin
        model_mem[write_addr] = write_data;
      end
    end
  end

  // write_data holding rule
  // When a read follows a write at once, the bypass loads the record
  // register from write_data two edges after the write.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(write_en && !clearing, 2) && $past(read_en) |-> write_data === $past(write_data, 2))
  else fail("write_data changed before a bypassed read had loaded the record");

  // bank map
  logic [7:0] map_addr;
  event       map_check;

  for (genvar bank = 0; bank < STORE_BANKS; bank++) begin : g_map
    always @(map_check) begin
      if (dut.u_bank[bank].u_macro.mem[map_addr] !== model_mem[map_addr][64*bank +: 64]) begin
        fail($sformatf("bank %0d does not hold bits %0d..%0d of address %0d", bank, 64*bank+63, 64*bank, map_addr));
      end
    end
  end

  // stimulus
  // inputs change shortly after the edge, so that no simulator can order
  // them against the flops or the gated macro clock
  bit last_was_write = 1'b0;
  bit write_data_held = 1'b0;

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic idle();
    read_en = 1'b0;
    write_en = 1'b0;
    next_cycle();
    last_was_write = 1'b0;
    write_data_held = 1'b0;
  endtask

  // a write right after a read that follows a write waits one cycle, as
  // the sequencer keeps write_data far longer
  task automatic write(input logic [7:0] addr, input logic [RECORD_BITS-1:0] data);
    if (write_data_held) begin
      idle();
    end
    read_en = 1'b0;
    write_en = 1'b1;
    write_addr = addr;
    write_data = data;
    next_cycle();
    last_was_write = 1'b1;
    write_data_held = 1'b0;
  endtask

  // write_addr changes, so that the bypass must use the registered address
  task automatic read(input logic [7:0] addr);
    read_en = 1'b1;
    write_en = 1'b0;
    read_addr = addr;
    write_addr = $urandom;
    next_cycle();
    write_data_held = last_was_write;
    last_was_write = 1'b0;
  endtask

  task automatic noisy_cycle();
    int choice;
    choice = $urandom_range(2);
    read_en = (choice == 1);
    write_en = (choice == 2);
    read_addr = $urandom;
    write_addr = $urandom;
    write_data = random_record();
    next_cycle();
    last_was_write = 1'b0;
    write_data_held = 1'b0;
  endtask

  // reads and writes offered during the clear must be ignored
  task automatic reset_and_clear(input int reset_cycles, input bit noisy);
    rst_n = 1'b0;
    repeat (reset_cycles) begin
      if (noisy) begin
        noisy_cycle();
      end else begin
        idle();
      end
    end
    if (clearing !== 1'b1) begin
      fail("clearing is not high in reset");
    end
    rst_n = 1'b1;
    while (clearing === 1'b1) begin
      noisy_cycle();
    end
    idle();
    if (clear_cycles != 256) begin
      fail($sformatf("clearing was high for %0d cycles after reset", clear_cycles));
    end
  endtask

  task automatic read_all();
    for (int addr = 0; addr < 256; addr++) begin
      read(addr);
    end
    idle();
    idle();
  endtask

  logic [7:0] hot_addr;

  initial begin
    next_cycle();
    reset_and_clear(4, 1'b0);
    count_edges = 1'b1;

    // every record is zero after the clear
    read_all();

    for (int addr = 0; addr < 256; addr++) begin
      write(addr, random_record());
    end
    idle();
    read_all();
    for (int addr = 0; addr < 256; addr += 37) begin
      map_addr = addr;
      ->map_check;
      next_cycle();
    end

    // directed bypass cases
    for (int trial = 0; trial < 20; trial++) begin
      hot_addr = $urandom;
      write(hot_addr, random_record());
      read(hot_addr);
      write(hot_addr, random_record());
      read(hot_addr);
      idle();
      write(hot_addr, random_record());
      read(hot_addr + 8'd1);
      read(hot_addr);
      write(hot_addr, random_record());
      idle();
      read(hot_addr);
      write(hot_addr + 8'd1, random_record());
      write(hot_addr, random_record());
      read(hot_addr);
    end

    // random traffic on a few addresses, so that accesses collide
    for (int step = 0; step < 3000; step++) begin
      hot_addr = (step < 1500) ? 8'($urandom_range(7)) : 8'($urandom);
      case ($urandom_range(9))
        0, 1, 2: write(hot_addr, random_record());
        3, 4, 5, 6: read(hot_addr);
        7: begin
          scan_en = 1'b1;
          idle();
          scan_en = 1'b0;
        end
        default: idle();
      endcase
    end
    idle();
    idle();

    // reset in mid-traffic
    for (int step = 0; step < 50; step++) begin
      write($urandom, random_record());
      read($urandom);
    end
    reset_and_clear(3, 1'b1);
    read_all();

    if (macro_edges != access_cycles) begin
      fail($sformatf("macro clock rose %0d times for %0d access cycles", macro_edges, access_cycles));
    end
    if (bypass_reads < 50) begin
      fail($sformatf("only %0d bypassed reads", bypass_reads));
    end

    $display("reads %0d (bypassed %0d), macro clock edges %0d, errors %0d", plain_reads + bypass_reads, bypass_reads, macro_edges, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
