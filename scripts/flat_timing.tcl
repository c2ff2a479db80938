source scripts/flat_load.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set figures {}
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    dict set figures $check [list [sta::format_time $worst 1] [sta::format_time $total 1]]
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(CHECK_OUT).setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(CHECK_OUT).hold.rpt

# worst paths by level of the endpoint, when asked for
# The eight partitions repeat each path, so a path inside them is listed once, by its worst copy.
# Paths that touch a store macro rest on the macro's typical-only view and are marked, and the worst
# of them is listed as well.
proc path_row {label path macro_names} {
    set through_macro no
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[dict exists $macro_names [string range $pin 0 [expr {[string last / $pin] - 1}]]]} {
            set through_macro yes
            break
        }
    }
    format "%-9s %8.1f  %-5s  %s -> %s" $label [get_property $path slack] $through_macro \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

if {[info exists ::env(CHECK_LEVEL_PATHS)]} {
    set listed $::env(CHECK_LEVEL_PATHS)
    set macro_cells [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
    set macro_names [dict create]
    foreach cell $macro_cells {
        dict set macro_names [get_full_name $cell] 1
    }
    if {[dict size $macro_names] != 112} {
        puts "FAIL: [dict size $macro_names] store macros found, 112 expected"
        exit 1
    }
    set register_pins [lmap pin [all_registers -data_pins] {get_full_name $pin}]
    set endpoints(partition) [get_pins [lsearch -all -inline -regexp $register_pins {^u_part[0-7]/}]]
    set endpoints(top) [concat [all_outputs] [get_pins [lsearch -all -inline -not -regexp $register_pins {^u_part[0-7]/}]]]

    set report [open $::env(CHECK_OUT).levels.rpt w]
    foreach {check side} {setup max hold min} {
        puts $report "worst $check paths, $mode $corner, by level of the endpoint"
        puts $report [format "%-9s %8s  %-5s  %s" level "slack/ps" macro "startpoint -> endpoint"]
        foreach level {partition top} {
            set paths [find_timing_paths -path_delay $side -to $endpoints($level) -group_path_count [expr {16 * $listed}] \
                -endpoint_path_count 1 -sort_by_slack]
            set rows {}
            set seen [dict create]
            foreach path $paths {
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                set key [regsub -all {(^| )u_part[0-7]/} "$start $end" {\1}]
                if {[dict exists $seen $key] || [llength $rows] == $listed} {
                    continue
                }
                dict set seen $key 1
                lappend rows [path_row $level $path $macro_names]
            }
            if {![llength $rows]} {
                puts "FAIL: no $check path ends at the $level level"
                exit 1
            }
            puts $report [join $rows \n]
        }
        set macro_paths [find_timing_paths -path_delay $side -through [get_pins -of_objects $macro_cells] \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $macro_paths]} {
            puts "FAIL: no $check path through a store macro"
            exit 1
        }
        puts $report [path_row macro [lindex $macro_paths 0] $macro_names]
        puts $report ""
    }
    close $report
}

set failed 0
foreach check {setup hold} {
    lassign [dict get $figures $check] worst total
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    incr failed [expr {$worst < 0}]
    puts [format "%s flat %s %s %s: WNS %s ps, TNS %s ps" $verdict $check $mode $corner $worst $total]
}
exit $failed
