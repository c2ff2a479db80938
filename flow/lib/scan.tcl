proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "no net $scan_enable to drive the scan enables"
    }

    # Flops with an asynchronous clear have no scan twin and stay plain.
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFF[HL]QNx[0-9]_} [[$inst getMaster] getName]]} {
            lappend flops [list [$inst getName] $inst]
        }
    }

    set swapped {}
    foreach entry [lsort -index 0 $flops] {
        lassign $entry name inst
        set master [$inst getMaster]
        # The twin keeps the stored value inverted at QN, so the functional polarity does not change.
        regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive vt
        set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "$name: [$master getName] has no scan twin"
        }

        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]

        if {[dict get $nets QN] eq "NULL"} {
            dict set nets QN [odb::dbNet_create $block ${name}_qn]
        }
        foreach {pin net} $nets {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $enable_net

        # SI loops back to the flop's QN until the chains are stitched, to avoid a tie net with
        # thousands of loads that would be buffered now and torn out again.
        [$scan_flop findITerm SI] connect [dict get $nets QN]

        dict incr swapped "[$master getName] -> [$twin getName]"
    }
    dict for {change count} $swapped {
        puts [format "scan swap %6d  %s" $count $change]
    }

    # leftover flops and clock gate enables
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[regexp {^DFF} $master_name]} {
            puts "scan swap: [$inst getName] ($master_name) stays without scan"
        }
        if {[regexp {^ICG} $master_name]} {
            set test_enable [[$inst findITerm SE] getNet]
            if {$test_enable eq "NULL" || [$test_enable getName] ne $scan_enable} {
                error "clock gate [$inst getName] has its test enable off $scan_enable"
            }
        }
    }
}

# Each chain takes a strip of the flops sorted west to east, climbs its western half and comes back
# down the eastern half in bands, so that both ends lie near the pins on the south edge.
proc stitch_scan_chains {chain_count avoid_last} {
    set block [ord::get_db_block]
    set band [expr {round(3.0 * [$block getDefUnits])}]

    set flops {}
    set roots {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set roots [clock_root [[$inst findITerm CLK] getNet]] 1
    }

    # A chain that changed clocks would need a lockup latch.
    if {[dict size $roots] != 1} {
        error "scan flops are clocked from [join [dict keys $roots] {, }]; chains must be split by clock"
    }

    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set strip [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length

        set half [expr {$length / 2}]
        set order [concat \
            [snake_order [lrange $strip 0 [expr {$half - 1}]] $band increasing] \
            [snake_order [lrange $strip $half end] $band decreasing]]

        # end on a flop that avoid_last does not name
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match $avoid_last [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $chain holds only flops that may not end it"
        }
        set chosen [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $chosen

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            error "scan_in\[$chain\] has no net"
        }
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # reuse the tie-low buffer at scan_out
        set output_driver [net_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        if {$output_driver eq "NULL" || [$output_driver findITerm A] eq "NULL"} {
            error "scan_out\[$chain\] is not driven by a buffer"
        }
        set tie_net [[$output_driver findITerm A] getNet]
        [$output_driver findITerm A] disconnect
        [$output_driver findITerm A] connect $previous
        remove_dead_tie $tie_net

        puts [format "scan chain %d: %d flops, first %s, last %s" $chain [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

# snake order through horizontal bands
proc snake_order {flops band direction} {
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        if {$direction eq "decreasing"} {
            set row [expr {-$row}]
        }
        lappend keyed [list $inst [expr {$row % 2 == 0 ? $x : -$x}] $row]
    }
    return [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $keyed]] {lindex $entry 0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# clock port behind a net
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return none
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return [$driver getName]
        }
        set net [$input getNet]
    }
    return none
}

proc remove_dead_tie {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 0} {
        set tie [[lindex $iterms 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# One flop a line from scan_in, marked 1 where the next SI (or scan_out) sees the complement of this
# flop's SI value.
proc write_scan_chains {file_name chain_count} {
    set block [ord::get_db_block]
    set out [open $file_name w]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set flops {}
        set inversions 0
        while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                error "chain $chain breaks at net [$net getName]"
            }
            set master [[$driver getMaster] getName]
            if {[$driver findITerm SI] ne "NULL"} {
                set inverting [expr {[[$driver findITerm QN] getNet] eq $net}]
                set flops [linsert $flops 0 [list [string map {\\ {}} [$driver getName]] [expr {($inversions + $inverting) % 2}]]]
                set inversions 0
                set net [[$driver findITerm SI] getNet]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                if {[string match INV* $master]} {
                    incr inversions
                }
                set net [[$driver findITerm A] getNet]
            } else {
                error "chain $chain passes $master [$driver getName]"
            }
        }
        puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $flops] input_inverted [expr {$inversions % 2}]"
        foreach entry $flops {
            puts $out [join $entry " "]
        }
        puts [format "scan chain %d: %d flops" $chain [llength $flops]]
    }
    close $out
}
