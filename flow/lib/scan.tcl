# Every plain flop becomes the scan flop of the same drive and threshold voltage. Both keep the stored
# value inverted at QN, so the functional polarity does not change. Flops with an asynchronous clear
# have no scan twin and stay as they are.
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [$block findNet $scan_enable]
    if {$enable_net eq "NULL"} {
        error "no net $scan_enable to drive the scan enables"
    }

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

        # SI loops back to the flop's own output until the chains are stitched, so that no tie net with
        # thousands of loads is buffered now and torn out again
        [$scan_flop findITerm SI] connect [dict get $nets QN]

        dict incr swapped "[$master getName] -> [$twin getName]"
    }
    dict for {change count} $swapped {
        puts [format "scan swap %6d  %s" $count $change]
    }

    # flops left plain and clock gates whose test enable is elsewhere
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
