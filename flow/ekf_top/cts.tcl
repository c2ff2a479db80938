source flow/lib/setup.tcl
set_thread_count 4
source flow/ekf_top/reports.tcl
read_db $::env(LAYOUT_DIR)/3_place.odb
read_sdc $::env(LAYOUT_DIR)/flow.sdc
source $platform/setRC.tcl

# Clock nets keep to M6 and M7, the layers of least resistance under the supply mesh.
set_routing_layers -signal M2-M7 -clock M6-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# partition clock pins and the spine
# Both partitions of a column have their clock pin at the same x, since the lower one is mirrored
# about the x axis only.
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach number {0 1 2 3 4 5 6 7} {
    set partition [$block findInst u_part$number]
    lassign [center [[$partition findITerm core_clk] getBBox]] x y
    set column [expr {$number / 2}]
    if {$number % 2 == 0} {
        set column_x($column) $x
        set spine_high [expr {min($spine_high, [[$partition getBBox] yMin])}]
    } elseif {$x != $column_x($column)} {
        error "u_part$number has its clock pin off the column of u_part[expr {$number - 1}]"
    } else {
        set spine_low [expr {max($spine_low, [[$partition getBBox] yMax])}]
    }
}

# core clock trunk
# The trunk is an H-tree along the spine from a root between columns 1 and 2, with a repeater halfway
# to each half-tree buffer, which drives the taps of its two columns. Every tap is 1.5 column pitches
# of wire from the root. The trunk runs in the free rows below the register band, because the
# register regions admit no other cell.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_y [expr {(($spine_low + 4 * $dbu) / $row_height) * $row_height}]
set trunk_instances {}

proc trunk_cell {name input master x} {
    global block db trunk_y trunk_instances
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x - [$cell getWidth] / 2.0)}] $trunk_y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend trunk_instances $inst
    return $output
}

set pitch [expr {$column_x(1) - $column_x(0)}]
set root_x [expr {($column_x(1) + $column_x(2)) / 2.0}]
set clock_port_net [[$block findBTerm core_clk] getNet]
set sinks [$clock_port_net getITerms]

set trunk_master BUFx16f_ASAP7_75t_SL
set root [trunk_cell core_clk_root $clock_port_net $trunk_master $root_x]
set west [trunk_cell core_clk_trunk_west $root $trunk_master [expr {$root_x - $pitch / 2.0}]]
set west [trunk_cell core_clk_west $west $trunk_master [expr {$root_x - $pitch}]]
set east [trunk_cell core_clk_trunk_east $root $trunk_master [expr {$root_x + $pitch / 2.0}]]
set east [trunk_cell core_clk_east $east $trunk_master [expr {$root_x + $pitch}]]
foreach column {0 1 2 3} half [list $west $west $east $east] {
    set tap($column) [trunk_cell core_clk_column$column $half $trunk_master $column_x($column)]
}

# The wire from the clock pin and the trunk take double spacing. On each side of the root two trunk
# wires run side by side for 130 um, and at the default spacing the closer western pair put the
# western partitions' clock pins up to 17.7 ps behind the eastern ones. The router draws the least
# width on M5 to M7 under any wider rule, so the rule keeps the default width.
create_ndr -name clock_trunk -width {M5 0.024 M6 0.032 M7 0.032} -spacing {M5 0.048 M6 0.064 M7 0.064}
foreach inst [lrange $trunk_instances 0 4] {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm A] getNet] getName]
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# sinks
# Each partition's clock pin hangs straight on its column's tap. The top flops hang on a second
# buffer beside the nearest tap, whose tree is built below and then delayed to meet the flops
# inside the partitions.
foreach column {0 1 2 3} {
    set flop_tap($column) [trunk_cell core_clk_flops$column $tap($column) $trunk_master $column_x($column)]
}
set moved {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[regexp {^u_part([0-7])$} [$inst getName] -> number]} {
        set net $tap([expr {$number / 2}])
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set x [lindex [center [$inst getBBox]] 0]
        set column 0
        foreach candidate {1 2 3} {
            if {abs($x - $column_x($candidate)) < abs($x - $column_x($column))} {
                set column $candidate
            }
        }
        set net $flop_tap($column)
    } else {
        error "[$inst getName]/[[$iterm getMTerm] getName] on core_clk is neither a flop nor a partition"
    }
    $iterm disconnect
    $iterm connect $net
    dict incr moved [$net getName]
}
dict for {net count} $moved {
    puts "$net: $count sinks"
}
foreach column {0 1 2 3} {
    set flop_pins($column) [get_pins -of_objects [get_nets [$flop_tap($column) getName]] -filter "direction == input"]
}
global_connect

# top flop and fabric clock trees
clock_tree_synthesis -clk_nets [concat [lmap column {0 1 2 3} {$flop_tap($column) getName}] fabric_clk] \
    -max_skew 20
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# top flop delay
# Delay buffers go in front of each column's flop buffer while each brings the mean arrival at its
# flops nearer to its partitions' pins plus their internal latency. A buffer that overshoots is
# taken back.
set internal [partition_latency]
set delay_cell BUFx2_ASAP7_75t_R
foreach column {0 1 2 3} {
    set pins [list [get_pins u_part[expr {2 * $column}]/core_clk] [get_pins u_part[expr {2 * $column + 1}]/core_clk]]
    set target [expr {[lindex [statistics [lmap pin $pins {late_arrival $pin core_clk}]] 1] + $internal}]
    set flop_mean [lindex [statistics [lmap pin $flop_pins($column) {late_arrival $pin core_clk}]] 1]
    set input [get_pins core_clk_flops$column/A]
    set offset [expr {$flop_mean - [late_arrival $input core_clk]}]
    set added 0
    set feed [[$block findInst core_clk_flops$column] findITerm A]
    while {1} {
        set gap [expr {$target - [late_arrival $input core_clk] - $offset}]
        set feed_net [$feed getNet]
        set delay [insert_buffer -buffer_cell $delay_cell -load_pins [list core_clk_flops$column/A] \
            -location [list [expr {double($column_x($column)) / $dbu}] [expr {double($trunk_y) / $dbu}]] \
            -buffer_name core_clk_delay${column}_$added -net_name core_clk_delay${column}_$added]
        estimate_parasitics -placement
        if {abs($target - [late_arrival $input core_clk] - $offset) < abs($gap)} {
            incr added
            continue
        }
        set delay_net [$feed getNet]
        $feed disconnect
        $feed connect $feed_net
        odb::dbInst_destroy [$block findInst [get_full_name $delay]]
        odb::dbNet_destroy $delay_net
        estimate_parasitics -placement
        break
    }

    # Resizing the flop buffer trims the rest in steps finer than a delay buffer.
    set flop_buffer [$block findInst core_clk_flops$column]
    set output [get_pins core_clk_flops$column/Y]
    set output_offset [expr {[late_arrival $input core_clk] + $offset - [late_arrival $output core_clk]}]
    set best [$flop_buffer getMaster]
    set best_gap [expr {abs($target - [late_arrival $output core_clk] - $output_offset)}]
    foreach size {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f} {
        $flop_buffer swapMaster [$db findMaster ${size}_ASAP7_75t_SL]
        estimate_parasitics -placement
        set gap [expr {abs($target - [late_arrival $output core_clk] - $output_offset)}]
        if {$gap < $best_gap} {
            set best [$flop_buffer getMaster]
            set best_gap $gap
        }
    }
    $flop_buffer swapMaster $best
    estimate_parasitics -placement

    set flop_mean [lindex [statistics [lmap pin $flop_pins($column) {late_arrival $pin core_clk}]] 1]
    puts [format "column %d: %d delay buffers, %s, top flops at %.1f ps against %.1f ps" $column $added \
        [$best getName] $flop_mean $target]
}

detailed_placement
estimate_parasitics -placement
report_clock_budget tree
write_db $::env(LAYOUT_DIR)/4_1_tree.odb

# freeze the trunk, taps and delay chains
foreach name [concat [lmap inst $trunk_instances {$inst getName}] [lmap cell [get_cells -quiet core_clk_delay*] {get_full_name $cell}]] {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets -of_objects [get_pins $name/A]]
}

# repair against the port budgets of the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_DIR)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -hold
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_clock_budget "timing repair"
report_slacks "timing repair"
report_design_area

write_db $::env(LAYOUT_DIR)/4_cts.odb
write_def $::env(LAYOUT_DIR)/4_cts.def
