proc late_arrival {pin clock} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        return ""
    }
    return $late
}

# The internal latency is measured on the routed partition, because the timing view's clock path gave
# 149 ps with the late derate against 191 ps in flat timing and left the top flops 46 ps early.
proc partition_latency {} {
    set record [open $::env(LAYOUT_DIR)/partition_latency.txt]
    set latency [string trim [read $record]]
    close $record
    return $latency
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc report_clock_budget {stage} {
    set internal [partition_latency]
    set pins {}
    foreach number {0 1 2 3 4 5 6 7} {
        lappend pins [late_arrival [get_pins u_part$number/core_clk] core_clk]
    }
    lassign [statistics $pins] pin_first pin_mean pin_last
    set partition_mean [expr {$pin_mean + $internal}]

    foreach clock {core_clk fabric_clk} {
        set arrivals {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[regexp {^u_part[0-7]/} [get_full_name $pin]]} {
                continue
            }
            set late [late_arrival $pin $clock]
            if {$late ne ""} {
                lappend arrivals $late
            }
        }
        dict set flops $clock [concat [llength $arrivals] [statistics $arrivals]]
    }
    lassign [dict get $flops core_clk] core_count core_first core_mean core_last
    lassign [dict get $flops fabric_clk] fabric_count fabric_first fabric_mean fabric_last

    puts "clock budget after $stage (late, SS, derated, ps)"
    puts [format "  partition pins      %6.1f to %6.1f, spread %5.1f (limits 310, 20)" $pin_first $pin_last \
        [expr {$pin_last - $pin_first}]]
    puts [format "  partition flops     %6.1f mean (pins plus %.1f inside)" $partition_mean $internal]
    puts [format "  top core flops      %6.1f to %6.1f, mean %6.1f, %d flops (limits 570, %.1f to %.1f)" \
        $core_first $core_last $core_mean $core_count [expr {$partition_mean - 30}] [expr {$partition_mean + 30}]]
    puts [format "  top fabric flops    %6.1f to %6.1f, mean %6.1f, %d flops" $fabric_first $fabric_last $fabric_mean $fabric_count]
    puts "  pins [join [lmap value $pins {format %.1f $value}] { }]"
    set taps [lmap column {0 1 2 3} {late_arrival [get_pins core_clk_column$column/Y] core_clk}]
    puts "  taps [join [lmap value $taps {format %.1f $value}] { }]"
}

proc worst_slack {corner delay} {
    with_output_to_variable text {report_checks -path_delay $delay -scene $corner -format slack_only}
    set worst ""
    foreach {-> slack} [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)\s*$} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_slacks {stage} {
    foreach corner {SS FF} {
        puts [format "%s after %s: worst setup %s ps, worst hold %s ps" $corner $stage \
            [worst_slack $corner max] [worst_slack $corner min]]
    }
    with_output_to_variable setup {report_tns -max -digits 1}
    with_output_to_variable hold {report_tns -min -digits 1}
    puts "both corners after $stage: total setup [string trim $setup], total hold [string trim $hold]"
}

proc report_cells {stage} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            dict incr counts taps
        } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
            dict incr counts fillers
        } else {
            dict incr counts cells
        }
    }
    puts "cells after $stage: [dict get $counts cells] ([join [lmap key {macros taps fillers} {
        string cat $key " " [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]}] {, }] aside)"
}
