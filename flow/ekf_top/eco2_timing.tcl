source flow/lib/setup.tcl
source flow/lib/eco.tcl
source flow/ekf_top/reports.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(TIMING_DB)
set ::clock_tree_built 1
read_sdc constraints/ekf_top.$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# extracted timing of one mode at both corners
layout_hook_extract $platform/rcx_patterns.rules
report_corner_slacks "$::env(MODE) mode"
report_slacks "$::env(MODE) mode"
