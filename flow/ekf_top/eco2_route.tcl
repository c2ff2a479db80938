source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
source flow/ekf_top/reports.tcl
source flow/ekf_top/scan_chains.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(LAYOUT_DIR)/eco2_2_repair.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M6-M7
set report $::env(LAYOUT_DIR)/eco2_route

# detailed route of the changed nets
detailed_route -output_drc $report.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
write_db $::env(LAYOUT_DIR)/eco2_3_route.odb

# fill, wide decaps first as in the release
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_macros_and_supplies
check_placement
check_antennas -report_file $report.antenna.rpt

# every cell placed and every input pin on a net
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        puts "[$inst getName] is not placed"
        incr faults
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            puts "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr faults
        }
    }
}
if {$faults} {
    error "$faults unplaced cells or unconnected inputs"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v
trace_chain 4 $::env(LAYOUT_DIR)/scan_chain4.txt
trace_chain 5 $::env(LAYOUT_DIR)/scan_chain5.txt

# routed timing at both corners
layout_hook_extract $platform/rcx_patterns.rules
report_corner_slacks "routed"
report_slacks "routed"
report_checks -path_delay max -through [get_pins eco2_*/Y] -fields {slew cap fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay min -through [get_pins eco2_*/Y] -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_cells "the ECO"
drt::check_drc -output_file $report.check_drc.rpt
report_design_area
