source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl
source flow/ekf_top/reports.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(RELEASE_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
set report $::env(LAYOUT_DIR)/eco2

# released timing
layout_hook_extract $platform/rcx_patterns.rules
report_corner_slacks "released"
report_slacks "released"
set flops [count_cells {^SDF}]

remove_fillers
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
}
global_route -start_incremental

# cones of the changed registers
source $::env(ECO_CONES)
set leaves {}
foreach cell $eco_cells {
    foreach {pin reference} [lindex $cell 2] {
        if {[lindex $reference 0] ne "net"} {
            set net [eco_net $reference]
            dict set leaves [$net getName] $net
        }
    }
}

# The scan input net of each removed register gains the next element of its chain.
set chain_joins {}
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no register $name"
    }
    set scan_in [[$inst findITerm SI] getNet]
    dict set leaves [$scan_in getName] $scan_in
    lappend chain_joins [list $name [$scan_in getName] [[[$inst findITerm QN] getNet] getName]]
}
set parked [eco_park_wires [dict values $leaves]]

set added {}
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin reference} $pins {
        [$inst findITerm $pin] connect [eco_net $reference]
    }
    lappend added $inst
}
set old_nets {}
foreach entry $eco_data_pins {
    lassign $entry name reference
    set data [[$block findInst $name] findITerm D]
    lappend old_nets [$data getNet]
    $data disconnect
    $data connect [eco_net $reference]
}

# removed registers and every cell that then drives nothing
set touched {}
foreach join $chain_joins {
    set inst [$block findInst [lindex $join 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend old_nets $net
        }
    }
    odb::dbInst_destroy $inst
}
set removed [concat $eco_removed_registers [eco_sweep $old_nets]]

# The chain is joined past each removed register. What is left on its output net after the sweep
# must be the scan path alone, a buffer or inverter of it or the next scan input.
foreach join $chain_joins {
    lassign $join name scan_in_name output_name
    set scan_in [$block findNet $scan_in_name]
    set output [$block findNet $output_name]
    if {$output eq "NULL"} {
        error "the output net of $name went in the sweep, so its chain has no next element"
    }
    foreach iterm [$output getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin ne "SI" && ![regexp {^(BUF|HB|INV)} $master]} {
            error "[[$iterm getInst] getName]/$pin ($master) still reads the removed register $name"
        }
        $iterm disconnect
        $iterm connect $scan_in
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $scan_in
    }
    odb::dbNet_destroy $output
    dict set touched $scan_in_name $scan_in
    puts "chain joined from $scan_in_name past $name"
}
global_connect
puts "cells added [llength $added]: [lmap inst $added {$inst getName}]"
puts "cells removed [llength $removed]: [join $removed { }]"

set expected [expr {$flops - [llength $eco_removed_registers]}]
if {[count_cells {^SDF}] != $expected} {
    error "scan flops went from $flops to [count_cells {^SDF}], $expected expected"
}

# nets whose pins changed
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach entry $eco_data_pins {
    set net [[[$block findInst [lindex $entry 0]] findITerm D] getNet]
    dict set touched [$net getName] $net
}

# new cells beside their nets, every released cell held in place
eco_place_near $added 20
set statuses [eco_lock $released]
detailed_placement
eco_unlock $statuses
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "released wires kept on [llength [eco_restore_wires $parked]] nets that gained loads"
write_db $::env(LAYOUT_DIR)/eco2_1_edit.odb

# timing repair at both corners
# Every released cell and every net that the edit left alone is held, so that only the cones, the
# joined scan net and the nets into them are sized and buffered.
estimate_parasitics -global_routing
report_corner_slacks "global routes of the edit"
set held [eco_hold $released $touched]
global_route -start_incremental
set parked [eco_park_wires [dict values $touched]]
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
foreach object $held {
    $object setDoNotTouch 0
}
set statuses [eco_lock $released]
detailed_placement
eco_unlock $statuses
check_placement
global_route -end_incremental
puts "released wires kept on [llength [eco_restore_wires $parked]] nets after repair"

estimate_parasitics -global_routing
report_corner_slacks "global routes after repair"
report_slacks "global routes after repair"
report_checks -path_delay max -through [get_pins eco2_*/Y] -fields {slew cap fanout} -digits 1 > $report.paths.rpt
report_checks -path_delay min -through [get_pins eco2_*/Y] -digits 1 > $report.hold.rpt

write_db $::env(LAYOUT_DIR)/eco2_2_repair.odb
