set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# slow corner libraries, macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin, so the layout's flop swap could not take them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# registers follow the RTL one to one for the sign-off rtl check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

# units apart, for the cell count of each unit
if {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)} {
    set_keep_hierarchy -all
}

set read_options {}
foreach box [split [string trim $env(SYNTH_BLACKBOXES)]] {
    if {$box ne ""} {
        lappend read_options -blackbox $box
    }
}
foreach parameter [split [string trim $env(SYNTH_PARAMETERS)]] {
    if {$parameter ne ""} {
        lappend read_options -parameter $parameter
    }
}
read_rtl -top $top {*}$read_options {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# unconstrained endpoints
# An endpoint that no start point reaches is tied off, and one reached only from a black box is timed
# later against the block's own view, so neither counts here.
set unconstrained {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {[get_property $pin slack_max] < 1e29} {
        continue
    }
    set sources {}
    foreach start [get_fanin -to $pin -startpoints_only] {
        if {[get_property $start is_port] || [get_property [$start instance] ref_name] ni $env(SYNTH_BLACKBOXES)} {
            lappend sources $start
        }
    }
    if {[llength $sources]} {
        lappend unconstrained [get_full_name $pin]
    }
}
set report [open $out/unconstrained.txt w]
puts $report [join $unconstrained \n]
close $report
if {[llength $unconstrained]} {
    puts "[llength $unconstrained] unconstrained endpoints, listed in $out/unconstrained.txt"
    exit 1
}
