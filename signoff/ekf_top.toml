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
# placed so that each 16 um pad lies over one M9 strap of its net. Written by scripts/bump_sources.py
# from the routed DEF.
# VDD: 126 bumps, 5 points on each M9 stripe under a pad
sources.VDD = [
  ["M9", 14.000, 10.000], ["M9", 14.000, 13.500], ["M9", 14.000, 17.000], ["M9", 14.000, 20.500],
  ["M9", 14.000, 24.000], ["M9", 54.000, 10.000], ["M9", 54.000, 13.500], ["M9", 54.000, 17.000],
  ["M9", 54.000, 20.500], ["M9", 54.000, 24.000], ["M9", 114.000, 10.000], ["M9", 114.000, 13.500],
  ["M9", 114.000, 17.000], ["M9", 114.000, 20.500], ["M9", 114.000, 24.000], ["M9", 154.000, 10.000],
  ["M9", 154.000, 13.500], ["M9", 154.000, 17.000], ["M9", 154.000, 20.500], ["M9", 154.000, 24.000],
  ["M9", 214.000, 10.000], ["M9", 214.000, 13.500], ["M9", 214.000, 17.000], ["M9", 214.000, 20.500],
  ["M9", 214.000, 24.000], ["M9", 254.000, 10.000], ["M9", 254.000, 13.500], ["M9", 254.000, 17.000],
  ["M9", 254.000, 20.500], ["M9", 254.000, 24.000], ["M9", 314.000, 10.000], ["M9", 314.000, 13.500],
  ["M9", 314.000, 17.000], ["M9", 314.000, 20.500], ["M9", 314.000, 24.000], ["M9", 354.000, 10.000],
  ["M9", 354.000, 13.500], ["M9", 354.000, 17.000], ["M9", 354.000, 20.500], ["M9", 354.000, 24.000],
  ["M9", 414.000, 10.000], ["M9", 414.000, 13.500], ["M9", 414.000, 17.000], ["M9", 414.000, 20.500],
  ["M9", 414.000, 24.000], ["M9", 454.000, 10.000], ["M9", 454.000, 13.500], ["M9", 454.000, 17.000],
  ["M9", 454.000, 20.500], ["M9", 454.000, 24.000], ["M9", 514.000, 10.000], ["M9", 514.000, 13.500],
  ["M9", 514.000, 17.000], ["M9", 514.000, 20.500], ["M9", 514.000, 24.000], ["M9", 554.000, 10.000],
  ["M9", 554.000, 13.500], ["M9", 554.000, 17.000], ["M9", 554.000, 20.500], ["M9", 554.000, 24.000],
  ["M9", 614.000, 10.000], ["M9", 614.000, 13.500], ["M9", 614.000, 17.000], ["M9", 614.000, 20.500],
  ["M9", 614.000, 24.000], ["M9", 654.000, 10.000], ["M9", 654.000, 13.500], ["M9", 654.000, 17.000],
  ["M9", 654.000, 20.500], ["M9", 654.000, 24.000], ["M9", 714.000, 10.000], ["M9", 714.000, 13.500],
  ["M9", 714.000, 17.000], ["M9", 714.000, 20.500], ["M9", 714.000, 24.000], ["M9", 754.000, 10.000],
  ["M9", 754.000, 13.500], ["M9", 754.000, 17.000], ["M9", 754.000, 20.500], ["M9", 754.000, 24.000],
  ["M9", 814.000, 10.000], ["M9", 814.000, 13.500], ["M9", 814.000, 17.000], ["M9", 814.000, 20.500],
  ["M9", 814.000, 24.000], ["M9", 854.000, 10.000], ["M9", 854.000, 13.500], ["M9", 854.000, 17.000],
  ["M9", 854.000, 20.500], ["M9", 854.000, 24.000], ["M9", 914.000, 10.000], ["M9", 914.000, 13.500],
  ["M9", 914.000, 17.000], ["M9", 914.000, 20.500], ["M9", 914.000, 24.000], ["M9", 954.000, 10.000],
  ["M9", 954.000, 13.500], ["M9", 954.000, 17.000], ["M9", 954.000, 20.500], ["M9", 954.000, 24.000],
  ["M9", 1014.000, 10.000], ["M9", 1014.000, 13.500], ["M9", 1014.000, 17.000], ["M9", 1014.000, 20.500],
  ["M9", 1014.000, 24.000], ["M9", 14.000, 60.000], ["M9", 14.000, 63.500], ["M9", 14.000, 67.000],
  ["M9", 14.000, 70.500], ["M9", 14.000, 74.000], ["M9", 54.000, 60.000], ["M9", 54.000, 63.500],
  ["M9", 54.000, 67.000], ["M9", 54.000, 70.500], ["M9", 54.000, 74.000], ["M9", 114.000, 60.000],
  ["M9", 114.000, 63.500], ["M9", 114.000, 67.000], ["M9", 114.000, 70.500], ["M9", 114.000, 74.000],
  ["M9", 154.000, 60.000], ["M9", 154.000, 63.500], ["M9", 154.000, 67.000], ["M9", 154.000, 70.500],
  ["M9", 154.000, 74.000], ["M9", 214.000, 60.000], ["M9", 214.000, 63.500], ["M9", 214.000, 67.000],
  ["M9", 214.000, 70.500], ["M9", 214.000, 74.000], ["M9", 254.000, 60.000], ["M9", 254.000, 63.500],
  ["M9", 254.000, 67.000], ["M9", 254.000, 70.500], ["M9", 254.000, 74.000], ["M9", 314.000, 60.000],
  ["M9", 314.000, 63.500], ["M9", 314.000, 67.000], ["M9", 314.000, 70.500], ["M9", 314.000, 74.000],
  ["M9", 354.000, 60.000], ["M9", 354.000, 63.500], ["M9", 354.000, 67.000], ["M9", 354.000, 70.500],
  ["M9", 354.000, 74.000], ["M9", 414.000, 60.000], ["M9", 414.000, 63.500], ["M9", 414.000, 67.000],
  ["M9", 414.000, 70.500], ["M9", 414.000, 74.000], ["M9", 454.000, 60.000], ["M9", 454.000, 63.500],
  ["M9", 454.000, 67.000], ["M9", 454.000, 70.500], ["M9", 454.000, 74.000], ["M9", 514.000, 60.000],
  ["M9", 514.000, 63.500], ["M9", 514.000, 67.000], ["M9", 514.000, 70.500], ["M9", 514.000, 74.000],
  ["M9", 554.000, 60.000], ["M9", 554.000, 63.500], ["M9", 554.000, 67.000], ["M9", 554.000, 70.500],
  ["M9", 554.000, 74.000], ["M9", 614.000, 60.000], ["M9", 614.000, 63.500], ["M9", 614.000, 67.000],
  ["M9", 614.000, 70.500], ["M9", 614.000, 74.000], ["M9", 654.000, 60.000], ["M9", 654.000, 63.500],
  ["M9", 654.000, 67.000], ["M9", 654.000, 70.500], ["M9", 654.000, 74.000], ["M9", 714.000, 60.000],
  ["M9", 714.000, 63.500], ["M9", 714.000, 67.000], ["M9", 714.000, 70.500], ["M9", 714.000, 74.000],
  ["M9", 754.000, 60.000], ["M9", 754.000, 63.500], ["M9", 754.000, 67.000], ["M9", 754.000, 70.500],
  ["M9", 754.000, 74.000], ["M9", 814.000, 60.000], ["M9", 814.000, 63.500], ["M9", 814.000, 67.000],
  ["M9", 814.000, 70.500], ["M9", 814.000, 74.000], ["M9", 854.000, 60.000], ["M9", 854.000, 63.500],
  ["M9", 854.000, 67.000], ["M9", 854.000, 70.500], ["M9", 854.000, 74.000], ["M9", 914.000, 60.000],
  ["M9", 914.000, 63.500], ["M9", 914.000, 67.000], ["M9", 914.000, 70.500], ["M9", 914.000, 74.000],
  ["M9", 954.000, 60.000], ["M9", 954.000, 63.500], ["M9", 954.000, 67.000], ["M9", 954.000, 70.500],
  ["M9", 954.000, 74.000], ["M9", 1014.000, 60.000], ["M9", 1014.000, 63.500], ["M9", 1014.000, 67.000],
  ["M9", 1014.000, 70.500], ["M9", 1014.000, 74.000], ["M9", 14.000, 110.000], ["M9", 14.000, 113.500],
  ["M9", 14.000, 117.000], ["M9", 14.000, 120.500], ["M9", 14.000, 124.000], ["M9", 54.000, 110.000],
  ["M9", 54.000, 113.500], ["M9", 54.000, 117.000], ["M9", 54.000, 120.500], ["M9", 54.000, 124.000],
  ["M9", 114.000, 110.000], ["M9", 114.000, 113.500], ["M9", 114.000, 117.000], ["M9", 114.000, 120.500],
  ["M9", 114.000, 124.000], ["M9", 154.000, 110.000], ["M9", 154.000, 113.500], ["M9", 154.000, 117.000],
  ["M9", 154.000, 120.500], ["M9", 154.000, 124.000], ["M9", 214.000, 110.000], ["M9", 214.000, 113.500],
  ["M9", 214.000, 117.000], ["M9", 214.000, 120.500], ["M9", 214.000, 124.000], ["M9", 254.000, 110.000],
  ["M9", 254.000, 113.500], ["M9", 254.000, 117.000], ["M9", 254.000, 120.500], ["M9", 254.000, 124.000],
  ["M9", 314.000, 110.000], ["M9", 314.000, 113.500], ["M9", 314.000, 117.000], ["M9", 314.000, 120.500],
  ["M9", 314.000, 124.000], ["M9", 354.000, 110.000], ["M9", 354.000, 113.500], ["M9", 354.000, 117.000],
  ["M9", 354.000, 120.500], ["M9", 354.000, 124.000], ["M9", 414.000, 110.000], ["M9", 414.000, 113.500],
  ["M9", 414.000, 117.000], ["M9", 414.000, 120.500], ["M9", 414.000, 124.000], ["M9", 454.000, 110.000],
  ["M9", 454.000, 113.500], ["M9", 454.000, 117.000], ["M9", 454.000, 120.500], ["M9", 454.000, 124.000],
  ["M9", 514.000, 110.000], ["M9", 514.000, 113.500], ["M9", 514.000, 117.000], ["M9", 514.000, 120.500],
  ["M9", 514.000, 124.000], ["M9", 554.000, 110.000], ["M9", 554.000, 113.500], ["M9", 554.000, 117.000],
  ["M9", 554.000, 120.500], ["M9", 554.000, 124.000], ["M9", 614.000, 110.000], ["M9", 614.000, 113.500],
  ["M9", 614.000, 117.000], ["M9", 614.000, 120.500], ["M9", 614.000, 124.000], ["M9", 654.000, 110.000],
  ["M9", 654.000, 113.500], ["M9", 654.000, 117.000], ["M9", 654.000, 120.500], ["M9", 654.000, 124.000],
  ["M9", 714.000, 110.000], ["M9", 714.000, 113.500], ["M9", 714.000, 117.000], ["M9", 714.000, 120.500],
  ["M9", 714.000, 124.000], ["M9", 754.000, 110.000], ["M9", 754.000, 113.500], ["M9", 754.000, 117.000],
  ["M9", 754.000, 120.500], ["M9", 754.000, 124.000], ["M9", 814.000, 110.000], ["M9", 814.000, 113.500],
  ["M9", 814.000, 117.000], ["M9", 814.000, 120.500], ["M9", 814.000, 124.000], ["M9", 854.000, 110.000],
  ["M9", 854.000, 113.500], ["M9", 854.000, 117.000], ["M9", 854.000, 120.500], ["M9", 854.000, 124.000],
  ["M9", 914.000, 110.000], ["M9", 914.000, 113.500], ["M9", 914.000, 117.000], ["M9", 914.000, 120.500],
  ["M9", 914.000, 124.000], ["M9", 954.000, 110.000], ["M9", 954.000, 113.500], ["M9", 954.000, 117.000],
  ["M9", 954.000, 120.500], ["M9", 954.000, 124.000], ["M9", 1014.000, 110.000], ["M9", 1014.000, 113.500],
  ["M9", 1014.000, 117.000], ["M9", 1014.000, 120.500], ["M9", 1014.000, 124.000], ["M9", 14.000, 160.000],
  ["M9", 14.000, 163.500], ["M9", 14.000, 167.000], ["M9", 14.000, 170.500], ["M9", 14.000, 174.000],
  ["M9", 54.000, 160.000], ["M9", 54.000, 163.500], ["M9", 54.000, 167.000], ["M9", 54.000, 170.500],
  ["M9", 54.000, 174.000], ["M9", 114.000, 160.000], ["M9", 114.000, 163.500], ["M9", 114.000, 167.000],
  ["M9", 114.000, 170.500], ["M9", 114.000, 174.000], ["M9", 154.000, 160.000], ["M9", 154.000, 163.500],
  ["M9", 154.000, 167.000], ["M9", 154.000, 170.500], ["M9", 154.000, 174.000], ["M9", 214.000, 160.000],
  ["M9", 214.000, 163.500], ["M9", 214.000, 167.000], ["M9", 214.000, 170.500], ["M9", 214.000, 174.000],
  ["M9", 254.000, 160.000], ["M9", 254.000, 163.500], ["M9", 254.000, 167.000], ["M9", 254.000, 170.500],
  ["M9", 254.000, 174.000], ["M9", 314.000, 160.000], ["M9", 314.000, 163.500], ["M9", 314.000, 167.000],
  ["M9", 314.000, 170.500], ["M9", 314.000, 174.000], ["M9", 354.000, 160.000], ["M9", 354.000, 163.500],
  ["M9", 354.000, 167.000], ["M9", 354.000, 170.500], ["M9", 354.000, 174.000], ["M9", 414.000, 160.000],
  ["M9", 414.000, 163.500], ["M9", 414.000, 167.000], ["M9", 414.000, 170.500], ["M9", 414.000, 174.000],
  ["M9", 454.000, 160.000], ["M9", 454.000, 163.500], ["M9", 454.000, 167.000], ["M9", 454.000, 170.500],
  ["M9", 454.000, 174.000], ["M9", 514.000, 160.000], ["M9", 514.000, 163.500], ["M9", 514.000, 167.000],
  ["M9", 514.000, 170.500], ["M9", 514.000, 174.000], ["M9", 554.000, 160.000], ["M9", 554.000, 163.500],
  ["M9", 554.000, 167.000], ["M9", 554.000, 170.500], ["M9", 554.000, 174.000], ["M9", 614.000, 160.000],
  ["M9", 614.000, 163.500], ["M9", 614.000, 167.000], ["M9", 614.000, 170.500], ["M9", 614.000, 174.000],
  ["M9", 654.000, 160.000], ["M9", 654.000, 163.500], ["M9", 654.000, 167.000], ["M9", 654.000, 170.500],
  ["M9", 654.000, 174.000], ["M9", 714.000, 160.000], ["M9", 714.000, 163.500], ["M9", 714.000, 167.000],
  ["M9", 714.000, 170.500], ["M9", 714.000, 174.000], ["M9", 754.000, 160.000], ["M9", 754.000, 163.500],
  ["M9", 754.000, 167.000], ["M9", 754.000, 170.500], ["M9", 754.000, 174.000], ["M9", 814.000, 160.000],
  ["M9", 814.000, 163.500], ["M9", 814.000, 167.000], ["M9", 814.000, 170.500], ["M9", 814.000, 174.000],
  ["M9", 854.000, 160.000], ["M9", 854.000, 163.500], ["M9", 854.000, 167.000], ["M9", 854.000, 170.500],
  ["M9", 854.000, 174.000], ["M9", 914.000, 160.000], ["M9", 914.000, 163.500], ["M9", 914.000, 167.000],
  ["M9", 914.000, 170.500], ["M9", 914.000, 174.000], ["M9", 954.000, 160.000], ["M9", 954.000, 163.500],
  ["M9", 954.000, 167.000], ["M9", 954.000, 170.500], ["M9", 954.000, 174.000], ["M9", 1014.000, 160.000],
  ["M9", 1014.000, 163.500], ["M9", 1014.000, 167.000], ["M9", 1014.000, 170.500], ["M9", 1014.000, 174.000],
  ["M9", 14.000, 210.000], ["M9", 14.000, 213.500], ["M9", 14.000, 217.000], ["M9", 14.000, 220.500],
  ["M9", 14.000, 224.000], ["M9", 54.000, 210.000], ["M9", 54.000, 213.500], ["M9", 54.000, 217.000],
  ["M9", 54.000, 220.500], ["M9", 54.000, 224.000], ["M9", 114.000, 210.000], ["M9", 114.000, 213.500],
  ["M9", 114.000, 217.000], ["M9", 114.000, 220.500], ["M9", 114.000, 224.000], ["M9", 154.000, 210.000],
  ["M9", 154.000, 213.500], ["M9", 154.000, 217.000], ["M9", 154.000, 220.500], ["M9", 154.000, 224.000],
  ["M9", 214.000, 210.000], ["M9", 214.000, 213.500], ["M9", 214.000, 217.000], ["M9", 214.000, 220.500],
  ["M9", 214.000, 224.000], ["M9", 254.000, 210.000], ["M9", 254.000, 213.500], ["M9", 254.000, 217.000],
  ["M9", 254.000, 220.500], ["M9", 254.000, 224.000], ["M9", 314.000, 210.000], ["M9", 314.000, 213.500],
  ["M9", 314.000, 217.000], ["M9", 314.000, 220.500], ["M9", 314.000, 224.000], ["M9", 354.000, 210.000],
  ["M9", 354.000, 213.500], ["M9", 354.000, 217.000], ["M9", 354.000, 220.500], ["M9", 354.000, 224.000],
  ["M9", 414.000, 210.000], ["M9", 414.000, 213.500], ["M9", 414.000, 217.000], ["M9", 414.000, 220.500],
  ["M9", 414.000, 224.000], ["M9", 454.000, 210.000], ["M9", 454.000, 213.500], ["M9", 454.000, 217.000],
  ["M9", 454.000, 220.500], ["M9", 454.000, 224.000], ["M9", 514.000, 210.000], ["M9", 514.000, 213.500],
  ["M9", 514.000, 217.000], ["M9", 514.000, 220.500], ["M9", 514.000, 224.000], ["M9", 554.000, 210.000],
  ["M9", 554.000, 213.500], ["M9", 554.000, 217.000], ["M9", 554.000, 220.500], ["M9", 554.000, 224.000],
  ["M9", 614.000, 210.000], ["M9", 614.000, 213.500], ["M9", 614.000, 217.000], ["M9", 614.000, 220.500],
  ["M9", 614.000, 224.000], ["M9", 654.000, 210.000], ["M9", 654.000, 213.500], ["M9", 654.000, 217.000],
  ["M9", 654.000, 220.500], ["M9", 654.000, 224.000], ["M9", 714.000, 210.000], ["M9", 714.000, 213.500],
  ["M9", 714.000, 217.000], ["M9", 714.000, 220.500], ["M9", 714.000, 224.000], ["M9", 754.000, 210.000],
  ["M9", 754.000, 213.500], ["M9", 754.000, 217.000], ["M9", 754.000, 220.500], ["M9", 754.000, 224.000],
  ["M9", 814.000, 210.000], ["M9", 814.000, 213.500], ["M9", 814.000, 217.000], ["M9", 814.000, 220.500],
  ["M9", 814.000, 224.000], ["M9", 854.000, 210.000], ["M9", 854.000, 213.500], ["M9", 854.000, 217.000],
  ["M9", 854.000, 220.500], ["M9", 854.000, 224.000], ["M9", 914.000, 210.000], ["M9", 914.000, 213.500],
  ["M9", 914.000, 217.000], ["M9", 914.000, 220.500], ["M9", 914.000, 224.000], ["M9", 954.000, 210.000],
  ["M9", 954.000, 213.500], ["M9", 954.000, 217.000], ["M9", 954.000, 220.500], ["M9", 954.000, 224.000],
  ["M9", 1014.000, 210.000], ["M9", 1014.000, 213.500], ["M9", 1014.000, 217.000], ["M9", 1014.000, 220.500],
  ["M9", 1014.000, 224.000], ["M9", 14.000, 260.000], ["M9", 14.000, 263.500], ["M9", 14.000, 267.000],
  ["M9", 14.000, 270.500], ["M9", 14.000, 274.000], ["M9", 54.000, 260.000], ["M9", 54.000, 263.500],
  ["M9", 54.000, 267.000], ["M9", 54.000, 270.500], ["M9", 54.000, 274.000], ["M9", 114.000, 260.000],
  ["M9", 114.000, 263.500], ["M9", 114.000, 267.000], ["M9", 114.000, 270.500], ["M9", 114.000, 274.000],
  ["M9", 154.000, 260.000], ["M9", 154.000, 263.500], ["M9", 154.000, 267.000], ["M9", 154.000, 270.500],
  ["M9", 154.000, 274.000], ["M9", 214.000, 260.000], ["M9", 214.000, 263.500], ["M9", 214.000, 267.000],
  ["M9", 214.000, 270.500], ["M9", 214.000, 274.000], ["M9", 254.000, 260.000], ["M9", 254.000, 263.500],
  ["M9", 254.000, 267.000], ["M9", 254.000, 270.500], ["M9", 254.000, 274.000], ["M9", 314.000, 260.000],
  ["M9", 314.000, 263.500], ["M9", 314.000, 267.000], ["M9", 314.000, 270.500], ["M9", 314.000, 274.000],
  ["M9", 354.000, 260.000], ["M9", 354.000, 263.500], ["M9", 354.000, 267.000], ["M9", 354.000, 270.500],
  ["M9", 354.000, 274.000], ["M9", 414.000, 260.000], ["M9", 414.000, 263.500], ["M9", 414.000, 267.000],
  ["M9", 414.000, 270.500], ["M9", 414.000, 274.000], ["M9", 454.000, 260.000], ["M9", 454.000, 263.500],
  ["M9", 454.000, 267.000], ["M9", 454.000, 270.500], ["M9", 454.000, 274.000], ["M9", 514.000, 260.000],
  ["M9", 514.000, 263.500], ["M9", 514.000, 267.000], ["M9", 514.000, 270.500], ["M9", 514.000, 274.000],
  ["M9", 554.000, 260.000], ["M9", 554.000, 263.500], ["M9", 554.000, 267.000], ["M9", 554.000, 270.500],
  ["M9", 554.000, 274.000], ["M9", 614.000, 260.000], ["M9", 614.000, 263.500], ["M9", 614.000, 267.000],
  ["M9", 614.000, 270.500], ["M9", 614.000, 274.000], ["M9", 654.000, 260.000], ["M9", 654.000, 263.500],
  ["M9", 654.000, 267.000], ["M9", 654.000, 270.500], ["M9", 654.000, 274.000], ["M9", 714.000, 260.000],
  ["M9", 714.000, 263.500], ["M9", 714.000, 267.000], ["M9", 714.000, 270.500], ["M9", 714.000, 274.000],
  ["M9", 754.000, 260.000], ["M9", 754.000, 263.500], ["M9", 754.000, 267.000], ["M9", 754.000, 270.500],
  ["M9", 754.000, 274.000], ["M9", 814.000, 260.000], ["M9", 814.000, 263.500], ["M9", 814.000, 267.000],
  ["M9", 814.000, 270.500], ["M9", 814.000, 274.000], ["M9", 854.000, 260.000], ["M9", 854.000, 263.500],
  ["M9", 854.000, 267.000], ["M9", 854.000, 270.500], ["M9", 854.000, 274.000], ["M9", 914.000, 260.000],
  ["M9", 914.000, 263.500], ["M9", 914.000, 267.000], ["M9", 914.000, 270.500], ["M9", 914.000, 274.000],
  ["M9", 954.000, 260.000], ["M9", 954.000, 263.500], ["M9", 954.000, 267.000], ["M9", 954.000, 270.500],
  ["M9", 954.000, 274.000], ["M9", 1014.000, 260.000], ["M9", 1014.000, 263.500], ["M9", 1014.000, 267.000],
  ["M9", 1014.000, 270.500], ["M9", 1014.000, 274.000],
]
# VSS: 105 bumps, 5 points on each M9 stripe under a pad
sources.VSS = [
  ["M9", 24.000, 35.000], ["M9", 24.000, 38.500], ["M9", 24.000, 42.000], ["M9", 24.000, 45.500],
  ["M9", 24.000, 49.000], ["M9", 64.000, 35.000], ["M9", 64.000, 38.500], ["M9", 64.000, 42.000],
  ["M9", 64.000, 45.500], ["M9", 64.000, 49.000], ["M9", 124.000, 35.000], ["M9", 124.000, 38.500],
  ["M9", 124.000, 42.000], ["M9", 124.000, 45.500], ["M9", 124.000, 49.000], ["M9", 164.000, 35.000],
  ["M9", 164.000, 38.500], ["M9", 164.000, 42.000], ["M9", 164.000, 45.500], ["M9", 164.000, 49.000],
  ["M9", 224.000, 35.000], ["M9", 224.000, 38.500], ["M9", 224.000, 42.000], ["M9", 224.000, 45.500],
  ["M9", 224.000, 49.000], ["M9", 264.000, 35.000], ["M9", 264.000, 38.500], ["M9", 264.000, 42.000],
  ["M9", 264.000, 45.500], ["M9", 264.000, 49.000], ["M9", 324.000, 35.000], ["M9", 324.000, 38.500],
  ["M9", 324.000, 42.000], ["M9", 324.000, 45.500], ["M9", 324.000, 49.000], ["M9", 364.000, 35.000],
  ["M9", 364.000, 38.500], ["M9", 364.000, 42.000], ["M9", 364.000, 45.500], ["M9", 364.000, 49.000],
  ["M9", 424.000, 35.000], ["M9", 424.000, 38.500], ["M9", 424.000, 42.000], ["M9", 424.000, 45.500],
  ["M9", 424.000, 49.000], ["M9", 464.000, 35.000], ["M9", 464.000, 38.500], ["M9", 464.000, 42.000],
  ["M9", 464.000, 45.500], ["M9", 464.000, 49.000], ["M9", 518.436, 35.000], ["M9", 518.436, 38.500],
  ["M9", 518.436, 42.000], ["M9", 518.436, 45.500], ["M9", 518.436, 49.000], ["M9", 524.000, 35.000],
  ["M9", 524.000, 38.500], ["M9", 524.000, 42.000], ["M9", 524.000, 45.500], ["M9", 524.000, 49.000],
  ["M9", 564.000, 35.000], ["M9", 564.000, 38.500], ["M9", 564.000, 42.000], ["M9", 564.000, 45.500],
  ["M9", 564.000, 49.000], ["M9", 624.000, 35.000], ["M9", 624.000, 38.500], ["M9", 624.000, 42.000],
  ["M9", 624.000, 45.500], ["M9", 624.000, 49.000], ["M9", 664.000, 35.000], ["M9", 664.000, 38.500],
  ["M9", 664.000, 42.000], ["M9", 664.000, 45.500], ["M9", 664.000, 49.000], ["M9", 724.000, 35.000],
  ["M9", 724.000, 38.500], ["M9", 724.000, 42.000], ["M9", 724.000, 45.500], ["M9", 724.000, 49.000],
  ["M9", 764.000, 35.000], ["M9", 764.000, 38.500], ["M9", 764.000, 42.000], ["M9", 764.000, 45.500],
  ["M9", 764.000, 49.000], ["M9", 824.000, 35.000], ["M9", 824.000, 38.500], ["M9", 824.000, 42.000],
  ["M9", 824.000, 45.500], ["M9", 824.000, 49.000], ["M9", 864.000, 35.000], ["M9", 864.000, 38.500],
  ["M9", 864.000, 42.000], ["M9", 864.000, 45.500], ["M9", 864.000, 49.000], ["M9", 924.000, 35.000],
  ["M9", 924.000, 38.500], ["M9", 924.000, 42.000], ["M9", 924.000, 45.500], ["M9", 924.000, 49.000],
  ["M9", 964.000, 35.000], ["M9", 964.000, 38.500], ["M9", 964.000, 42.000], ["M9", 964.000, 45.500],
  ["M9", 964.000, 49.000], ["M9", 1024.000, 35.000], ["M9", 1024.000, 38.500], ["M9", 1024.000, 42.000],
  ["M9", 1024.000, 45.500], ["M9", 1024.000, 49.000], ["M9", 24.000, 85.000], ["M9", 24.000, 88.500],
  ["M9", 24.000, 92.000], ["M9", 24.000, 95.500], ["M9", 24.000, 99.000], ["M9", 64.000, 85.000],
  ["M9", 64.000, 88.500], ["M9", 64.000, 92.000], ["M9", 64.000, 95.500], ["M9", 64.000, 99.000],
  ["M9", 124.000, 85.000], ["M9", 124.000, 88.500], ["M9", 124.000, 92.000], ["M9", 124.000, 95.500],
  ["M9", 124.000, 99.000], ["M9", 164.000, 85.000], ["M9", 164.000, 88.500], ["M9", 164.000, 92.000],
  ["M9", 164.000, 95.500], ["M9", 164.000, 99.000], ["M9", 224.000, 85.000], ["M9", 224.000, 88.500],
  ["M9", 224.000, 92.000], ["M9", 224.000, 95.500], ["M9", 224.000, 99.000], ["M9", 264.000, 85.000],
  ["M9", 264.000, 88.500], ["M9", 264.000, 92.000], ["M9", 264.000, 95.500], ["M9", 264.000, 99.000],
  ["M9", 324.000, 85.000], ["M9", 324.000, 88.500], ["M9", 324.000, 92.000], ["M9", 324.000, 95.500],
  ["M9", 324.000, 99.000], ["M9", 364.000, 85.000], ["M9", 364.000, 88.500], ["M9", 364.000, 92.000],
  ["M9", 364.000, 95.500], ["M9", 364.000, 99.000], ["M9", 424.000, 85.000], ["M9", 424.000, 88.500],
  ["M9", 424.000, 92.000], ["M9", 424.000, 95.500], ["M9", 424.000, 99.000], ["M9", 464.000, 85.000],
  ["M9", 464.000, 88.500], ["M9", 464.000, 92.000], ["M9", 464.000, 95.500], ["M9", 464.000, 99.000],
  ["M9", 518.436, 85.000], ["M9", 518.436, 88.500], ["M9", 518.436, 92.000], ["M9", 518.436, 95.500],
  ["M9", 518.436, 99.000], ["M9", 524.000, 85.000], ["M9", 524.000, 88.500], ["M9", 524.000, 92.000],
  ["M9", 524.000, 95.500], ["M9", 524.000, 99.000], ["M9", 564.000, 85.000], ["M9", 564.000, 88.500],
  ["M9", 564.000, 92.000], ["M9", 564.000, 95.500], ["M9", 564.000, 99.000], ["M9", 624.000, 85.000],
  ["M9", 624.000, 88.500], ["M9", 624.000, 92.000], ["M9", 624.000, 95.500], ["M9", 624.000, 99.000],
  ["M9", 664.000, 85.000], ["M9", 664.000, 88.500], ["M9", 664.000, 92.000], ["M9", 664.000, 95.500],
  ["M9", 664.000, 99.000], ["M9", 724.000, 85.000], ["M9", 724.000, 88.500], ["M9", 724.000, 92.000],
  ["M9", 724.000, 95.500], ["M9", 724.000, 99.000], ["M9", 764.000, 85.000], ["M9", 764.000, 88.500],
  ["M9", 764.000, 92.000], ["M9", 764.000, 95.500], ["M9", 764.000, 99.000], ["M9", 824.000, 85.000],
  ["M9", 824.000, 88.500], ["M9", 824.000, 92.000], ["M9", 824.000, 95.500], ["M9", 824.000, 99.000],
  ["M9", 864.000, 85.000], ["M9", 864.000, 88.500], ["M9", 864.000, 92.000], ["M9", 864.000, 95.500],
  ["M9", 864.000, 99.000], ["M9", 924.000, 85.000], ["M9", 924.000, 88.500], ["M9", 924.000, 92.000],
  ["M9", 924.000, 95.500], ["M9", 924.000, 99.000], ["M9", 964.000, 85.000], ["M9", 964.000, 88.500],
  ["M9", 964.000, 92.000], ["M9", 964.000, 95.500], ["M9", 964.000, 99.000], ["M9", 1024.000, 85.000],
  ["M9", 1024.000, 88.500], ["M9", 1024.000, 92.000], ["M9", 1024.000, 95.500], ["M9", 1024.000, 99.000],
  ["M9", 24.000, 135.000], ["M9", 24.000, 138.500], ["M9", 24.000, 142.000], ["M9", 24.000, 145.500],
  ["M9", 24.000, 149.000], ["M9", 64.000, 135.000], ["M9", 64.000, 138.500], ["M9", 64.000, 142.000],
  ["M9", 64.000, 145.500], ["M9", 64.000, 149.000], ["M9", 124.000, 135.000], ["M9", 124.000, 138.500],
  ["M9", 124.000, 142.000], ["M9", 124.000, 145.500], ["M9", 124.000, 149.000], ["M9", 164.000, 135.000],
  ["M9", 164.000, 138.500], ["M9", 164.000, 142.000], ["M9", 164.000, 145.500], ["M9", 164.000, 149.000],
  ["M9", 224.000, 135.000], ["M9", 224.000, 138.500], ["M9", 224.000, 142.000], ["M9", 224.000, 145.500],
  ["M9", 224.000, 149.000], ["M9", 264.000, 135.000], ["M9", 264.000, 138.500], ["M9", 264.000, 142.000],
  ["M9", 264.000, 145.500], ["M9", 264.000, 149.000], ["M9", 324.000, 135.000], ["M9", 324.000, 138.500],
  ["M9", 324.000, 142.000], ["M9", 324.000, 145.500], ["M9", 324.000, 149.000], ["M9", 364.000, 135.000],
  ["M9", 364.000, 138.500], ["M9", 364.000, 142.000], ["M9", 364.000, 145.500], ["M9", 364.000, 149.000],
  ["M9", 424.000, 135.000], ["M9", 424.000, 138.500], ["M9", 424.000, 142.000], ["M9", 424.000, 145.500],
  ["M9", 424.000, 149.000], ["M9", 464.000, 135.000], ["M9", 464.000, 138.500], ["M9", 464.000, 142.000],
  ["M9", 464.000, 145.500], ["M9", 464.000, 149.000], ["M9", 518.436, 135.000], ["M9", 518.436, 138.500],
  ["M9", 518.436, 142.000], ["M9", 518.436, 145.500], ["M9", 518.436, 149.000], ["M9", 524.000, 135.000],
  ["M9", 524.000, 138.500], ["M9", 524.000, 142.000], ["M9", 524.000, 145.500], ["M9", 524.000, 149.000],
  ["M9", 564.000, 135.000], ["M9", 564.000, 138.500], ["M9", 564.000, 142.000], ["M9", 564.000, 145.500],
  ["M9", 564.000, 149.000], ["M9", 624.000, 135.000], ["M9", 624.000, 138.500], ["M9", 624.000, 142.000],
  ["M9", 624.000, 145.500], ["M9", 624.000, 149.000], ["M9", 664.000, 135.000], ["M9", 664.000, 138.500],
  ["M9", 664.000, 142.000], ["M9", 664.000, 145.500], ["M9", 664.000, 149.000], ["M9", 724.000, 135.000],
  ["M9", 724.000, 138.500], ["M9", 724.000, 142.000], ["M9", 724.000, 145.500], ["M9", 724.000, 149.000],
  ["M9", 764.000, 135.000], ["M9", 764.000, 138.500], ["M9", 764.000, 142.000], ["M9", 764.000, 145.500],
  ["M9", 764.000, 149.000], ["M9", 824.000, 135.000], ["M9", 824.000, 138.500], ["M9", 824.000, 142.000],
  ["M9", 824.000, 145.500], ["M9", 824.000, 149.000], ["M9", 864.000, 135.000], ["M9", 864.000, 138.500],
  ["M9", 864.000, 142.000], ["M9", 864.000, 145.500], ["M9", 864.000, 149.000], ["M9", 924.000, 135.000],
  ["M9", 924.000, 138.500], ["M9", 924.000, 142.000], ["M9", 924.000, 145.500], ["M9", 924.000, 149.000],
  ["M9", 964.000, 135.000], ["M9", 964.000, 138.500], ["M9", 964.000, 142.000], ["M9", 964.000, 145.500],
  ["M9", 964.000, 149.000], ["M9", 1024.000, 135.000], ["M9", 1024.000, 138.500], ["M9", 1024.000, 142.000],
  ["M9", 1024.000, 145.500], ["M9", 1024.000, 149.000], ["M9", 24.000, 185.000], ["M9", 24.000, 188.500],
  ["M9", 24.000, 192.000], ["M9", 24.000, 195.500], ["M9", 24.000, 199.000], ["M9", 64.000, 185.000],
  ["M9", 64.000, 188.500], ["M9", 64.000, 192.000], ["M9", 64.000, 195.500], ["M9", 64.000, 199.000],
  ["M9", 124.000, 185.000], ["M9", 124.000, 188.500], ["M9", 124.000, 192.000], ["M9", 124.000, 195.500],
  ["M9", 124.000, 199.000], ["M9", 164.000, 185.000], ["M9", 164.000, 188.500], ["M9", 164.000, 192.000],
  ["M9", 164.000, 195.500], ["M9", 164.000, 199.000], ["M9", 224.000, 185.000], ["M9", 224.000, 188.500],
  ["M9", 224.000, 192.000], ["M9", 224.000, 195.500], ["M9", 224.000, 199.000], ["M9", 264.000, 185.000],
  ["M9", 264.000, 188.500], ["M9", 264.000, 192.000], ["M9", 264.000, 195.500], ["M9", 264.000, 199.000],
  ["M9", 324.000, 185.000], ["M9", 324.000, 188.500], ["M9", 324.000, 192.000], ["M9", 324.000, 195.500],
  ["M9", 324.000, 199.000], ["M9", 364.000, 185.000], ["M9", 364.000, 188.500], ["M9", 364.000, 192.000],
  ["M9", 364.000, 195.500], ["M9", 364.000, 199.000], ["M9", 424.000, 185.000], ["M9", 424.000, 188.500],
  ["M9", 424.000, 192.000], ["M9", 424.000, 195.500], ["M9", 424.000, 199.000], ["M9", 464.000, 185.000],
  ["M9", 464.000, 188.500], ["M9", 464.000, 192.000], ["M9", 464.000, 195.500], ["M9", 464.000, 199.000],
  ["M9", 518.436, 185.000], ["M9", 518.436, 188.500], ["M9", 518.436, 192.000], ["M9", 518.436, 195.500],
  ["M9", 518.436, 199.000], ["M9", 524.000, 185.000], ["M9", 524.000, 188.500], ["M9", 524.000, 192.000],
  ["M9", 524.000, 195.500], ["M9", 524.000, 199.000], ["M9", 564.000, 185.000], ["M9", 564.000, 188.500],
  ["M9", 564.000, 192.000], ["M9", 564.000, 195.500], ["M9", 564.000, 199.000], ["M9", 624.000, 185.000],
  ["M9", 624.000, 188.500], ["M9", 624.000, 192.000], ["M9", 624.000, 195.500], ["M9", 624.000, 199.000],
  ["M9", 664.000, 185.000], ["M9", 664.000, 188.500], ["M9", 664.000, 192.000], ["M9", 664.000, 195.500],
  ["M9", 664.000, 199.000], ["M9", 724.000, 185.000], ["M9", 724.000, 188.500], ["M9", 724.000, 192.000],
  ["M9", 724.000, 195.500], ["M9", 724.000, 199.000], ["M9", 764.000, 185.000], ["M9", 764.000, 188.500],
  ["M9", 764.000, 192.000], ["M9", 764.000, 195.500], ["M9", 764.000, 199.000], ["M9", 824.000, 185.000],
  ["M9", 824.000, 188.500], ["M9", 824.000, 192.000], ["M9", 824.000, 195.500], ["M9", 824.000, 199.000],
  ["M9", 864.000, 185.000], ["M9", 864.000, 188.500], ["M9", 864.000, 192.000], ["M9", 864.000, 195.500],
  ["M9", 864.000, 199.000], ["M9", 924.000, 185.000], ["M9", 924.000, 188.500], ["M9", 924.000, 192.000],
  ["M9", 924.000, 195.500], ["M9", 924.000, 199.000], ["M9", 964.000, 185.000], ["M9", 964.000, 188.500],
  ["M9", 964.000, 192.000], ["M9", 964.000, 195.500], ["M9", 964.000, 199.000], ["M9", 1024.000, 185.000],
  ["M9", 1024.000, 188.500], ["M9", 1024.000, 192.000], ["M9", 1024.000, 195.500], ["M9", 1024.000, 199.000],
  ["M9", 24.000, 235.000], ["M9", 24.000, 238.500], ["M9", 24.000, 242.000], ["M9", 24.000, 245.500],
  ["M9", 24.000, 249.000], ["M9", 64.000, 235.000], ["M9", 64.000, 238.500], ["M9", 64.000, 242.000],
  ["M9", 64.000, 245.500], ["M9", 64.000, 249.000], ["M9", 124.000, 235.000], ["M9", 124.000, 238.500],
  ["M9", 124.000, 242.000], ["M9", 124.000, 245.500], ["M9", 124.000, 249.000], ["M9", 164.000, 235.000],
  ["M9", 164.000, 238.500], ["M9", 164.000, 242.000], ["M9", 164.000, 245.500], ["M9", 164.000, 249.000],
  ["M9", 224.000, 235.000], ["M9", 224.000, 238.500], ["M9", 224.000, 242.000], ["M9", 224.000, 245.500],
  ["M9", 224.000, 249.000], ["M9", 264.000, 235.000], ["M9", 264.000, 238.500], ["M9", 264.000, 242.000],
  ["M9", 264.000, 245.500], ["M9", 264.000, 249.000], ["M9", 324.000, 235.000], ["M9", 324.000, 238.500],
  ["M9", 324.000, 242.000], ["M9", 324.000, 245.500], ["M9", 324.000, 249.000], ["M9", 364.000, 235.000],
  ["M9", 364.000, 238.500], ["M9", 364.000, 242.000], ["M9", 364.000, 245.500], ["M9", 364.000, 249.000],
  ["M9", 424.000, 235.000], ["M9", 424.000, 238.500], ["M9", 424.000, 242.000], ["M9", 424.000, 245.500],
  ["M9", 424.000, 249.000], ["M9", 464.000, 235.000], ["M9", 464.000, 238.500], ["M9", 464.000, 242.000],
  ["M9", 464.000, 245.500], ["M9", 464.000, 249.000], ["M9", 518.436, 235.000], ["M9", 518.436, 238.500],
  ["M9", 518.436, 242.000], ["M9", 518.436, 245.500], ["M9", 518.436, 249.000], ["M9", 524.000, 235.000],
  ["M9", 524.000, 238.500], ["M9", 524.000, 242.000], ["M9", 524.000, 245.500], ["M9", 524.000, 249.000],
  ["M9", 564.000, 235.000], ["M9", 564.000, 238.500], ["M9", 564.000, 242.000], ["M9", 564.000, 245.500],
  ["M9", 564.000, 249.000], ["M9", 624.000, 235.000], ["M9", 624.000, 238.500], ["M9", 624.000, 242.000],
  ["M9", 624.000, 245.500], ["M9", 624.000, 249.000], ["M9", 664.000, 235.000], ["M9", 664.000, 238.500],
  ["M9", 664.000, 242.000], ["M9", 664.000, 245.500], ["M9", 664.000, 249.000], ["M9", 724.000, 235.000],
  ["M9", 724.000, 238.500], ["M9", 724.000, 242.000], ["M9", 724.000, 245.500], ["M9", 724.000, 249.000],
  ["M9", 764.000, 235.000], ["M9", 764.000, 238.500], ["M9", 764.000, 242.000], ["M9", 764.000, 245.500],
  ["M9", 764.000, 249.000], ["M9", 824.000, 235.000], ["M9", 824.000, 238.500], ["M9", 824.000, 242.000],
  ["M9", 824.000, 245.500], ["M9", 824.000, 249.000], ["M9", 864.000, 235.000], ["M9", 864.000, 238.500],
  ["M9", 864.000, 242.000], ["M9", 864.000, 245.500], ["M9", 864.000, 249.000], ["M9", 924.000, 235.000],
  ["M9", 924.000, 238.500], ["M9", 924.000, 242.000], ["M9", 924.000, 245.500], ["M9", 924.000, 249.000],
  ["M9", 964.000, 235.000], ["M9", 964.000, 238.500], ["M9", 964.000, 242.000], ["M9", 964.000, 245.500],
  ["M9", 964.000, 249.000], ["M9", 1024.000, 235.000], ["M9", 1024.000, 238.500], ["M9", 1024.000, 242.000],
  ["M9", 1024.000, 245.500], ["M9", 1024.000, 249.000],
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
