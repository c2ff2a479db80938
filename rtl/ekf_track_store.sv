module ekf_track_store
  import ekf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   read_en,
  input  logic [7:0]             read_addr,
  input  logic                   write_en,
  input  logic [7:0]             write_addr,
  // must keep the written record until a read in the next cycle has loaded
  // the record register, because the bypass takes the record from here
  input  logic [RECORD_BITS-1:0] write_data,
  output logic [RECORD_BITS-1:0] record,
  output logic                   clearing
);

  logic [7:0]             clear_addr;
  logic                   macro_enable;
  logic                   macro_write;
  logic [7:0]             macro_addr;
  logic [RECORD_BITS-1:0] macro_wdata;
  logic [RECORD_BITS-1:0] macro_rdata;
  logic                   macro_clk;

  logic                   read_done;
  logic                   last_write_valid;
  logic [7:0]             last_write_addr;
  logic                   bypass_select;
  logic                   bypass_clk;
  logic                   record_clk;

  // clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hff) begin
        clearing <= 1'b0;
      end
    end
  end

  // macro access
  assign macro_enable = clearing | read_en | write_en;
  assign macro_write = clearing | write_en;
  assign macro_addr = clearing ? clear_addr : (write_en ? write_addr : read_addr);
  assign macro_wdata = clearing ? '0 : write_data;

  ekf_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // bank k holds record bits 64k+63..64k
  ekf_sram_256x64 u_bank [STORE_BANKS-1:0] (
    .clk    (macro_clk),
    .enable (macro_enable),
    .write  (macro_write),
    .addr   (macro_addr),
    .wdata  (macro_wdata),
    .rdata  (macro_rdata)
  );

  // bypass of the write just before a read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      last_write_valid <= 1'b0;
    end else begin
      read_done <= read_en & ~clearing;
      last_write_valid <= write_en & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    bypass_select <= read_en & last_write_valid & (read_addr == last_write_addr);
  end

  ekf_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    last_write_addr <= write_addr;
  end

  // record register
  // the load enable is taken by a clock gate, so that only the bypass
  // selection lies between the macro outputs and the record flops
  ekf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= bypass_select ? write_data : macro_rdata;
  end

endmodule
