source flow/lib/setup.tcl
set_thread_count 4
source flow/ekf_top/reports.tcl
source flow/ekf_top/scan_chains.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(LAYOUT_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# fill
# Wide decaps go first, because the spine's rows are mostly empty and plain fillers alone took
# almost a million instances.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog $::env(LAYOUT_DIR)/final.v
trace_chain 4 $::env(LAYOUT_DIR)/scan_chain4.txt
trace_chain 5 $::env(LAYOUT_DIR)/scan_chain5.txt

# extracted timing in functional mode
read_sdc constraints/ekf_top.func.sdc
set_propagated_clock [all_clocks]
layout_hook_extract $platform/rcx_patterns.rules
report_clock_budget final
report_slacks final
report_cells final
drt::check_drc -output_file $::env(LAYOUT_DIR)/6_final_drc.rpt
report_design_area
