source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clock_report.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(LAYOUT_DIR)/eco1_2_repair.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M6
set_wire_rc -clock -layer M5
set report $::env(LAYOUT_DIR)/eco1_route

# detailed route of the changed nets
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(LAYOUT_DIR)/eco1_3_route.odb

# fill every row
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_macros_and_supplies
check_placement
check_antennas -report_file $report.antenna.rpt
write_scan_chains $::env(LAYOUT_DIR)/scan_chains.txt 4

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v

# routed timing at both corners
layout_hook_extract $platform/rcx_patterns.rules
report_clock_arrivals core_clk
report_corner_slacks "routed"
report_checks -path_delay max -through [get_pins eco1_*/Y] -fields {slew cap fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay min -through [get_pins eco1_*/Y] -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area
