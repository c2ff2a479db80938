include = "signoff/ekf_partition_eco1.limits.toml"
design = "designs/ekf_partition_eco1.json"

[files]
synth = "build/eco1/synth/ekf_partition/ekf_partition.v"
def = "build/eco1/ekf_partition/final.def"
gds = "build/eco1/ekf_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ekf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ekf_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the partition's own port budgets, from the spine distances, with every partition pin registered on both sides
[[timing.port]]
name = "*"
input_ns = [0.03, 0.625]
output_ns = [0.03, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the four chains, and functional mode holds scan_en low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the interface specification gives every partition a test_mode pin, but the partition has no test logic beyond scan, which scan_en alone controls"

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

# ECO 1 on the routed partition of release 1.0
[frozen]
start = "build/ekf_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_43610_", "_43613_", "_43614_", "rebuffer4874", "rebuffer6640", "rebuffer6641"]
reason = "the partition's ports, pins, outline and clock tree stay as released so that the top takes the ECO's views without a change of its own, and only cells of the changed registers' cones are added, resized or removed. The excepted cells drive nothing once the new cones are in, so the ECO removes them: the released drivers of the data pins of u_sequencer.write_data[880], [882] and [883] (_43610_, _43613_, _43614_), and the buffer and inverter pair (rebuffer4874, rebuffer6640, rebuffer6641) that carried the old valid bit to u_result.res_data[224] and write_data[880]"

# The patch changes the data cones of four existing flops (write_data[883:882], write_data[880] and
# res_data[224]). Each cone is bounded at ten new cells with its repair buffers and at two removed
# ones, every released cell stays in place, and each new or removed cell touches at most four nets.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 192
