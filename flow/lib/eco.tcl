# net of a cone reference: {net NAME} made by the patch, {pin INST PIN} driven in the layout, {port NAME}
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "the layout has no pin $name/$pin"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${name}_$pin]
                [$inst findITerm $pin] connect $net
            }
        }
        port {
            # an input port's own buffer drives the logic
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        default {
            error "unknown cone reference $reference"
        }
    }
    return $net
}

# Cells that drive nothing any more are removed, down their fan-in, and their names returned.
proc eco_sweep {nets} {
    set block [ord::get_db_block]
    set names [lmap net $nets {$net getName}]
    set removed {}
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
            continue
        }
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
            set master [$driver getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
    return $removed
}

# New cells go to the mean place of the cells on their nets, new ones included, over a few rounds.
proc eco_place_near {insts rounds} {
    foreach inst $insts {
        $inst setPlacementStatus NONE
    }
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [$neighbour isPlaced]} {
                        lassign [$neighbour getLocation] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
                $inst setPlacementStatus PLACED
            }
        }
    }
    foreach inst $insts {
        if {![$inst isPlaced]} {
            error "[$inst getName] has no placed neighbour"
        }
    }
}

# Released cells are LOCKED around a legalization, so that only new cells move.
proc eco_lock {released} {
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $released [$inst getName]]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    return $statuses
}

proc eco_unlock {statuses} {
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}

# dont_touch on the released cells and on every net but the touched ones; returns what it marked
proc eco_hold {released touched} {
    set held {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $touched [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# An incremental session drops the wires of every net whose pins change. Released nets that only gain
# loads keep their wires on holder nets meanwhile, and the router then adds the branches to them.
proc eco_park_wires {nets} {
    set parked {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        set holder [odb::dbNet_create [ord::get_db_block] [$net getName]_parked]
        $wire detach
        $wire attach $holder
        dict set parked [$net getName] [list $holder $pins]
    }
    return $parked
}

# returns the nets whose wires came back
proc eco_restore_wires {parked} {
    set block [ord::get_db_block]
    set restored {}
    dict for {name entry} $parked {
        lassign $entry holder pins
        set net [$block findNet $name]
        set kept [expr {$net ne "NULL" && [$net getWire] eq "NULL"}]
        foreach pin $pins {
            set inst [$block findInst [lindex $pin 0]]
            if {!$kept || $inst eq "NULL" || [[$inst findITerm [lindex $pin 1]] getNet] ne $net} {
                set kept 0
                break
            }
        }
        set wire [$holder getWire]
        if {$kept} {
            $wire detach
            $wire attach $net
            lappend restored $name
        }
        odb::dbNet_destroy $holder
    }
    return $restored
}

proc report_corner_slacks {stage} {
    foreach corner $::corners {
        puts "setup at $corner, $stage"
        report_check_types -scenes $corner -max_delay
        puts "hold at $corner, $stage"
        report_check_types -scenes $corner -min_delay
    }
}
