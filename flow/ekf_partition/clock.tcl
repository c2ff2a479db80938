source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/clock_report.tcl
read_db $::env(LAYOUT_DIR)/3_place.odb
read_sdc $::env(LAYOUT_DIR)/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M6

# Clock wires are priced at M5. The platform's M2 and M3 values are over twice what the tree sees.
set_wire_rc -clock -layer M5

# SLVT buffers keep the latest flop under the 250 ps budget, which LVT missed by 16 ps. The store
# macros stay on their clock gate, to be balanced with the other 127 gates. A tree of their own behind
# the gate made them arrive at 310 to 319 ps against 237 to 279 ps at the flops.
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL -max_skew 30 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40
report_cts

# Port budgets count from the built tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at both corners
# The hold margin covers the difference that flat timing at the top sees inside a block. The macros'
# 50 ps hold requirement is already in their view.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
check_macros_and_supplies
check_placement

# reports
estimate_parasitics -placement
set report $::env(LAYOUT_DIR)/4_cts
report_clock_arrivals core_clk
foreach corner $corners {
    puts "setup at $corner"
    report_check_types -scenes $corner -max_delay
    puts "hold at $corner"
    report_check_types -scenes $corner -min_delay
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area

write_db $::env(LAYOUT_DIR)/4_cts.odb
write_def $::env(LAYOUT_DIR)/4_cts.def
