read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# instance names of the synthesized netlist
set netlist [open $::env(CHECK_SYNTH_NETLIST)]
set text [read $netlist]
close $netlist
set synthesized [dict create]
foreach {line name} [regexp -all -line -inline {^\s+\w+\s+\\?(\S+)\s*\($} $text] {
    dict set synthesized $name 1
}
if {[dict size $synthesized] == 0} {
    error "no instances found in $::env(CHECK_SYNTH_NETLIST)"
}

# Names are tried in this order, and the first match decides. The tree builder, the top's own clock
# trunk, port buffering and the two repairs each name their cells with a fixed prefix.
set name_classes {
    {^clkbuf_} "clock tree, tree builder"
    {^core_clk_(root|trunk_west|trunk_east|west|east|column\d|flops\d|delay\d_\d+)$} "clock tree, top trunk and delays"
    {^(input|output)\d+$} "port buffers"
    {^load_slew\d+$} "design repair buffers"
    {^rebuffer\d+$} "setup repair buffers and inverters"
    {^hold\d+$} "hold repair buffers"
    {^remap\d+$} "gates remapped by setup repair"
}

set counts [dict create]
set unrecognized {}
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set name [string map {\\ {}} [$inst getName]]
    set class ""
    if {$type eq "BLOCK"} {
        switch -- $master_name {
            fakeram_256x64 { set class "store macros" }
            ekf_partition { set class "partitions" }
        }
    } elseif {$type eq "CORE_SPACER"} {
        if {[string match FILLER* $master_name]} {
            set class "fillers"
        } elseif {[string match DECAP* $master_name]} {
            set class "decaps"
        }
    } elseif {$type eq "CORE_WELLTAP"} {
        # the tap cell also serves as end cap at both ends of every row piece
        if {[string match TAP_* $name]} {
            set class "taps"
        } elseif {[string match PHY_EDGE_ROW_* $name]} {
            set class "end caps"
        }
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
        set class "tie cells"
    } elseif {$type eq "CORE"} {
        foreach {pattern name_class} $name_classes {
            if {[regexp $pattern $name]} {
                set class $name_class
                break
            }
        }
        if {$class eq "" && [dict exists $synthesized $name]} {
            set class "logic from synthesis"
        }
    }
    if {[dict exists $synthesized $name]} {
        incr kept
    }
    if {$class eq ""} {
        set class "unrecognized"
        lappend unrecognized "$name $master_name $type"
    }
    dict incr counts $class
}

set out [open $::env(CHECK_OUT) w]
dict for {class count} $counts {
    puts $out "$class\t$count"
    puts [format "%-40s %8d" $class $count]
}
close $out
puts [format "%d instances in [$block getName], %d of %d synthesized instances kept their names" \
    [llength [$block getInsts]] $kept [dict size $synthesized]]
foreach line [lrange $unrecognized 0 19] {
    puts "unrecognized: $line"
}
