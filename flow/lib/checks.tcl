proc check_macros_and_supplies {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set faults 0

    # macros
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro check: $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            puts "macro check: $name has orientation [$inst getOrient], which its rows do not allow"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "macro check: $name at ($x $y) is off the manufacturing grid of $grid"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro check: $name reaches outside the core"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macro check: $name overlaps [$other getName]"
                incr faults
            }
        }
        lappend macros $inst
    }

    # supply pins
    set kinds {POWER VDD GROUND VSS}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {![dict exists $kinds $kind]} {
                continue
            }
            set net [$iterm getNet]
            set wanted [dict get $kinds $kind]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
                puts "supply check: [$inst getName]/[[$iterm getMTerm] getName] is on $found, not $wanted"
                incr faults
            }
        }
    }

    if {$faults} {
        error "$faults faults in the macro and supply checks"
    }
    puts "macro and supply checks: [llength $macros] macros, no faults"
}
