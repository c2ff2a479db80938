source scripts/flat_load.tcl

set limits {
    insertion 600 skew 100
    partition_insertion 250 partition_skew 50 partition_pins 20 port_to_partition 310
    top_to_partition_mean 30 top_insertion 570
}

proc late_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return ""
    }
    return $late
}

proc leaf_loads {net_name} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# A level whose clock pin still feeds its registers directly fails, because its latencies would only
# measure one long wire.
set bare {}
foreach net [concat core_clk [lmap partition $partitions {string cat $partition /core_clk}]] {
    set count [llength [leaf_loads $net]]
    if {$count > 16} {
        lappend bare "$net ($count loads)"
    }
}
if {[llength $bare]} {
    puts "FAIL clock insertion: no clock tree on [join $bare {, }] in the $::env(CHECK_STAGE) layout"
    exit 1
}

# late arrivals at every flop and store macro
set arrivals {}
set unknown {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set late [late_arrival $pin]
    if {$late eq ""} {
        lappend unknown $name
        continue
    }
    set level top
    regexp {^(u_part[0-7])/} $name -> level
    dict lappend arrivals $level [list $late $name]
}
if {[llength $unknown]} {
    puts "FAIL clock insertion: no core_clk arrival at [llength $unknown] clock pins, first [lindex $unknown 0]"
    exit 1
}

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

set failed 0
proc judge {name value limit text} {
    global failed
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    incr failed [expr {$value > $limit}]
    puts [format "%s clock %s: %.1f ps (limit %g ps) %s" $verdict $name $value $limit $text]
}

# whole hierarchy
set everything [concat {*}[dict values $arrivals]]
lassign [spread $everything] earliest latest
judge insertion [lindex $latest 0] [dict get $limits insertion] "at [lindex $latest 1] of [llength $everything] pins"
judge skew [expr {[lindex $latest 0] - [lindex $earliest 0]}] [dict get $limits skew] "from [lindex $earliest 1]"

# partitions from their clock pins
# Each partition's pin is timed at the earliest cell on the clock net inside it, because a
# hierarchical pin has no arrival.
set pin_arrivals {}
set partition_sinks {}
set worst_insertion {0 {}}
set worst_skew {0 {}}
foreach partition $partitions {
    set entry [lindex [lsort -real -index 0 [lmap pin [leaf_loads $partition/core_clk] {list [late_arrival $pin] [get_full_name $pin]}]] 0]
    set at_pin [lindex $entry 0]
    lappend pin_arrivals [list $at_pin $partition]
    lassign [spread [dict get $arrivals $partition]] first last
    if {[lindex $last 0] - $at_pin > [lindex $worst_insertion 0]} {
        set worst_insertion [list [expr {[lindex $last 0] - $at_pin}] [lindex $last 1]]
    }
    if {[lindex $last 0] - [lindex $first 0] > [lindex $worst_skew 0]} {
        set worst_skew [list [expr {[lindex $last 0] - [lindex $first 0]}] $partition]
    }
    lappend partition_sinks {*}[dict get $arrivals $partition]
    puts [format "      %s clock pin %.1f ps, sinks %.1f to %.1f ps" $partition $at_pin [lindex $first 0] [lindex $last 0]]
}
lassign [spread $pin_arrivals] first_pin last_pin
judge port_to_partition [lindex $last_pin 0] [dict get $limits port_to_partition] "at [lindex $last_pin 1]"
judge partition_pins [expr {[lindex $last_pin 0] - [lindex $first_pin 0]}] [dict get $limits partition_pins] "between [lindex $first_pin 1] and [lindex $last_pin 1]"
judge partition_insertion [lindex $worst_insertion 0] [dict get $limits partition_insertion] "from the pin to [lindex $worst_insertion 1]"
judge partition_skew [lindex $worst_skew 0] [dict get $limits partition_skew] "in [lindex $worst_skew 1]"

# top flops against the partitions' mean
set mean [expr {[tcl::mathop::+ {*}[lmap entry $partition_sinks {lindex $entry 0}]] / [llength $partition_sinks]}]
lassign [spread [dict get $arrivals top]] first last
set off [expr {max($mean - [lindex $first 0], [lindex $last 0] - $mean)}]
judge top_to_partition_mean $off [dict get $limits top_to_partition_mean] [format "(partition mean %.1f ps, top %.1f to %.1f ps)" $mean [lindex $first 0] [lindex $last 0]]
judge top_insertion [lindex $last 0] [dict get $limits top_insertion] "at [lindex $last 1]"

exit [expr {$failed > 0}]
