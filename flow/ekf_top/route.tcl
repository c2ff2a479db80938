source flow/lib/setup.tcl
set_thread_count 4
source flow/ekf_top/reports.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(LAYOUT_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

detailed_route -output_drc $::env(LAYOUT_DIR)/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# repair on extracted wires
# Routed repair keeps a hold margin, as FF hold lost up to 17 ps from global to detailed routes.
layout_hook_routed_repair 5 $platform/rcx_patterns.rules $::env(LAYOUT_DIR)/5_3_repair_drc.rpt
report_slacks "routed repair"

# The repair's last extraction drops the router's patches, which left a few M3 and M6 spacing and
# width markers in sign-off's routing check. A last route puts them back.
detailed_route -output_drc $::env(LAYOUT_DIR)/5_4_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas

write_db $::env(LAYOUT_DIR)/5_route.odb
