source flow/lib/setup.tcl
set mode $::env(MODE)
read_db $::env(LAYOUT_DIR)/3_place.odb
read_sdc constraints/$::env(DESIGN).$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(LAYOUT_DIR)/3_place.$mode
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr cells
    }
}
puts "mode $mode"
puts "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "cells $cells (taps and macros aside)"
report_design_area
