include = "signoff/ekf_top.limits.toml"
design = "designs/ekf_top.json"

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
macro_mw.fakeram_256x64 = 1.5
# Estimate until the top grid exists: one bump per rail every 50 um in each direction over the die,
# staggered by 25 um, one feed point each on M9. The points move onto the M9 straps under each
# 16 um pad once the grid is drawn.
sources.VDD = [
  ["M9", 25.0, 38.0], ["M9", 75.0, 38.0], ["M9", 125.0, 38.0], ["M9", 175.0, 38.0], ["M9", 225.0, 38.0],
  ["M9", 275.0, 38.0], ["M9", 325.0, 38.0], ["M9", 375.0, 38.0], ["M9", 425.0, 38.0], ["M9", 475.0, 38.0],
  ["M9", 525.0, 38.0], ["M9", 575.0, 38.0], ["M9", 625.0, 38.0], ["M9", 675.0, 38.0], ["M9", 725.0, 38.0],
  ["M9", 775.0, 38.0], ["M9", 825.0, 38.0], ["M9", 875.0, 38.0], ["M9", 925.0, 38.0], ["M9", 25.0, 88.0],
  ["M9", 75.0, 88.0], ["M9", 125.0, 88.0], ["M9", 175.0, 88.0], ["M9", 225.0, 88.0], ["M9", 275.0, 88.0],
  ["M9", 325.0, 88.0], ["M9", 375.0, 88.0], ["M9", 425.0, 88.0], ["M9", 475.0, 88.0], ["M9", 525.0, 88.0],
  ["M9", 575.0, 88.0], ["M9", 625.0, 88.0], ["M9", 675.0, 88.0], ["M9", 725.0, 88.0], ["M9", 775.0, 88.0],
  ["M9", 825.0, 88.0], ["M9", 875.0, 88.0], ["M9", 925.0, 88.0], ["M9", 25.0, 138.0], ["M9", 75.0, 138.0],
  ["M9", 125.0, 138.0], ["M9", 175.0, 138.0], ["M9", 225.0, 138.0], ["M9", 275.0, 138.0], ["M9", 325.0, 138.0],
  ["M9", 375.0, 138.0], ["M9", 425.0, 138.0], ["M9", 475.0, 138.0], ["M9", 525.0, 138.0], ["M9", 575.0, 138.0],
  ["M9", 625.0, 138.0], ["M9", 675.0, 138.0], ["M9", 725.0, 138.0], ["M9", 775.0, 138.0], ["M9", 825.0, 138.0],
  ["M9", 875.0, 138.0], ["M9", 925.0, 138.0], ["M9", 25.0, 188.0], ["M9", 75.0, 188.0], ["M9", 125.0, 188.0],
  ["M9", 175.0, 188.0], ["M9", 225.0, 188.0], ["M9", 275.0, 188.0], ["M9", 325.0, 188.0], ["M9", 375.0, 188.0],
  ["M9", 425.0, 188.0], ["M9", 475.0, 188.0], ["M9", 525.0, 188.0], ["M9", 575.0, 188.0], ["M9", 625.0, 188.0],
  ["M9", 675.0, 188.0], ["M9", 725.0, 188.0], ["M9", 775.0, 188.0], ["M9", 825.0, 188.0], ["M9", 875.0, 188.0],
  ["M9", 925.0, 188.0], ["M9", 25.0, 238.0], ["M9", 75.0, 238.0], ["M9", 125.0, 238.0], ["M9", 175.0, 238.0],
  ["M9", 225.0, 238.0], ["M9", 275.0, 238.0], ["M9", 325.0, 238.0], ["M9", 375.0, 238.0], ["M9", 425.0, 238.0],
  ["M9", 475.0, 238.0], ["M9", 525.0, 238.0], ["M9", 575.0, 238.0], ["M9", 625.0, 238.0], ["M9", 675.0, 238.0],
  ["M9", 725.0, 238.0], ["M9", 775.0, 238.0], ["M9", 825.0, 238.0], ["M9", 875.0, 238.0], ["M9", 925.0, 238.0],
]
sources.VSS = [
  ["M9", 50.0, 63.0], ["M9", 100.0, 63.0], ["M9", 150.0, 63.0], ["M9", 200.0, 63.0], ["M9", 250.0, 63.0],
  ["M9", 300.0, 63.0], ["M9", 350.0, 63.0], ["M9", 400.0, 63.0], ["M9", 450.0, 63.0], ["M9", 500.0, 63.0],
  ["M9", 550.0, 63.0], ["M9", 600.0, 63.0], ["M9", 650.0, 63.0], ["M9", 700.0, 63.0], ["M9", 750.0, 63.0],
  ["M9", 800.0, 63.0], ["M9", 850.0, 63.0], ["M9", 900.0, 63.0], ["M9", 950.0, 63.0], ["M9", 50.0, 113.0],
  ["M9", 100.0, 113.0], ["M9", 150.0, 113.0], ["M9", 200.0, 113.0], ["M9", 250.0, 113.0], ["M9", 300.0, 113.0],
  ["M9", 350.0, 113.0], ["M9", 400.0, 113.0], ["M9", 450.0, 113.0], ["M9", 500.0, 113.0], ["M9", 550.0, 113.0],
  ["M9", 600.0, 113.0], ["M9", 650.0, 113.0], ["M9", 700.0, 113.0], ["M9", 750.0, 113.0], ["M9", 800.0, 113.0],
  ["M9", 850.0, 113.0], ["M9", 900.0, 113.0], ["M9", 950.0, 113.0], ["M9", 50.0, 163.0], ["M9", 100.0, 163.0],
  ["M9", 150.0, 163.0], ["M9", 200.0, 163.0], ["M9", 250.0, 163.0], ["M9", 300.0, 163.0], ["M9", 350.0, 163.0],
  ["M9", 400.0, 163.0], ["M9", 450.0, 163.0], ["M9", 500.0, 163.0], ["M9", 550.0, 163.0], ["M9", 600.0, 163.0],
  ["M9", 650.0, 163.0], ["M9", 700.0, 163.0], ["M9", 750.0, 163.0], ["M9", 800.0, 163.0], ["M9", 850.0, 163.0],
  ["M9", 900.0, 163.0], ["M9", 950.0, 163.0], ["M9", 50.0, 213.0], ["M9", 100.0, 213.0], ["M9", 150.0, 213.0],
  ["M9", 200.0, 213.0], ["M9", 250.0, 213.0], ["M9", 300.0, 213.0], ["M9", 350.0, 213.0], ["M9", 400.0, 213.0],
  ["M9", 450.0, 213.0], ["M9", 500.0, 213.0], ["M9", 550.0, 213.0], ["M9", 600.0, 213.0], ["M9", 650.0, 213.0],
  ["M9", 700.0, 213.0], ["M9", 750.0, 213.0], ["M9", 800.0, 213.0], ["M9", 850.0, 213.0], ["M9", 900.0, 213.0],
  ["M9", 950.0, 213.0], ["M9", 50.0, 263.0], ["M9", 100.0, 263.0], ["M9", 150.0, 263.0], ["M9", 200.0, 263.0],
  ["M9", 250.0, 263.0], ["M9", 300.0, 263.0], ["M9", 350.0, 263.0], ["M9", 400.0, 263.0], ["M9", 450.0, 263.0],
  ["M9", 500.0, 263.0], ["M9", 550.0, 263.0], ["M9", 600.0, 263.0], ["M9", 650.0, 263.0], ["M9", 700.0, 263.0],
  ["M9", 750.0, 263.0], ["M9", 800.0, 263.0], ["M9", 850.0, 263.0], ["M9", 900.0, 263.0], ["M9", 950.0, 263.0],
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
