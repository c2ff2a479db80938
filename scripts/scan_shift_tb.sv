`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 6;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_BITS = 256;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  bit                inverted [CHAINS];
  bit                pattern [CHAINS][$];
  int                compared [CHAINS];
  int                errors [CHAINS];
  int                unknown [CHAINS];
  int                longest;

  always #(PERIOD_NS / 2) clk = ~clk;

  // device in shift mode, resets released, functional inputs at rest
`ifdef TOP_LEVEL
  ekf_top dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .fabric_clk   (clk),
    .fabric_rst_n (1'b1),
    .meas_valid   (1'b0),
    .meas_ready   (),
    .meas_data    ('0),
    .res_valid    (),
    .res_ready    (1'b0),
    .res_data     (),
    .ahb_sel      (1'b0),
    .ahb_addr     ('0),
    .ahb_trans    ('0),
    .ahb_write    (1'b0),
    .ahb_size     ('0),
    .ahb_wdata    ('0),
    .ahb_ready    (1'b1),
    .ahb_readyout (),
    .ahb_resp     (),
    .ahb_rdata    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  ekf_partition dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .meas_valid  (1'b0),
    .meas_ready  (),
    .meas_data   ('0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .param_valid (1'b0),
    .param_index ('0),
    .param_data  ('0),
    .frame_go    (1'b0),
    .frame_wait  (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // chain lengths and inversions
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) begin
        $fatal(1, "chain %0d: no +chain%0d_length or +chain%0d_inverted given", chain, chain, chain);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // shift
  // Data changes on the falling edge and scan_out is sampled just before the rising edge, so that
  // the bit taken in at edge n leaves the chain before edge n + length.
  initial begin
    int seed;
    int failed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    #1;
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom(seed + cycle * CHAINS + chain) & 1);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain]))
            errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong, %0d unknown", chain, length[chain],
               inverted[chain] ? "inverting" : "not inverting", compared[chain], errors[chain], unknown[chain]);
      if (errors[chain] || unknown[chain] || !compared[chain]) begin
        $error("chain %0d does not shift through %0d flops", chain, length[chain]);
        failed++;
      end
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
