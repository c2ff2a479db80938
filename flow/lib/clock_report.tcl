proc report_clock_arrivals {clock_name} {
    set groups {flops {} macros {}}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} {
            dict lappend groups flops [get_property $pin arrival_max_rise]
        }
    }
    foreach pin [get_pins -hierarchical */clk] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
            dict lappend groups macros [get_property $pin arrival_max_rise]
        }
    }
    set all {}
    dict for {group arrivals} $groups {
        set arrivals [lsort -real $arrivals]
        lappend all {*}$arrivals
        puts [format "clock %s %-6s %5d pins, latest arrival %6.1f to %6.1f ps" $clock_name $group \
            [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
    }
    set all [lsort -real $all]
    puts [format "clock %s insertion %.1f ps, spread %.1f ps over flops and macros" $clock_name \
        [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}
