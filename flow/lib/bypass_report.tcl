# Cells on the longest way from a store macro output to the data pin of each register named by the
# pattern, counted as logic cells and as all cells (buffers too). A net that no macro reaches counts -1.
proc bypass_depth {net memo_name} {
    upvar $memo_name memo
    set name [$net getName]
    if {[dict exists $memo $name]} {
        return [dict get $memo $name]
    }
    set depth {-1 -1}
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
        set master [$driver getMaster]
        if {[$master isBlock]} {
            set depth {0 0}
        } elseif {![regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]} {
            set logic [expr {![regexp {^(BUF|HB)} [$master getName]]}]
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lassign [bypass_depth [$iterm getNet] memo] gates cells
                    if {$cells >= 0} {
                        set depth [list [expr {max([lindex $depth 0], $gates + $logic)}] \
                            [expr {max([lindex $depth 1], $cells + 1)}]]
                    }
                }
            }
        }
    }
    dict set memo $name $depth
    return $depth
}

proc report_bypass_depth {pattern most} {
    set memo {}
    set counts {}
    set worst {-1 -1 none}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} {
            continue
        }
        lassign [bypass_depth [[$inst findITerm D] getNet] memo] gates cells
        dict incr counts "$gates $cells"
        if {$gates > [lindex $worst 0] || ($gates == [lindex $worst 0] && $cells > [lindex $worst 1])} {
            set worst [list $gates $cells [$inst getName]]
        }
    }
    if {[dict size $counts] == 0} {
        error "no register matches $pattern"
    }
    foreach key [lsort -dictionary [dict keys $counts]] {
        lassign $key gates cells
        puts [format "bypass %5d registers, %d logic cells and %d cells in all from a macro output" \
            [dict get $counts $key] $gates $cells]
    }
    puts "bypass most logic cells [lindex $worst 0] ([lindex $worst 1] in all), at [string map {\\ {}} [lindex $worst 2]]"
    if {[dict exists $counts "-1 -1"]} {
        error "[dict get $counts {-1 -1}] registers of $pattern are reached from no macro"
    }
    if {[lindex $worst 0] > $most} {
        error "[lindex $worst 0] logic cells of bypass, over $most"
    }
}
