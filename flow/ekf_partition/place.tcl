source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
read_db $::env(LAYOUT_DIR)/2_pdn.odb
read_sdc $::env(LAYOUT_DIR)/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6

global_placement -timing_driven -density 0.6
write_db $::env(LAYOUT_DIR)/3_1_global.odb

# scan chains by location
stitch_scan_chains 4 {*.stage1*}

# Every switching port is buffered, because sign-off asks for it and hold repair left frame_go,
# param_valid and scan_in[0] going straight into their flops.
buffer_ports -inputs -outputs

# scan_en is left free in the flow's constraints, so its net is buffered like any other and the shift
# paths through SI get hold repair later.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_macros_and_supplies
check_placement
write_scan_chains $::env(LAYOUT_DIR)/scan_chains.txt 4

write_db $::env(LAYOUT_DIR)/3_place.odb
write_def $::env(LAYOUT_DIR)/3_place.def
write_verilog $::env(LAYOUT_DIR)/3_place.v
