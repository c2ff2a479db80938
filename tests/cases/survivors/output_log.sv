module survivor_output_log;

  timeunit 1ns;
  timeprecision 1ps;

  ekf_tb bench ();

  string path = "outputs.log";
  int fd;

  initial begin
    void'($value$plusargs("outputs=%s", path));
    fd = $fopen(path, "w");
    if (fd == 0) begin
      $display("cannot write %s", path);
      $finish;
    end
  end

  // sampled where the bench samples
  always @(negedge bench.core_clk) begin
    $fdisplay(fd, "core %0d %0d %b %b %h %b %b %h %b", bench.core_cycle, bench.fabric_cycle,
              bench.meas_ready, bench.res_valid, bench.res_data,
              bench.ahb_readyout, bench.ahb_resp, bench.ahb_rdata, bench.scan_out);
  end

  always @(negedge bench.fabric_clk) begin
    $fdisplay(fd, "fabric %0d %0d %b %b %h %b %b %h %b", bench.core_cycle, bench.fabric_cycle,
              bench.meas_ready, bench.res_valid, bench.res_data,
              bench.ahb_readyout, bench.ahb_resp, bench.ahb_rdata, bench.scan_out);
  end

  // every change, between the edges too
  always @(bench.meas_ready or bench.res_valid or bench.res_data or bench.ahb_readyout or bench.ahb_resp
           or bench.ahb_rdata or bench.scan_out) begin
    $fdisplay(fd, "change %0.3f %b %b %h %b %b %h %b", $realtime, bench.meas_ready, bench.res_valid,
              bench.res_data, bench.ahb_readyout, bench.ahb_resp, bench.ahb_rdata, bench.scan_out);
  end

  // A log without this line was cut short, so the comparison refuses it.
  final begin
    $fdisplay(fd, "end %0.3f %0d %0d", $realtime, bench.core_cycle, bench.fabric_cycle);
    $fclose(fd);
  end

endmodule
