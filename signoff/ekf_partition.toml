include = "signoff/ekf_partition.limits.toml"
design = "designs/ekf_partition.json"

[files]
synth = "build/synth/ekf_partition/ekf_partition.v"
def = "build/ekf_partition/final.def"
gds = "build/ekf_partition/final.gds"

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
