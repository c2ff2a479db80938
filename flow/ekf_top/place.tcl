source flow/lib/setup.tcl
set_thread_count 4
source flow/ekf_top/scan_chains.tcl
read_db $::env(LAYOUT_DIR)/2_pdn.odb
read_sdc constraints/ekf_top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7

# noise cures off from here on
source $::env(LAYOUT_HOOKS)
layout_hook_no_noise_cures

global_placement -timing_driven -density 0.6
write_db $::env(LAYOUT_DIR)/3_1_global.odb

# top scan chains, by location
stitch_chain 4 core_clk $::env(LAYOUT_DIR)/scan_chain4.txt
stitch_chain 5 fabric_clk $::env(LAYOUT_DIR)/scan_chain5.txt

# port buffers
# scan_en is held by case analysis in both modes, so port buffering passes it by and its net is
# named for repair instead.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

write_db $::env(LAYOUT_DIR)/3_place.odb
write_def $::env(LAYOUT_DIR)/3_place.def
write_verilog $::env(LAYOUT_DIR)/3_place.v
