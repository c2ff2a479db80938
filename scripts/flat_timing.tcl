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

set failed 0
foreach check {setup hold} {
    lassign [dict get $figures $check] worst total
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    incr failed [expr {$worst < 0}]
    puts [format "%s flat %s %s %s: WNS %s ps, TNS %s ps" $verdict $check $mode $corner $worst $total]
}
exit $failed
