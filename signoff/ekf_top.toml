include = "signoff/ekf_top.limits.toml"
design = "designs/ekf_top.json"
patience = 3

[files]
synth = "build/synth/ekf_top/ekf_top.v"
def = "build/ekf_top/final.def"
gds = "build/ekf_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ekf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ekf_partition"
lef = "build/ekf_partition/ekf_partition.lef"
gds = "build/ekf_partition/final.gds"
lib = { slow = "build/ekf_partition/ekf_partition_SS.lib", fast = "build/ekf_partition/ekf_partition_FF.lib", typical = "build/ekf_partition/ekf_partition_TT.lib" }

# port budgets beyond the locked functional ones: the links in shift mode, the scan ports, and the
# drivers of the clock, reset and test inputs
[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
load_ff = 5.0

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches chains 4 and 5 of the top, and functional mode holds scan_en low"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]"]
reason = "the register map has word registers only, so the byte address bits are not decoded (a transfer that is not a word is refused by its size), and a transfer is accepted on HTRANS[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["meas_data[109]", "meas_data[110]", "meas_data[111]", "meas_data[112]", "meas_data[113]", "meas_data[114]", "meas_data[115]", "meas_data[116]", "meas_data[117]", "meas_data[118]", "meas_data[119]", "meas_data[120]", "meas_data[121]", "meas_data[122]", "meas_data[123]", "meas_data[124]", "meas_data[125]", "meas_data[126]", "meas_data[127]"]
reason = "bits 127 to 109 of the measurement word are zero by the interface specification and are not passed to the partitions"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted at any time and released through u_core_reset_sync, two cleared flops and two plain flops on core_clk"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "asserted at any time and released through u_fabric_reset_sync, two cleared flops and two plain flops on fabric_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive during shift, and the plain flops of the reset synchronizers shift as part of chains 4 and 5"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.commit_pending*"]
to = ["u_commit_sync.stage1*"]
reason = "the commit request is a level from the fabric domain, held until the core acknowledges it"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_flag*", "u_param_copy.copy_busy*", "u_param_copy.loaded*", "u_param_copy.all_wait*", "u_param_copy.commit_ack*"]
to = ["u_status_sync.stage1*"]
reason = "core reset, copy busy, parameters loaded, all partitions waiting and commit acknowledge are levels that the AHB slave reads as status, each through its own two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.shadow*"]
to = ["u_param_copy.param_data*"]
reason = "the shadow words are written only while no commit is pending, and the copy reads them only after the synchronized commit request"

[power]
# each partition at the power of its own whole sign-off run (commit 8c95cee), macros at 1.5 mW included
macro_mw.ekf_partition = 29.29
# The SoC's bumps stand every 50 um for each rail, VDD and VSS staggered by 10 um across and 25 um up,
# placed so that each 16 um pad lies over M9 straps of its net. Written by scripts/bump_sources.py
# from the routed DEF.
# VDD: 126 bumps, 5 points on each M9 stripe under a pad
sources.VDD = [
  ["M9", 9.000, 10.000], ["M9", 9.000, 13.500], ["M9", 9.000, 17.000], ["M9", 9.000, 20.500],
  ["M9", 9.000, 24.000], ["M9", 59.000, 10.000], ["M9", 59.000, 13.500], ["M9", 59.000, 17.000],
  ["M9", 59.000, 20.500], ["M9", 59.000, 24.000], ["M9", 109.000, 10.000], ["M9", 109.000, 13.500],
  ["M9", 109.000, 17.000], ["M9", 109.000, 20.500], ["M9", 109.000, 24.000], ["M9", 159.000, 10.000],
  ["M9", 159.000, 13.500], ["M9", 159.000, 17.000], ["M9", 159.000, 20.500], ["M9", 159.000, 24.000],
  ["M9", 209.000, 10.000], ["M9", 209.000, 13.500], ["M9", 209.000, 17.000], ["M9", 209.000, 20.500],
  ["M9", 209.000, 24.000], ["M9", 259.000, 10.000], ["M9", 259.000, 13.500], ["M9", 259.000, 17.000],
  ["M9", 259.000, 20.500], ["M9", 259.000, 24.000], ["M9", 309.000, 10.000], ["M9", 309.000, 13.500],
  ["M9", 309.000, 17.000], ["M9", 309.000, 20.500], ["M9", 309.000, 24.000], ["M9", 359.000, 10.000],
  ["M9", 359.000, 13.500], ["M9", 359.000, 17.000], ["M9", 359.000, 20.500], ["M9", 359.000, 24.000],
  ["M9", 409.000, 10.000], ["M9", 409.000, 13.500], ["M9", 409.000, 17.000], ["M9", 409.000, 20.500],
  ["M9", 409.000, 24.000], ["M9", 459.000, 10.000], ["M9", 459.000, 13.500], ["M9", 459.000, 17.000],
  ["M9", 459.000, 20.500], ["M9", 459.000, 24.000], ["M9", 509.000, 10.000], ["M9", 509.000, 13.500],
  ["M9", 509.000, 17.000], ["M9", 509.000, 20.500], ["M9", 509.000, 24.000], ["M9", 559.000, 10.000],
  ["M9", 559.000, 13.500], ["M9", 559.000, 17.000], ["M9", 559.000, 20.500], ["M9", 559.000, 24.000],
  ["M9", 609.000, 10.000], ["M9", 609.000, 13.500], ["M9", 609.000, 17.000], ["M9", 609.000, 20.500],
  ["M9", 609.000, 24.000], ["M9", 659.000, 10.000], ["M9", 659.000, 13.500], ["M9", 659.000, 17.000],
  ["M9", 659.000, 20.500], ["M9", 659.000, 24.000], ["M9", 709.000, 10.000], ["M9", 709.000, 13.500],
  ["M9", 709.000, 17.000], ["M9", 709.000, 20.500], ["M9", 709.000, 24.000], ["M9", 759.000, 10.000],
  ["M9", 759.000, 13.500], ["M9", 759.000, 17.000], ["M9", 759.000, 20.500], ["M9", 759.000, 24.000],
  ["M9", 809.000, 10.000], ["M9", 809.000, 13.500], ["M9", 809.000, 17.000], ["M9", 809.000, 20.500],
  ["M9", 809.000, 24.000], ["M9", 859.000, 10.000], ["M9", 859.000, 13.500], ["M9", 859.000, 17.000],
  ["M9", 859.000, 20.500], ["M9", 859.000, 24.000], ["M9", 909.000, 10.000], ["M9", 909.000, 13.500],
  ["M9", 909.000, 17.000], ["M9", 909.000, 20.500], ["M9", 909.000, 24.000], ["M9", 959.000, 10.000],
  ["M9", 959.000, 13.500], ["M9", 959.000, 17.000], ["M9", 959.000, 20.500], ["M9", 959.000, 24.000],
  ["M9", 1009.000, 10.000], ["M9", 1009.000, 13.500], ["M9", 1009.000, 17.000], ["M9", 1009.000, 20.500],
  ["M9", 1009.000, 24.000], ["M9", 9.000, 60.000], ["M9", 9.000, 63.500], ["M9", 9.000, 67.000],
  ["M9", 9.000, 70.500], ["M9", 9.000, 74.000], ["M9", 59.000, 60.000], ["M9", 59.000, 63.500],
  ["M9", 59.000, 67.000], ["M9", 59.000, 70.500], ["M9", 59.000, 74.000], ["M9", 109.000, 60.000],
  ["M9", 109.000, 63.500], ["M9", 109.000, 67.000], ["M9", 109.000, 70.500], ["M9", 109.000, 74.000],
  ["M9", 159.000, 60.000], ["M9", 159.000, 63.500], ["M9", 159.000, 67.000], ["M9", 159.000, 70.500],
  ["M9", 159.000, 74.000], ["M9", 209.000, 60.000], ["M9", 209.000, 63.500], ["M9", 209.000, 67.000],
  ["M9", 209.000, 70.500], ["M9", 209.000, 74.000], ["M9", 259.000, 60.000], ["M9", 259.000, 63.500],
  ["M9", 259.000, 67.000], ["M9", 259.000, 70.500], ["M9", 259.000, 74.000], ["M9", 309.000, 60.000],
  ["M9", 309.000, 63.500], ["M9", 309.000, 67.000], ["M9", 309.000, 70.500], ["M9", 309.000, 74.000],
  ["M9", 359.000, 60.000], ["M9", 359.000, 63.500], ["M9", 359.000, 67.000], ["M9", 359.000, 70.500],
  ["M9", 359.000, 74.000], ["M9", 409.000, 60.000], ["M9", 409.000, 63.500], ["M9", 409.000, 67.000],
  ["M9", 409.000, 70.500], ["M9", 409.000, 74.000], ["M9", 459.000, 60.000], ["M9", 459.000, 63.500],
  ["M9", 459.000, 67.000], ["M9", 459.000, 70.500], ["M9", 459.000, 74.000], ["M9", 509.000, 60.000],
  ["M9", 509.000, 63.500], ["M9", 509.000, 67.000], ["M9", 509.000, 70.500], ["M9", 509.000, 74.000],
  ["M9", 559.000, 60.000], ["M9", 559.000, 63.500], ["M9", 559.000, 67.000], ["M9", 559.000, 70.500],
  ["M9", 559.000, 74.000], ["M9", 609.000, 60.000], ["M9", 609.000, 63.500], ["M9", 609.000, 67.000],
  ["M9", 609.000, 70.500], ["M9", 609.000, 74.000], ["M9", 659.000, 60.000], ["M9", 659.000, 63.500],
  ["M9", 659.000, 67.000], ["M9", 659.000, 70.500], ["M9", 659.000, 74.000], ["M9", 709.000, 60.000],
  ["M9", 709.000, 63.500], ["M9", 709.000, 67.000], ["M9", 709.000, 70.500], ["M9", 709.000, 74.000],
  ["M9", 759.000, 60.000], ["M9", 759.000, 63.500], ["M9", 759.000, 67.000], ["M9", 759.000, 70.500],
  ["M9", 759.000, 74.000], ["M9", 809.000, 60.000], ["M9", 809.000, 63.500], ["M9", 809.000, 67.000],
  ["M9", 809.000, 70.500], ["M9", 809.000, 74.000], ["M9", 859.000, 60.000], ["M9", 859.000, 63.500],
  ["M9", 859.000, 67.000], ["M9", 859.000, 70.500], ["M9", 859.000, 74.000], ["M9", 909.000, 60.000],
  ["M9", 909.000, 63.500], ["M9", 909.000, 67.000], ["M9", 909.000, 70.500], ["M9", 909.000, 74.000],
  ["M9", 959.000, 60.000], ["M9", 959.000, 63.500], ["M9", 959.000, 67.000], ["M9", 959.000, 70.500],
  ["M9", 959.000, 74.000], ["M9", 1009.000, 60.000], ["M9", 1009.000, 63.500], ["M9", 1009.000, 67.000],
  ["M9", 1009.000, 70.500], ["M9", 1009.000, 74.000], ["M9", 9.000, 110.000], ["M9", 9.000, 113.500],
  ["M9", 9.000, 117.000], ["M9", 9.000, 120.500], ["M9", 9.000, 124.000], ["M9", 59.000, 110.000],
  ["M9", 59.000, 113.500], ["M9", 59.000, 117.000], ["M9", 59.000, 120.500], ["M9", 59.000, 124.000],
  ["M9", 109.000, 110.000], ["M9", 109.000, 113.500], ["M9", 109.000, 117.000], ["M9", 109.000, 120.500],
  ["M9", 109.000, 124.000], ["M9", 159.000, 110.000], ["M9", 159.000, 113.500], ["M9", 159.000, 117.000],
  ["M9", 159.000, 120.500], ["M9", 159.000, 124.000], ["M9", 209.000, 110.000], ["M9", 209.000, 113.500],
  ["M9", 209.000, 117.000], ["M9", 209.000, 120.500], ["M9", 209.000, 124.000], ["M9", 259.000, 110.000],
  ["M9", 259.000, 113.500], ["M9", 259.000, 117.000], ["M9", 259.000, 120.500], ["M9", 259.000, 124.000],
  ["M9", 309.000, 110.000], ["M9", 309.000, 113.500], ["M9", 309.000, 117.000], ["M9", 309.000, 120.500],
  ["M9", 309.000, 124.000], ["M9", 359.000, 110.000], ["M9", 359.000, 113.500], ["M9", 359.000, 117.000],
  ["M9", 359.000, 120.500], ["M9", 359.000, 124.000], ["M9", 409.000, 110.000], ["M9", 409.000, 113.500],
  ["M9", 409.000, 117.000], ["M9", 409.000, 120.500], ["M9", 409.000, 124.000], ["M9", 459.000, 110.000],
  ["M9", 459.000, 113.500], ["M9", 459.000, 117.000], ["M9", 459.000, 120.500], ["M9", 459.000, 124.000],
  ["M9", 509.000, 110.000], ["M9", 509.000, 113.500], ["M9", 509.000, 117.000], ["M9", 509.000, 120.500],
  ["M9", 509.000, 124.000], ["M9", 559.000, 110.000], ["M9", 559.000, 113.500], ["M9", 559.000, 117.000],
  ["M9", 559.000, 120.500], ["M9", 559.000, 124.000], ["M9", 609.000, 110.000], ["M9", 609.000, 113.500],
  ["M9", 609.000, 117.000], ["M9", 609.000, 120.500], ["M9", 609.000, 124.000], ["M9", 659.000, 110.000],
  ["M9", 659.000, 113.500], ["M9", 659.000, 117.000], ["M9", 659.000, 120.500], ["M9", 659.000, 124.000],
  ["M9", 709.000, 110.000], ["M9", 709.000, 113.500], ["M9", 709.000, 117.000], ["M9", 709.000, 120.500],
  ["M9", 709.000, 124.000], ["M9", 759.000, 110.000], ["M9", 759.000, 113.500], ["M9", 759.000, 117.000],
  ["M9", 759.000, 120.500], ["M9", 759.000, 124.000], ["M9", 809.000, 110.000], ["M9", 809.000, 113.500],
  ["M9", 809.000, 117.000], ["M9", 809.000, 120.500], ["M9", 809.000, 124.000], ["M9", 859.000, 110.000],
  ["M9", 859.000, 113.500], ["M9", 859.000, 117.000], ["M9", 859.000, 120.500], ["M9", 859.000, 124.000],
  ["M9", 909.000, 110.000], ["M9", 909.000, 113.500], ["M9", 909.000, 117.000], ["M9", 909.000, 120.500],
  ["M9", 909.000, 124.000], ["M9", 959.000, 110.000], ["M9", 959.000, 113.500], ["M9", 959.000, 117.000],
  ["M9", 959.000, 120.500], ["M9", 959.000, 124.000], ["M9", 1009.000, 110.000], ["M9", 1009.000, 113.500],
  ["M9", 1009.000, 117.000], ["M9", 1009.000, 120.500], ["M9", 1009.000, 124.000], ["M9", 9.000, 160.000],
  ["M9", 9.000, 163.500], ["M9", 9.000, 167.000], ["M9", 9.000, 170.500], ["M9", 9.000, 174.000],
  ["M9", 59.000, 160.000], ["M9", 59.000, 163.500], ["M9", 59.000, 167.000], ["M9", 59.000, 170.500],
  ["M9", 59.000, 174.000], ["M9", 109.000, 160.000], ["M9", 109.000, 163.500], ["M9", 109.000, 167.000],
  ["M9", 109.000, 170.500], ["M9", 109.000, 174.000], ["M9", 159.000, 160.000], ["M9", 159.000, 163.500],
  ["M9", 159.000, 167.000], ["M9", 159.000, 170.500], ["M9", 159.000, 174.000], ["M9", 209.000, 160.000],
  ["M9", 209.000, 163.500], ["M9", 209.000, 167.000], ["M9", 209.000, 170.500], ["M9", 209.000, 174.000],
  ["M9", 259.000, 160.000], ["M9", 259.000, 163.500], ["M9", 259.000, 167.000], ["M9", 259.000, 170.500],
  ["M9", 259.000, 174.000], ["M9", 309.000, 160.000], ["M9", 309.000, 163.500], ["M9", 309.000, 167.000],
  ["M9", 309.000, 170.500], ["M9", 309.000, 174.000], ["M9", 359.000, 160.000], ["M9", 359.000, 163.500],
  ["M9", 359.000, 167.000], ["M9", 359.000, 170.500], ["M9", 359.000, 174.000], ["M9", 409.000, 160.000],
  ["M9", 409.000, 163.500], ["M9", 409.000, 167.000], ["M9", 409.000, 170.500], ["M9", 409.000, 174.000],
  ["M9", 459.000, 160.000], ["M9", 459.000, 163.500], ["M9", 459.000, 167.000], ["M9", 459.000, 170.500],
  ["M9", 459.000, 174.000], ["M9", 509.000, 160.000], ["M9", 509.000, 163.500], ["M9", 509.000, 167.000],
  ["M9", 509.000, 170.500], ["M9", 509.000, 174.000], ["M9", 559.000, 160.000], ["M9", 559.000, 163.500],
  ["M9", 559.000, 167.000], ["M9", 559.000, 170.500], ["M9", 559.000, 174.000], ["M9", 609.000, 160.000],
  ["M9", 609.000, 163.500], ["M9", 609.000, 167.000], ["M9", 609.000, 170.500], ["M9", 609.000, 174.000],
  ["M9", 659.000, 160.000], ["M9", 659.000, 163.500], ["M9", 659.000, 167.000], ["M9", 659.000, 170.500],
  ["M9", 659.000, 174.000], ["M9", 709.000, 160.000], ["M9", 709.000, 163.500], ["M9", 709.000, 167.000],
  ["M9", 709.000, 170.500], ["M9", 709.000, 174.000], ["M9", 759.000, 160.000], ["M9", 759.000, 163.500],
  ["M9", 759.000, 167.000], ["M9", 759.000, 170.500], ["M9", 759.000, 174.000], ["M9", 809.000, 160.000],
  ["M9", 809.000, 163.500], ["M9", 809.000, 167.000], ["M9", 809.000, 170.500], ["M9", 809.000, 174.000],
  ["M9", 859.000, 160.000], ["M9", 859.000, 163.500], ["M9", 859.000, 167.000], ["M9", 859.000, 170.500],
  ["M9", 859.000, 174.000], ["M9", 909.000, 160.000], ["M9", 909.000, 163.500], ["M9", 909.000, 167.000],
  ["M9", 909.000, 170.500], ["M9", 909.000, 174.000], ["M9", 959.000, 160.000], ["M9", 959.000, 163.500],
  ["M9", 959.000, 167.000], ["M9", 959.000, 170.500], ["M9", 959.000, 174.000], ["M9", 1009.000, 160.000],
  ["M9", 1009.000, 163.500], ["M9", 1009.000, 167.000], ["M9", 1009.000, 170.500], ["M9", 1009.000, 174.000],
  ["M9", 9.000, 210.000], ["M9", 9.000, 213.500], ["M9", 9.000, 217.000], ["M9", 9.000, 220.500],
  ["M9", 9.000, 224.000], ["M9", 59.000, 210.000], ["M9", 59.000, 213.500], ["M9", 59.000, 217.000],
  ["M9", 59.000, 220.500], ["M9", 59.000, 224.000], ["M9", 109.000, 210.000], ["M9", 109.000, 213.500],
  ["M9", 109.000, 217.000], ["M9", 109.000, 220.500], ["M9", 109.000, 224.000], ["M9", 159.000, 210.000],
  ["M9", 159.000, 213.500], ["M9", 159.000, 217.000], ["M9", 159.000, 220.500], ["M9", 159.000, 224.000],
  ["M9", 209.000, 210.000], ["M9", 209.000, 213.500], ["M9", 209.000, 217.000], ["M9", 209.000, 220.500],
  ["M9", 209.000, 224.000], ["M9", 259.000, 210.000], ["M9", 259.000, 213.500], ["M9", 259.000, 217.000],
  ["M9", 259.000, 220.500], ["M9", 259.000, 224.000], ["M9", 309.000, 210.000], ["M9", 309.000, 213.500],
  ["M9", 309.000, 217.000], ["M9", 309.000, 220.500], ["M9", 309.000, 224.000], ["M9", 359.000, 210.000],
  ["M9", 359.000, 213.500], ["M9", 359.000, 217.000], ["M9", 359.000, 220.500], ["M9", 359.000, 224.000],
  ["M9", 409.000, 210.000], ["M9", 409.000, 213.500], ["M9", 409.000, 217.000], ["M9", 409.000, 220.500],
  ["M9", 409.000, 224.000], ["M9", 459.000, 210.000], ["M9", 459.000, 213.500], ["M9", 459.000, 217.000],
  ["M9", 459.000, 220.500], ["M9", 459.000, 224.000], ["M9", 509.000, 210.000], ["M9", 509.000, 213.500],
  ["M9", 509.000, 217.000], ["M9", 509.000, 220.500], ["M9", 509.000, 224.000], ["M9", 559.000, 210.000],
  ["M9", 559.000, 213.500], ["M9", 559.000, 217.000], ["M9", 559.000, 220.500], ["M9", 559.000, 224.000],
  ["M9", 609.000, 210.000], ["M9", 609.000, 213.500], ["M9", 609.000, 217.000], ["M9", 609.000, 220.500],
  ["M9", 609.000, 224.000], ["M9", 659.000, 210.000], ["M9", 659.000, 213.500], ["M9", 659.000, 217.000],
  ["M9", 659.000, 220.500], ["M9", 659.000, 224.000], ["M9", 709.000, 210.000], ["M9", 709.000, 213.500],
  ["M9", 709.000, 217.000], ["M9", 709.000, 220.500], ["M9", 709.000, 224.000], ["M9", 759.000, 210.000],
  ["M9", 759.000, 213.500], ["M9", 759.000, 217.000], ["M9", 759.000, 220.500], ["M9", 759.000, 224.000],
  ["M9", 809.000, 210.000], ["M9", 809.000, 213.500], ["M9", 809.000, 217.000], ["M9", 809.000, 220.500],
  ["M9", 809.000, 224.000], ["M9", 859.000, 210.000], ["M9", 859.000, 213.500], ["M9", 859.000, 217.000],
  ["M9", 859.000, 220.500], ["M9", 859.000, 224.000], ["M9", 909.000, 210.000], ["M9", 909.000, 213.500],
  ["M9", 909.000, 217.000], ["M9", 909.000, 220.500], ["M9", 909.000, 224.000], ["M9", 959.000, 210.000],
  ["M9", 959.000, 213.500], ["M9", 959.000, 217.000], ["M9", 959.000, 220.500], ["M9", 959.000, 224.000],
  ["M9", 1009.000, 210.000], ["M9", 1009.000, 213.500], ["M9", 1009.000, 217.000], ["M9", 1009.000, 220.500],
  ["M9", 1009.000, 224.000], ["M9", 9.000, 260.000], ["M9", 9.000, 263.500], ["M9", 9.000, 267.000],
  ["M9", 9.000, 270.500], ["M9", 9.000, 274.000], ["M9", 59.000, 260.000], ["M9", 59.000, 263.500],
  ["M9", 59.000, 267.000], ["M9", 59.000, 270.500], ["M9", 59.000, 274.000], ["M9", 109.000, 260.000],
  ["M9", 109.000, 263.500], ["M9", 109.000, 267.000], ["M9", 109.000, 270.500], ["M9", 109.000, 274.000],
  ["M9", 159.000, 260.000], ["M9", 159.000, 263.500], ["M9", 159.000, 267.000], ["M9", 159.000, 270.500],
  ["M9", 159.000, 274.000], ["M9", 209.000, 260.000], ["M9", 209.000, 263.500], ["M9", 209.000, 267.000],
  ["M9", 209.000, 270.500], ["M9", 209.000, 274.000], ["M9", 259.000, 260.000], ["M9", 259.000, 263.500],
  ["M9", 259.000, 267.000], ["M9", 259.000, 270.500], ["M9", 259.000, 274.000], ["M9", 309.000, 260.000],
  ["M9", 309.000, 263.500], ["M9", 309.000, 267.000], ["M9", 309.000, 270.500], ["M9", 309.000, 274.000],
  ["M9", 359.000, 260.000], ["M9", 359.000, 263.500], ["M9", 359.000, 267.000], ["M9", 359.000, 270.500],
  ["M9", 359.000, 274.000], ["M9", 409.000, 260.000], ["M9", 409.000, 263.500], ["M9", 409.000, 267.000],
  ["M9", 409.000, 270.500], ["M9", 409.000, 274.000], ["M9", 459.000, 260.000], ["M9", 459.000, 263.500],
  ["M9", 459.000, 267.000], ["M9", 459.000, 270.500], ["M9", 459.000, 274.000], ["M9", 509.000, 260.000],
  ["M9", 509.000, 263.500], ["M9", 509.000, 267.000], ["M9", 509.000, 270.500], ["M9", 509.000, 274.000],
  ["M9", 559.000, 260.000], ["M9", 559.000, 263.500], ["M9", 559.000, 267.000], ["M9", 559.000, 270.500],
  ["M9", 559.000, 274.000], ["M9", 609.000, 260.000], ["M9", 609.000, 263.500], ["M9", 609.000, 267.000],
  ["M9", 609.000, 270.500], ["M9", 609.000, 274.000], ["M9", 659.000, 260.000], ["M9", 659.000, 263.500],
  ["M9", 659.000, 267.000], ["M9", 659.000, 270.500], ["M9", 659.000, 274.000], ["M9", 709.000, 260.000],
  ["M9", 709.000, 263.500], ["M9", 709.000, 267.000], ["M9", 709.000, 270.500], ["M9", 709.000, 274.000],
  ["M9", 759.000, 260.000], ["M9", 759.000, 263.500], ["M9", 759.000, 267.000], ["M9", 759.000, 270.500],
  ["M9", 759.000, 274.000], ["M9", 809.000, 260.000], ["M9", 809.000, 263.500], ["M9", 809.000, 267.000],
  ["M9", 809.000, 270.500], ["M9", 809.000, 274.000], ["M9", 859.000, 260.000], ["M9", 859.000, 263.500],
  ["M9", 859.000, 267.000], ["M9", 859.000, 270.500], ["M9", 859.000, 274.000], ["M9", 909.000, 260.000],
  ["M9", 909.000, 263.500], ["M9", 909.000, 267.000], ["M9", 909.000, 270.500], ["M9", 909.000, 274.000],
  ["M9", 959.000, 260.000], ["M9", 959.000, 263.500], ["M9", 959.000, 267.000], ["M9", 959.000, 270.500],
  ["M9", 959.000, 274.000], ["M9", 1009.000, 260.000], ["M9", 1009.000, 263.500], ["M9", 1009.000, 267.000],
  ["M9", 1009.000, 270.500], ["M9", 1009.000, 274.000],
]
# VSS: 105 bumps, 5 points on each M9 stripe under a pad
sources.VSS = [
  ["M9", 24.000, 35.000], ["M9", 24.000, 38.500], ["M9", 24.000, 42.000], ["M9", 24.000, 45.500],
  ["M9", 24.000, 49.000], ["M9", 14.000, 35.000], ["M9", 14.000, 38.500], ["M9", 14.000, 42.000],
  ["M9", 14.000, 45.500], ["M9", 14.000, 49.000], ["M9", 74.000, 35.000], ["M9", 74.000, 38.500],
  ["M9", 74.000, 42.000], ["M9", 74.000, 45.500], ["M9", 74.000, 49.000], ["M9", 64.000, 35.000],
  ["M9", 64.000, 38.500], ["M9", 64.000, 42.000], ["M9", 64.000, 45.500], ["M9", 64.000, 49.000],
  ["M9", 124.000, 35.000], ["M9", 124.000, 38.500], ["M9", 124.000, 42.000], ["M9", 124.000, 45.500],
  ["M9", 124.000, 49.000], ["M9", 114.000, 35.000], ["M9", 114.000, 38.500], ["M9", 114.000, 42.000],
  ["M9", 114.000, 45.500], ["M9", 114.000, 49.000], ["M9", 174.000, 35.000], ["M9", 174.000, 38.500],
  ["M9", 174.000, 42.000], ["M9", 174.000, 45.500], ["M9", 174.000, 49.000], ["M9", 164.000, 35.000],
  ["M9", 164.000, 38.500], ["M9", 164.000, 42.000], ["M9", 164.000, 45.500], ["M9", 164.000, 49.000],
  ["M9", 224.000, 35.000], ["M9", 224.000, 38.500], ["M9", 224.000, 42.000], ["M9", 224.000, 45.500],
  ["M9", 224.000, 49.000], ["M9", 214.000, 35.000], ["M9", 214.000, 38.500], ["M9", 214.000, 42.000],
  ["M9", 214.000, 45.500], ["M9", 214.000, 49.000], ["M9", 274.000, 35.000], ["M9", 274.000, 38.500],
  ["M9", 274.000, 42.000], ["M9", 274.000, 45.500], ["M9", 274.000, 49.000], ["M9", 264.000, 35.000],
  ["M9", 264.000, 38.500], ["M9", 264.000, 42.000], ["M9", 264.000, 45.500], ["M9", 264.000, 49.000],
  ["M9", 324.000, 35.000], ["M9", 324.000, 38.500], ["M9", 324.000, 42.000], ["M9", 324.000, 45.500],
  ["M9", 324.000, 49.000], ["M9", 314.000, 35.000], ["M9", 314.000, 38.500], ["M9", 314.000, 42.000],
  ["M9", 314.000, 45.500], ["M9", 314.000, 49.000], ["M9", 374.000, 35.000], ["M9", 374.000, 38.500],
  ["M9", 374.000, 42.000], ["M9", 374.000, 45.500], ["M9", 374.000, 49.000], ["M9", 364.000, 35.000],
  ["M9", 364.000, 38.500], ["M9", 364.000, 42.000], ["M9", 364.000, 45.500], ["M9", 364.000, 49.000],
  ["M9", 424.000, 35.000], ["M9", 424.000, 38.500], ["M9", 424.000, 42.000], ["M9", 424.000, 45.500],
  ["M9", 424.000, 49.000], ["M9", 414.000, 35.000], ["M9", 414.000, 38.500], ["M9", 414.000, 42.000],
  ["M9", 414.000, 45.500], ["M9", 414.000, 49.000], ["M9", 474.000, 35.000], ["M9", 474.000, 38.500],
  ["M9", 474.000, 42.000], ["M9", 474.000, 45.500], ["M9", 474.000, 49.000], ["M9", 464.000, 35.000],
  ["M9", 464.000, 38.500], ["M9", 464.000, 42.000], ["M9", 464.000, 45.500], ["M9", 464.000, 49.000],
  ["M9", 524.000, 35.000], ["M9", 524.000, 38.500], ["M9", 524.000, 42.000], ["M9", 524.000, 45.500],
  ["M9", 524.000, 49.000], ["M9", 514.000, 35.000], ["M9", 514.000, 38.500], ["M9", 514.000, 42.000],
  ["M9", 514.000, 45.500], ["M9", 514.000, 49.000], ["M9", 574.000, 35.000], ["M9", 574.000, 38.500],
  ["M9", 574.000, 42.000], ["M9", 574.000, 45.500], ["M9", 574.000, 49.000], ["M9", 564.000, 35.000],
  ["M9", 564.000, 38.500], ["M9", 564.000, 42.000], ["M9", 564.000, 45.500], ["M9", 564.000, 49.000],
  ["M9", 624.000, 35.000], ["M9", 624.000, 38.500], ["M9", 624.000, 42.000], ["M9", 624.000, 45.500],
  ["M9", 624.000, 49.000], ["M9", 614.000, 35.000], ["M9", 614.000, 38.500], ["M9", 614.000, 42.000],
  ["M9", 614.000, 45.500], ["M9", 614.000, 49.000], ["M9", 674.000, 35.000], ["M9", 674.000, 38.500],
  ["M9", 674.000, 42.000], ["M9", 674.000, 45.500], ["M9", 674.000, 49.000], ["M9", 664.000, 35.000],
  ["M9", 664.000, 38.500], ["M9", 664.000, 42.000], ["M9", 664.000, 45.500], ["M9", 664.000, 49.000],
  ["M9", 724.000, 35.000], ["M9", 724.000, 38.500], ["M9", 724.000, 42.000], ["M9", 724.000, 45.500],
  ["M9", 724.000, 49.000], ["M9", 714.000, 35.000], ["M9", 714.000, 38.500], ["M9", 714.000, 42.000],
  ["M9", 714.000, 45.500], ["M9", 714.000, 49.000], ["M9", 774.000, 35.000], ["M9", 774.000, 38.500],
  ["M9", 774.000, 42.000], ["M9", 774.000, 45.500], ["M9", 774.000, 49.000], ["M9", 764.000, 35.000],
  ["M9", 764.000, 38.500], ["M9", 764.000, 42.000], ["M9", 764.000, 45.500], ["M9", 764.000, 49.000],
  ["M9", 824.000, 35.000], ["M9", 824.000, 38.500], ["M9", 824.000, 42.000], ["M9", 824.000, 45.500],
  ["M9", 824.000, 49.000], ["M9", 814.000, 35.000], ["M9", 814.000, 38.500], ["M9", 814.000, 42.000],
  ["M9", 814.000, 45.500], ["M9", 814.000, 49.000], ["M9", 874.000, 35.000], ["M9", 874.000, 38.500],
  ["M9", 874.000, 42.000], ["M9", 874.000, 45.500], ["M9", 874.000, 49.000], ["M9", 864.000, 35.000],
  ["M9", 864.000, 38.500], ["M9", 864.000, 42.000], ["M9", 864.000, 45.500], ["M9", 864.000, 49.000],
  ["M9", 924.000, 35.000], ["M9", 924.000, 38.500], ["M9", 924.000, 42.000], ["M9", 924.000, 45.500],
  ["M9", 924.000, 49.000], ["M9", 914.000, 35.000], ["M9", 914.000, 38.500], ["M9", 914.000, 42.000],
  ["M9", 914.000, 45.500], ["M9", 914.000, 49.000], ["M9", 974.000, 35.000], ["M9", 974.000, 38.500],
  ["M9", 974.000, 42.000], ["M9", 974.000, 45.500], ["M9", 974.000, 49.000], ["M9", 964.000, 35.000],
  ["M9", 964.000, 38.500], ["M9", 964.000, 42.000], ["M9", 964.000, 45.500], ["M9", 964.000, 49.000],
  ["M9", 1024.000, 35.000], ["M9", 1024.000, 38.500], ["M9", 1024.000, 42.000], ["M9", 1024.000, 45.500],
  ["M9", 1024.000, 49.000], ["M9", 1014.000, 35.000], ["M9", 1014.000, 38.500], ["M9", 1014.000, 42.000],
  ["M9", 1014.000, 45.500], ["M9", 1014.000, 49.000], ["M9", 24.000, 85.000], ["M9", 24.000, 88.500],
  ["M9", 24.000, 92.000], ["M9", 24.000, 95.500], ["M9", 24.000, 99.000], ["M9", 14.000, 85.000],
  ["M9", 14.000, 88.500], ["M9", 14.000, 92.000], ["M9", 14.000, 95.500], ["M9", 14.000, 99.000],
  ["M9", 74.000, 85.000], ["M9", 74.000, 88.500], ["M9", 74.000, 92.000], ["M9", 74.000, 95.500],
  ["M9", 74.000, 99.000], ["M9", 64.000, 85.000], ["M9", 64.000, 88.500], ["M9", 64.000, 92.000],
  ["M9", 64.000, 95.500], ["M9", 64.000, 99.000], ["M9", 124.000, 85.000], ["M9", 124.000, 88.500],
  ["M9", 124.000, 92.000], ["M9", 124.000, 95.500], ["M9", 124.000, 99.000], ["M9", 114.000, 85.000],
  ["M9", 114.000, 88.500], ["M9", 114.000, 92.000], ["M9", 114.000, 95.500], ["M9", 114.000, 99.000],
  ["M9", 174.000, 85.000], ["M9", 174.000, 88.500], ["M9", 174.000, 92.000], ["M9", 174.000, 95.500],
  ["M9", 174.000, 99.000], ["M9", 164.000, 85.000], ["M9", 164.000, 88.500], ["M9", 164.000, 92.000],
  ["M9", 164.000, 95.500], ["M9", 164.000, 99.000], ["M9", 224.000, 85.000], ["M9", 224.000, 88.500],
  ["M9", 224.000, 92.000], ["M9", 224.000, 95.500], ["M9", 224.000, 99.000], ["M9", 214.000, 85.000],
  ["M9", 214.000, 88.500], ["M9", 214.000, 92.000], ["M9", 214.000, 95.500], ["M9", 214.000, 99.000],
  ["M9", 274.000, 85.000], ["M9", 274.000, 88.500], ["M9", 274.000, 92.000], ["M9", 274.000, 95.500],
  ["M9", 274.000, 99.000], ["M9", 264.000, 85.000], ["M9", 264.000, 88.500], ["M9", 264.000, 92.000],
  ["M9", 264.000, 95.500], ["M9", 264.000, 99.000], ["M9", 324.000, 85.000], ["M9", 324.000, 88.500],
  ["M9", 324.000, 92.000], ["M9", 324.000, 95.500], ["M9", 324.000, 99.000], ["M9", 314.000, 85.000],
  ["M9", 314.000, 88.500], ["M9", 314.000, 92.000], ["M9", 314.000, 95.500], ["M9", 314.000, 99.000],
  ["M9", 374.000, 85.000], ["M9", 374.000, 88.500], ["M9", 374.000, 92.000], ["M9", 374.000, 95.500],
  ["M9", 374.000, 99.000], ["M9", 364.000, 85.000], ["M9", 364.000, 88.500], ["M9", 364.000, 92.000],
  ["M9", 364.000, 95.500], ["M9", 364.000, 99.000], ["M9", 424.000, 85.000], ["M9", 424.000, 88.500],
  ["M9", 424.000, 92.000], ["M9", 424.000, 95.500], ["M9", 424.000, 99.000], ["M9", 414.000, 85.000],
  ["M9", 414.000, 88.500], ["M9", 414.000, 92.000], ["M9", 414.000, 95.500], ["M9", 414.000, 99.000],
  ["M9", 474.000, 85.000], ["M9", 474.000, 88.500], ["M9", 474.000, 92.000], ["M9", 474.000, 95.500],
  ["M9", 474.000, 99.000], ["M9", 464.000, 85.000], ["M9", 464.000, 88.500], ["M9", 464.000, 92.000],
  ["M9", 464.000, 95.500], ["M9", 464.000, 99.000], ["M9", 524.000, 85.000], ["M9", 524.000, 88.500],
  ["M9", 524.000, 92.000], ["M9", 524.000, 95.500], ["M9", 524.000, 99.000], ["M9", 514.000, 85.000],
  ["M9", 514.000, 88.500], ["M9", 514.000, 92.000], ["M9", 514.000, 95.500], ["M9", 514.000, 99.000],
  ["M9", 574.000, 85.000], ["M9", 574.000, 88.500], ["M9", 574.000, 92.000], ["M9", 574.000, 95.500],
  ["M9", 574.000, 99.000], ["M9", 564.000, 85.000], ["M9", 564.000, 88.500], ["M9", 564.000, 92.000],
  ["M9", 564.000, 95.500], ["M9", 564.000, 99.000], ["M9", 624.000, 85.000], ["M9", 624.000, 88.500],
  ["M9", 624.000, 92.000], ["M9", 624.000, 95.500], ["M9", 624.000, 99.000], ["M9", 614.000, 85.000],
  ["M9", 614.000, 88.500], ["M9", 614.000, 92.000], ["M9", 614.000, 95.500], ["M9", 614.000, 99.000],
  ["M9", 674.000, 85.000], ["M9", 674.000, 88.500], ["M9", 674.000, 92.000], ["M9", 674.000, 95.500],
  ["M9", 674.000, 99.000], ["M9", 664.000, 85.000], ["M9", 664.000, 88.500], ["M9", 664.000, 92.000],
  ["M9", 664.000, 95.500], ["M9", 664.000, 99.000], ["M9", 724.000, 85.000], ["M9", 724.000, 88.500],
  ["M9", 724.000, 92.000], ["M9", 724.000, 95.500], ["M9", 724.000, 99.000], ["M9", 714.000, 85.000],
  ["M9", 714.000, 88.500], ["M9", 714.000, 92.000], ["M9", 714.000, 95.500], ["M9", 714.000, 99.000],
  ["M9", 774.000, 85.000], ["M9", 774.000, 88.500], ["M9", 774.000, 92.000], ["M9", 774.000, 95.500],
  ["M9", 774.000, 99.000], ["M9", 764.000, 85.000], ["M9", 764.000, 88.500], ["M9", 764.000, 92.000],
  ["M9", 764.000, 95.500], ["M9", 764.000, 99.000], ["M9", 824.000, 85.000], ["M9", 824.000, 88.500],
  ["M9", 824.000, 92.000], ["M9", 824.000, 95.500], ["M9", 824.000, 99.000], ["M9", 814.000, 85.000],
  ["M9", 814.000, 88.500], ["M9", 814.000, 92.000], ["M9", 814.000, 95.500], ["M9", 814.000, 99.000],
  ["M9", 874.000, 85.000], ["M9", 874.000, 88.500], ["M9", 874.000, 92.000], ["M9", 874.000, 95.500],
  ["M9", 874.000, 99.000], ["M9", 864.000, 85.000], ["M9", 864.000, 88.500], ["M9", 864.000, 92.000],
  ["M9", 864.000, 95.500], ["M9", 864.000, 99.000], ["M9", 924.000, 85.000], ["M9", 924.000, 88.500],
  ["M9", 924.000, 92.000], ["M9", 924.000, 95.500], ["M9", 924.000, 99.000], ["M9", 914.000, 85.000],
  ["M9", 914.000, 88.500], ["M9", 914.000, 92.000], ["M9", 914.000, 95.500], ["M9", 914.000, 99.000],
  ["M9", 974.000, 85.000], ["M9", 974.000, 88.500], ["M9", 974.000, 92.000], ["M9", 974.000, 95.500],
  ["M9", 974.000, 99.000], ["M9", 964.000, 85.000], ["M9", 964.000, 88.500], ["M9", 964.000, 92.000],
  ["M9", 964.000, 95.500], ["M9", 964.000, 99.000], ["M9", 1024.000, 85.000], ["M9", 1024.000, 88.500],
  ["M9", 1024.000, 92.000], ["M9", 1024.000, 95.500], ["M9", 1024.000, 99.000], ["M9", 1014.000, 85.000],
  ["M9", 1014.000, 88.500], ["M9", 1014.000, 92.000], ["M9", 1014.000, 95.500], ["M9", 1014.000, 99.000],
  ["M9", 24.000, 135.000], ["M9", 24.000, 138.500], ["M9", 24.000, 142.000], ["M9", 24.000, 145.500],
  ["M9", 24.000, 149.000], ["M9", 14.000, 135.000], ["M9", 14.000, 138.500], ["M9", 14.000, 142.000],
  ["M9", 14.000, 145.500], ["M9", 14.000, 149.000], ["M9", 74.000, 135.000], ["M9", 74.000, 138.500],
  ["M9", 74.000, 142.000], ["M9", 74.000, 145.500], ["M9", 74.000, 149.000], ["M9", 64.000, 135.000],
  ["M9", 64.000, 138.500], ["M9", 64.000, 142.000], ["M9", 64.000, 145.500], ["M9", 64.000, 149.000],
  ["M9", 124.000, 135.000], ["M9", 124.000, 138.500], ["M9", 124.000, 142.000], ["M9", 124.000, 145.500],
  ["M9", 124.000, 149.000], ["M9", 114.000, 135.000], ["M9", 114.000, 138.500], ["M9", 114.000, 142.000],
  ["M9", 114.000, 145.500], ["M9", 114.000, 149.000], ["M9", 174.000, 135.000], ["M9", 174.000, 138.500],
  ["M9", 174.000, 142.000], ["M9", 174.000, 145.500], ["M9", 174.000, 149.000], ["M9", 164.000, 135.000],
  ["M9", 164.000, 138.500], ["M9", 164.000, 142.000], ["M9", 164.000, 145.500], ["M9", 164.000, 149.000],
  ["M9", 224.000, 135.000], ["M9", 224.000, 138.500], ["M9", 224.000, 142.000], ["M9", 224.000, 145.500],
  ["M9", 224.000, 149.000], ["M9", 214.000, 135.000], ["M9", 214.000, 138.500], ["M9", 214.000, 142.000],
  ["M9", 214.000, 145.500], ["M9", 214.000, 149.000], ["M9", 274.000, 135.000], ["M9", 274.000, 138.500],
  ["M9", 274.000, 142.000], ["M9", 274.000, 145.500], ["M9", 274.000, 149.000], ["M9", 264.000, 135.000],
  ["M9", 264.000, 138.500], ["M9", 264.000, 142.000], ["M9", 264.000, 145.500], ["M9", 264.000, 149.000],
  ["M9", 324.000, 135.000], ["M9", 324.000, 138.500], ["M9", 324.000, 142.000], ["M9", 324.000, 145.500],
  ["M9", 324.000, 149.000], ["M9", 314.000, 135.000], ["M9", 314.000, 138.500], ["M9", 314.000, 142.000],
  ["M9", 314.000, 145.500], ["M9", 314.000, 149.000], ["M9", 374.000, 135.000], ["M9", 374.000, 138.500],
  ["M9", 374.000, 142.000], ["M9", 374.000, 145.500], ["M9", 374.000, 149.000], ["M9", 364.000, 135.000],
  ["M9", 364.000, 138.500], ["M9", 364.000, 142.000], ["M9", 364.000, 145.500], ["M9", 364.000, 149.000],
  ["M9", 424.000, 135.000], ["M9", 424.000, 138.500], ["M9", 424.000, 142.000], ["M9", 424.000, 145.500],
  ["M9", 424.000, 149.000], ["M9", 414.000, 135.000], ["M9", 414.000, 138.500], ["M9", 414.000, 142.000],
  ["M9", 414.000, 145.500], ["M9", 414.000, 149.000], ["M9", 474.000, 135.000], ["M9", 474.000, 138.500],
  ["M9", 474.000, 142.000], ["M9", 474.000, 145.500], ["M9", 474.000, 149.000], ["M9", 464.000, 135.000],
  ["M9", 464.000, 138.500], ["M9", 464.000, 142.000], ["M9", 464.000, 145.500], ["M9", 464.000, 149.000],
  ["M9", 524.000, 135.000], ["M9", 524.000, 138.500], ["M9", 524.000, 142.000], ["M9", 524.000, 145.500],
  ["M9", 524.000, 149.000], ["M9", 514.000, 135.000], ["M9", 514.000, 138.500], ["M9", 514.000, 142.000],
  ["M9", 514.000, 145.500], ["M9", 514.000, 149.000], ["M9", 574.000, 135.000], ["M9", 574.000, 138.500],
  ["M9", 574.000, 142.000], ["M9", 574.000, 145.500], ["M9", 574.000, 149.000], ["M9", 564.000, 135.000],
  ["M9", 564.000, 138.500], ["M9", 564.000, 142.000], ["M9", 564.000, 145.500], ["M9", 564.000, 149.000],
  ["M9", 624.000, 135.000], ["M9", 624.000, 138.500], ["M9", 624.000, 142.000], ["M9", 624.000, 145.500],
  ["M9", 624.000, 149.000], ["M9", 614.000, 135.000], ["M9", 614.000, 138.500], ["M9", 614.000, 142.000],
  ["M9", 614.000, 145.500], ["M9", 614.000, 149.000], ["M9", 674.000, 135.000], ["M9", 674.000, 138.500],
  ["M9", 674.000, 142.000], ["M9", 674.000, 145.500], ["M9", 674.000, 149.000], ["M9", 664.000, 135.000],
  ["M9", 664.000, 138.500], ["M9", 664.000, 142.000], ["M9", 664.000, 145.500], ["M9", 664.000, 149.000],
  ["M9", 724.000, 135.000], ["M9", 724.000, 138.500], ["M9", 724.000, 142.000], ["M9", 724.000, 145.500],
  ["M9", 724.000, 149.000], ["M9", 714.000, 135.000], ["M9", 714.000, 138.500], ["M9", 714.000, 142.000],
  ["M9", 714.000, 145.500], ["M9", 714.000, 149.000], ["M9", 774.000, 135.000], ["M9", 774.000, 138.500],
  ["M9", 774.000, 142.000], ["M9", 774.000, 145.500], ["M9", 774.000, 149.000], ["M9", 764.000, 135.000],
  ["M9", 764.000, 138.500], ["M9", 764.000, 142.000], ["M9", 764.000, 145.500], ["M9", 764.000, 149.000],
  ["M9", 824.000, 135.000], ["M9", 824.000, 138.500], ["M9", 824.000, 142.000], ["M9", 824.000, 145.500],
  ["M9", 824.000, 149.000], ["M9", 814.000, 135.000], ["M9", 814.000, 138.500], ["M9", 814.000, 142.000],
  ["M9", 814.000, 145.500], ["M9", 814.000, 149.000], ["M9", 874.000, 135.000], ["M9", 874.000, 138.500],
  ["M9", 874.000, 142.000], ["M9", 874.000, 145.500], ["M9", 874.000, 149.000], ["M9", 864.000, 135.000],
  ["M9", 864.000, 138.500], ["M9", 864.000, 142.000], ["M9", 864.000, 145.500], ["M9", 864.000, 149.000],
  ["M9", 924.000, 135.000], ["M9", 924.000, 138.500], ["M9", 924.000, 142.000], ["M9", 924.000, 145.500],
  ["M9", 924.000, 149.000], ["M9", 914.000, 135.000], ["M9", 914.000, 138.500], ["M9", 914.000, 142.000],
  ["M9", 914.000, 145.500], ["M9", 914.000, 149.000], ["M9", 974.000, 135.000], ["M9", 974.000, 138.500],
  ["M9", 974.000, 142.000], ["M9", 974.000, 145.500], ["M9", 974.000, 149.000], ["M9", 964.000, 135.000],
  ["M9", 964.000, 138.500], ["M9", 964.000, 142.000], ["M9", 964.000, 145.500], ["M9", 964.000, 149.000],
  ["M9", 1024.000, 135.000], ["M9", 1024.000, 138.500], ["M9", 1024.000, 142.000], ["M9", 1024.000, 145.500],
  ["M9", 1024.000, 149.000], ["M9", 1014.000, 135.000], ["M9", 1014.000, 138.500], ["M9", 1014.000, 142.000],
  ["M9", 1014.000, 145.500], ["M9", 1014.000, 149.000], ["M9", 24.000, 185.000], ["M9", 24.000, 188.500],
  ["M9", 24.000, 192.000], ["M9", 24.000, 195.500], ["M9", 24.000, 199.000], ["M9", 14.000, 185.000],
  ["M9", 14.000, 188.500], ["M9", 14.000, 192.000], ["M9", 14.000, 195.500], ["M9", 14.000, 199.000],
  ["M9", 74.000, 185.000], ["M9", 74.000, 188.500], ["M9", 74.000, 192.000], ["M9", 74.000, 195.500],
  ["M9", 74.000, 199.000], ["M9", 64.000, 185.000], ["M9", 64.000, 188.500], ["M9", 64.000, 192.000],
  ["M9", 64.000, 195.500], ["M9", 64.000, 199.000], ["M9", 124.000, 185.000], ["M9", 124.000, 188.500],
  ["M9", 124.000, 192.000], ["M9", 124.000, 195.500], ["M9", 124.000, 199.000], ["M9", 114.000, 185.000],
  ["M9", 114.000, 188.500], ["M9", 114.000, 192.000], ["M9", 114.000, 195.500], ["M9", 114.000, 199.000],
  ["M9", 174.000, 185.000], ["M9", 174.000, 188.500], ["M9", 174.000, 192.000], ["M9", 174.000, 195.500],
  ["M9", 174.000, 199.000], ["M9", 164.000, 185.000], ["M9", 164.000, 188.500], ["M9", 164.000, 192.000],
  ["M9", 164.000, 195.500], ["M9", 164.000, 199.000], ["M9", 224.000, 185.000], ["M9", 224.000, 188.500],
  ["M9", 224.000, 192.000], ["M9", 224.000, 195.500], ["M9", 224.000, 199.000], ["M9", 214.000, 185.000],
  ["M9", 214.000, 188.500], ["M9", 214.000, 192.000], ["M9", 214.000, 195.500], ["M9", 214.000, 199.000],
  ["M9", 274.000, 185.000], ["M9", 274.000, 188.500], ["M9", 274.000, 192.000], ["M9", 274.000, 195.500],
  ["M9", 274.000, 199.000], ["M9", 264.000, 185.000], ["M9", 264.000, 188.500], ["M9", 264.000, 192.000],
  ["M9", 264.000, 195.500], ["M9", 264.000, 199.000], ["M9", 324.000, 185.000], ["M9", 324.000, 188.500],
  ["M9", 324.000, 192.000], ["M9", 324.000, 195.500], ["M9", 324.000, 199.000], ["M9", 314.000, 185.000],
  ["M9", 314.000, 188.500], ["M9", 314.000, 192.000], ["M9", 314.000, 195.500], ["M9", 314.000, 199.000],
  ["M9", 374.000, 185.000], ["M9", 374.000, 188.500], ["M9", 374.000, 192.000], ["M9", 374.000, 195.500],
  ["M9", 374.000, 199.000], ["M9", 364.000, 185.000], ["M9", 364.000, 188.500], ["M9", 364.000, 192.000],
  ["M9", 364.000, 195.500], ["M9", 364.000, 199.000], ["M9", 424.000, 185.000], ["M9", 424.000, 188.500],
  ["M9", 424.000, 192.000], ["M9", 424.000, 195.500], ["M9", 424.000, 199.000], ["M9", 414.000, 185.000],
  ["M9", 414.000, 188.500], ["M9", 414.000, 192.000], ["M9", 414.000, 195.500], ["M9", 414.000, 199.000],
  ["M9", 474.000, 185.000], ["M9", 474.000, 188.500], ["M9", 474.000, 192.000], ["M9", 474.000, 195.500],
  ["M9", 474.000, 199.000], ["M9", 464.000, 185.000], ["M9", 464.000, 188.500], ["M9", 464.000, 192.000],
  ["M9", 464.000, 195.500], ["M9", 464.000, 199.000], ["M9", 524.000, 185.000], ["M9", 524.000, 188.500],
  ["M9", 524.000, 192.000], ["M9", 524.000, 195.500], ["M9", 524.000, 199.000], ["M9", 514.000, 185.000],
  ["M9", 514.000, 188.500], ["M9", 514.000, 192.000], ["M9", 514.000, 195.500], ["M9", 514.000, 199.000],
  ["M9", 574.000, 185.000], ["M9", 574.000, 188.500], ["M9", 574.000, 192.000], ["M9", 574.000, 195.500],
  ["M9", 574.000, 199.000], ["M9", 564.000, 185.000], ["M9", 564.000, 188.500], ["M9", 564.000, 192.000],
  ["M9", 564.000, 195.500], ["M9", 564.000, 199.000], ["M9", 624.000, 185.000], ["M9", 624.000, 188.500],
  ["M9", 624.000, 192.000], ["M9", 624.000, 195.500], ["M9", 624.000, 199.000], ["M9", 614.000, 185.000],
  ["M9", 614.000, 188.500], ["M9", 614.000, 192.000], ["M9", 614.000, 195.500], ["M9", 614.000, 199.000],
  ["M9", 674.000, 185.000], ["M9", 674.000, 188.500], ["M9", 674.000, 192.000], ["M9", 674.000, 195.500],
  ["M9", 674.000, 199.000], ["M9", 664.000, 185.000], ["M9", 664.000, 188.500], ["M9", 664.000, 192.000],
  ["M9", 664.000, 195.500], ["M9", 664.000, 199.000], ["M9", 724.000, 185.000], ["M9", 724.000, 188.500],
  ["M9", 724.000, 192.000], ["M9", 724.000, 195.500], ["M9", 724.000, 199.000], ["M9", 714.000, 185.000],
  ["M9", 714.000, 188.500], ["M9", 714.000, 192.000], ["M9", 714.000, 195.500], ["M9", 714.000, 199.000],
  ["M9", 774.000, 185.000], ["M9", 774.000, 188.500], ["M9", 774.000, 192.000], ["M9", 774.000, 195.500],
  ["M9", 774.000, 199.000], ["M9", 764.000, 185.000], ["M9", 764.000, 188.500], ["M9", 764.000, 192.000],
  ["M9", 764.000, 195.500], ["M9", 764.000, 199.000], ["M9", 824.000, 185.000], ["M9", 824.000, 188.500],
  ["M9", 824.000, 192.000], ["M9", 824.000, 195.500], ["M9", 824.000, 199.000], ["M9", 814.000, 185.000],
  ["M9", 814.000, 188.500], ["M9", 814.000, 192.000], ["M9", 814.000, 195.500], ["M9", 814.000, 199.000],
  ["M9", 874.000, 185.000], ["M9", 874.000, 188.500], ["M9", 874.000, 192.000], ["M9", 874.000, 195.500],
  ["M9", 874.000, 199.000], ["M9", 864.000, 185.000], ["M9", 864.000, 188.500], ["M9", 864.000, 192.000],
  ["M9", 864.000, 195.500], ["M9", 864.000, 199.000], ["M9", 924.000, 185.000], ["M9", 924.000, 188.500],
  ["M9", 924.000, 192.000], ["M9", 924.000, 195.500], ["M9", 924.000, 199.000], ["M9", 914.000, 185.000],
  ["M9", 914.000, 188.500], ["M9", 914.000, 192.000], ["M9", 914.000, 195.500], ["M9", 914.000, 199.000],
  ["M9", 974.000, 185.000], ["M9", 974.000, 188.500], ["M9", 974.000, 192.000], ["M9", 974.000, 195.500],
  ["M9", 974.000, 199.000], ["M9", 964.000, 185.000], ["M9", 964.000, 188.500], ["M9", 964.000, 192.000],
  ["M9", 964.000, 195.500], ["M9", 964.000, 199.000], ["M9", 1024.000, 185.000], ["M9", 1024.000, 188.500],
  ["M9", 1024.000, 192.000], ["M9", 1024.000, 195.500], ["M9", 1024.000, 199.000], ["M9", 1014.000, 185.000],
  ["M9", 1014.000, 188.500], ["M9", 1014.000, 192.000], ["M9", 1014.000, 195.500], ["M9", 1014.000, 199.000],
  ["M9", 24.000, 235.000], ["M9", 24.000, 238.500], ["M9", 24.000, 242.000], ["M9", 24.000, 245.500],
  ["M9", 24.000, 249.000], ["M9", 14.000, 235.000], ["M9", 14.000, 238.500], ["M9", 14.000, 242.000],
  ["M9", 14.000, 245.500], ["M9", 14.000, 249.000], ["M9", 74.000, 235.000], ["M9", 74.000, 238.500],
  ["M9", 74.000, 242.000], ["M9", 74.000, 245.500], ["M9", 74.000, 249.000], ["M9", 64.000, 235.000],
  ["M9", 64.000, 238.500], ["M9", 64.000, 242.000], ["M9", 64.000, 245.500], ["M9", 64.000, 249.000],
  ["M9", 124.000, 235.000], ["M9", 124.000, 238.500], ["M9", 124.000, 242.000], ["M9", 124.000, 245.500],
  ["M9", 124.000, 249.000], ["M9", 114.000, 235.000], ["M9", 114.000, 238.500], ["M9", 114.000, 242.000],
  ["M9", 114.000, 245.500], ["M9", 114.000, 249.000], ["M9", 174.000, 235.000], ["M9", 174.000, 238.500],
  ["M9", 174.000, 242.000], ["M9", 174.000, 245.500], ["M9", 174.000, 249.000], ["M9", 164.000, 235.000],
  ["M9", 164.000, 238.500], ["M9", 164.000, 242.000], ["M9", 164.000, 245.500], ["M9", 164.000, 249.000],
  ["M9", 224.000, 235.000], ["M9", 224.000, 238.500], ["M9", 224.000, 242.000], ["M9", 224.000, 245.500],
  ["M9", 224.000, 249.000], ["M9", 214.000, 235.000], ["M9", 214.000, 238.500], ["M9", 214.000, 242.000],
  ["M9", 214.000, 245.500], ["M9", 214.000, 249.000], ["M9", 274.000, 235.000], ["M9", 274.000, 238.500],
  ["M9", 274.000, 242.000], ["M9", 274.000, 245.500], ["M9", 274.000, 249.000], ["M9", 264.000, 235.000],
  ["M9", 264.000, 238.500], ["M9", 264.000, 242.000], ["M9", 264.000, 245.500], ["M9", 264.000, 249.000],
  ["M9", 324.000, 235.000], ["M9", 324.000, 238.500], ["M9", 324.000, 242.000], ["M9", 324.000, 245.500],
  ["M9", 324.000, 249.000], ["M9", 314.000, 235.000], ["M9", 314.000, 238.500], ["M9", 314.000, 242.000],
  ["M9", 314.000, 245.500], ["M9", 314.000, 249.000], ["M9", 374.000, 235.000], ["M9", 374.000, 238.500],
  ["M9", 374.000, 242.000], ["M9", 374.000, 245.500], ["M9", 374.000, 249.000], ["M9", 364.000, 235.000],
  ["M9", 364.000, 238.500], ["M9", 364.000, 242.000], ["M9", 364.000, 245.500], ["M9", 364.000, 249.000],
  ["M9", 424.000, 235.000], ["M9", 424.000, 238.500], ["M9", 424.000, 242.000], ["M9", 424.000, 245.500],
  ["M9", 424.000, 249.000], ["M9", 414.000, 235.000], ["M9", 414.000, 238.500], ["M9", 414.000, 242.000],
  ["M9", 414.000, 245.500], ["M9", 414.000, 249.000], ["M9", 474.000, 235.000], ["M9", 474.000, 238.500],
  ["M9", 474.000, 242.000], ["M9", 474.000, 245.500], ["M9", 474.000, 249.000], ["M9", 464.000, 235.000],
  ["M9", 464.000, 238.500], ["M9", 464.000, 242.000], ["M9", 464.000, 245.500], ["M9", 464.000, 249.000],
  ["M9", 524.000, 235.000], ["M9", 524.000, 238.500], ["M9", 524.000, 242.000], ["M9", 524.000, 245.500],
  ["M9", 524.000, 249.000], ["M9", 514.000, 235.000], ["M9", 514.000, 238.500], ["M9", 514.000, 242.000],
  ["M9", 514.000, 245.500], ["M9", 514.000, 249.000], ["M9", 574.000, 235.000], ["M9", 574.000, 238.500],
  ["M9", 574.000, 242.000], ["M9", 574.000, 245.500], ["M9", 574.000, 249.000], ["M9", 564.000, 235.000],
  ["M9", 564.000, 238.500], ["M9", 564.000, 242.000], ["M9", 564.000, 245.500], ["M9", 564.000, 249.000],
  ["M9", 624.000, 235.000], ["M9", 624.000, 238.500], ["M9", 624.000, 242.000], ["M9", 624.000, 245.500],
  ["M9", 624.000, 249.000], ["M9", 614.000, 235.000], ["M9", 614.000, 238.500], ["M9", 614.000, 242.000],
  ["M9", 614.000, 245.500], ["M9", 614.000, 249.000], ["M9", 674.000, 235.000], ["M9", 674.000, 238.500],
  ["M9", 674.000, 242.000], ["M9", 674.000, 245.500], ["M9", 674.000, 249.000], ["M9", 664.000, 235.000],
  ["M9", 664.000, 238.500], ["M9", 664.000, 242.000], ["M9", 664.000, 245.500], ["M9", 664.000, 249.000],
  ["M9", 724.000, 235.000], ["M9", 724.000, 238.500], ["M9", 724.000, 242.000], ["M9", 724.000, 245.500],
  ["M9", 724.000, 249.000], ["M9", 714.000, 235.000], ["M9", 714.000, 238.500], ["M9", 714.000, 242.000],
  ["M9", 714.000, 245.500], ["M9", 714.000, 249.000], ["M9", 774.000, 235.000], ["M9", 774.000, 238.500],
  ["M9", 774.000, 242.000], ["M9", 774.000, 245.500], ["M9", 774.000, 249.000], ["M9", 764.000, 235.000],
  ["M9", 764.000, 238.500], ["M9", 764.000, 242.000], ["M9", 764.000, 245.500], ["M9", 764.000, 249.000],
  ["M9", 824.000, 235.000], ["M9", 824.000, 238.500], ["M9", 824.000, 242.000], ["M9", 824.000, 245.500],
  ["M9", 824.000, 249.000], ["M9", 814.000, 235.000], ["M9", 814.000, 238.500], ["M9", 814.000, 242.000],
  ["M9", 814.000, 245.500], ["M9", 814.000, 249.000], ["M9", 874.000, 235.000], ["M9", 874.000, 238.500],
  ["M9", 874.000, 242.000], ["M9", 874.000, 245.500], ["M9", 874.000, 249.000], ["M9", 864.000, 235.000],
  ["M9", 864.000, 238.500], ["M9", 864.000, 242.000], ["M9", 864.000, 245.500], ["M9", 864.000, 249.000],
  ["M9", 924.000, 235.000], ["M9", 924.000, 238.500], ["M9", 924.000, 242.000], ["M9", 924.000, 245.500],
  ["M9", 924.000, 249.000], ["M9", 914.000, 235.000], ["M9", 914.000, 238.500], ["M9", 914.000, 242.000],
  ["M9", 914.000, 245.500], ["M9", 914.000, 249.000], ["M9", 974.000, 235.000], ["M9", 974.000, 238.500],
  ["M9", 974.000, 242.000], ["M9", 974.000, 245.500], ["M9", 974.000, 249.000], ["M9", 964.000, 235.000],
  ["M9", 964.000, 238.500], ["M9", 964.000, 242.000], ["M9", 964.000, 245.500], ["M9", 964.000, 249.000],
  ["M9", 1024.000, 235.000], ["M9", 1024.000, 238.500], ["M9", 1024.000, 242.000], ["M9", 1024.000, 245.500],
  ["M9", 1024.000, 249.000], ["M9", 1014.000, 235.000], ["M9", 1014.000, 238.500], ["M9", 1014.000, 242.000],
  ["M9", 1014.000, 245.500], ["M9", 1014.000, 249.000],
]

[[coverage.exclude]]
module = "ekf_fma"
text = ["lead >= 7'd75"]
reason = "the exact sum stays below 2^74 (the addend lies below 2^74 with zeros under the product, and the product below 2^48), so its leading one is at bit 73 or lower and the anticipator, which errs by one place at most, never marks bit 75. The clamp only guards the shift"

[[coverage.exclude]]
module = "ekf_microcode"
text = ["default: {age_zero, record_valid, record_fault}"]
reason = "the initialization program probes only causes 1 and 2, the update program only causes 3 to 6, and the cause register clears at each slot start before the program is chosen, so an initialization never meets causes 3 to 7 and an update never meets 1, 2 or 7"

[[coverage.exclude]]
module = "ekf_regfile"
text = ["< WORDS) ? words"]
reason = "the generated microcode reads no register word above 77 and the partition has 80, so no read address below 0x80 takes the zero arm"

[[coverage.exclude]]
module = "ekf_param_copy"
text = ["default: begin"]
reason = "the state register holds nine enumerated codes in four bits, reset and every transition lead only to those codes, and each has its own case item"
