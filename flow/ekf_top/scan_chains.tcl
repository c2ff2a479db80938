proc stitch_chain {chain clock_port order_file} {
    set block [ord::get_db_block]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set rows_y {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ekf_partition"} {
            lappend rows_y [[$inst getBBox] yMin] [[$inst getBBox] yMax]
        }
    }
    set rows_y [lsort -integer $rows_y]
    set middle_y [expr {([lindex $rows_y 7] + [lindex $rows_y 8]) / 2.0}]

    # The chain leaves the middle westwards along the upper half of the register band, comes back east
    # along the lower half and returns west along the upper half, so that both ends stay next to the
    # scan pins above the middle channel. Each stretch takes its flops in slices, up and down in turn.
    set clock_net [[$block findBTerm $clock_port] getNet]
    set flops {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $middle_x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $middle_y}]
        if {$dy < 0} {
            set stretch 1
            set along $dx
        } elseif {$dx <= 0} {
            set stretch 0
            set along [expr {-$dx}]
        } else {
            set stretch 2
            set along [expr {-$dx}]
        }
        set slice [expr {int(floor($along / (2.0 * $dbu)))}]
        set across [expr {$slice % 2 ? -$dy : $dy}]
        lappend flops [list [format "%d %012d %012.0f" $stretch [expr {$slice + 1000000}] [expr {$across + 1e9}]] \
            [$inst getName] $inst]
    }
    set flops [lsort -index 0 $flops]
    if {[llength $flops] < 2} {
        error "chain $chain: [llength $flops] scan flops on $clock_port"
    }

    # The last two flops swap if the last is a first synchronizer stage, which would make a crossing
    # path to scan_out.
    if {[regexp {\.stage1} [lindex $flops end 1]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }

    # scan input
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $previous
    }

    set order [open $order_file w]
    set position 0
    foreach entry $flops {
        set inst [lindex $entry 2]
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        if {[$inst findITerm QN] ne "NULL"} {
            set output [$inst findITerm QN]
            set sense inverting
        } else {
            set output [$inst findITerm Q]
            set sense non-inverting
        }
        set previous [$output getNet]
        puts $order "$position [$inst getName] $sense"
        incr position
    }
    close $order

    # scan output
    # The RTL ties scan_out low through a buffer, which goes with its tie cell once nothing else uses it.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    if {$tied ne "NULL"} {
        remove_dead_drivers $tied
    }
    puts "chain $chain: $position flops on $clock_port, last [lindex $flops end 1]"
}

proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}

# The order is traced again on the finished layout to take in the buffers and inverters that repair
# added.
proc trace_chain {chain order_file} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order [open $order_file w]
    set position 0
    while {1} {
        lassign [next_scan_element $net] kind object inverted
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$object getName]"
            }
            break
        }
        if {$position > 0} {
            puts $order "[expr {$position - 1}] $flop [expr {$flop_inverts ^ $inverted ? "inverting" : "non-inverting"}]"
        } elseif {$inverted} {
            error "chain $chain is inverted ahead of its first flop"
        }
        set flop [$object getName]
        set output [$object findITerm QN]
        set flop_inverts 1
        if {$output eq "NULL"} {
            set output [$object findITerm Q]
            set flop_inverts 0
        }
        set net [$output getNet]
        incr position
    }
    puts $order "[expr {$position - 1}] $flop [expr {$flop_inverts ^ $inverted ? "inverting" : "non-inverting"}]"
    close $order
    puts "chain $chain traced: $position flops from scan_in\[$chain\] to scan_out\[$chain\]"
}

# next SI pin or scan_out port downstream
proc next_scan_element {net} {
    set found {}
    set front [list [list $net 0]]
    while {[llength $front]} {
        set front [lassign $front entry]
        lassign $entry net inverted
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
                lappend front [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend front [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] scan elements behind [$net getName]"
    }
    return [lindex $found 0]
}
