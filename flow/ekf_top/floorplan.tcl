source flow/lib/setup.tcl
set_thread_count 4
source flow/lib/scan.tcl

foreach lef [concat $kit_lefs $kit/lef/fakeram_256x64.lef $::env(BLOCK_DIR)/ekf_partition.lef] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design ekf_top
swap_scan_flops scan_en
read_sdc constraints/ekf_top.func.sdc

# die from the partition's size
# Partition origins stay on a grid of whole sites and M5 tracks, so that the partitions' pins fall on
# the top's tracks. Channels are rounded up to that grid from 10.8 um, which keeps them under the
# 12 um limit.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set partition_master [$db findMaster ekf_partition]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set grid 0.432
set row_height 0.27
set column_pitch [expr {ceil(($partition_width + 10.8) / $grid) * $grid}]
set edge 2.16
set spine [expr {round(36.0 / $row_height) * $row_height}]
set lower_y [expr {round($edge / $row_height) * $row_height}]
set spine_y [expr {$lower_y + ceil($partition_height / $row_height) * $row_height}]
set upper_y [expr {$spine_y + $spine}]
set die_width [expr {2 * $edge + 3 * $column_pitch + $partition_width}]
set die_width [expr {ceil($die_width / $grid) * $grid}]
set die_height [expr {ceil(($upper_y + $partition_height + $edge) / $row_height) * $row_height}]
puts [format "die %.3f x %.3f um, column pitch %.3f um, spine %.2f um" $die_width $die_height $column_pitch $spine]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $kit/openRoad/make_tracks.tcl
source $platform/setRC.tcl

# partitions
# Column c holds u_part(2c) above the spine and u_part(2c+1) below it, mirrored about the x axis so
# that both rows face the spine with their pins.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ekf_partition"} {
        if {![regexp {^u_part([0-9])$} [$inst getName] -> number]} {
            error "partition [$inst getName] has no number"
        }
        lappend partitions [list $number [$inst getName]]
    }
}
if {[llength $partitions] != 8} {
    error "[llength $partitions] partitions, 8 expected"
}
foreach entry [lsort -integer -index 0 $partitions] {
    lassign $entry number name
    set x [expr {$edge + ($number / 2) * $column_pitch}]
    set x [expr {round($x / $grid) * $grid}]
    if {$number % 2 == 0} {
        place_macro -macro_name $name -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list $x $lower_y] -orientation MX
    }
}

# placement regions in the spine
# Each register group is held to its stretch of the spine. A region closes its rows to every other
# cell, so the regions take only the middle of the spine's height and leave the bands above and below
# for the logic between the registers and for the buffers that repair and the clock tree add later.
set middle [expr {$die_width / 2.0}]
set column_starts {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_starts [expr {$edge + $column * $column_pitch}]
}
set spans [list \
    input  0.0 [expr {[lindex $column_starts 0] + 40.0}] {^u_meas_input\.} \
    column0 [expr {[lindex $column_starts 0] + 40.0}] [expr {[lindex $column_starts 1] - 5.0}] {^g_column\[0\]\.} \
    column1 [expr {[lindex $column_starts 1] - 5.0}] [expr {$middle - 35.0}] {^g_column\[1\]\.} \
    middle [expr {$middle - 35.0}] [expr {$middle + 35.0}] {^u_(ahb|param_copy|commit_sync|status_sync|core_reset_sync|fabric_reset_sync)\.} \
    column2 [expr {$middle + 35.0}] [expr {[lindex $column_starts 3] - 5.0}] {^g_column\[2\]\.} \
    column3 [expr {[lindex $column_starts 3] - 5.0}] [expr {$die_width - 40.0}] {^g_column\[3\]\.} \
    output [expr {$die_width - 40.0}] $die_width {^u_res_output\.}]

set band_low [expr {$spine_y + round(($spine - 16.0) / 2.0 / $row_height) * $row_height}]
set band_high [expr {$band_low + round(16.0 / $row_height) * $row_height}]
set members {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {span x1 x2 pattern} $spans {
        if {[regexp $pattern $name]} {
            dict lappend members $span $inst
        }
    }
}
foreach {span x1 x2 pattern} $spans {
    if {![dict exists $members $span]} {
        error "no instance matches $pattern"
    }
    set region [odb::dbRegion_create $block $span]
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($band_low * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($band_high * $dbu)}]
    set group [odb::dbGroup_create $region $span]
    foreach inst [dict get $members $span] {
        $group addInst $inst
    }
    puts [format "region %-8s %8.2f to %8.2f um, %5d instances" $span $x1 $x2 [llength [dict get $members $span]]]
}

# taps
# The x halo is as wide as a channel, so that channels and edges keep no rows and only the spine is
# filled. The spine keeps 32 um of rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 12 -halo_width_y 2

# pins
# Chains 0 to 3 enter u_part0 and leave u_part7 with no top flop on the way, so their scan pins stand
# at the spine's ends with the data links.
set spine_edge [format "%.3f-%.3f" [expr {$spine_y + 1.0}] [expr {$spine_y + $spine - 1.0}]]
set north_edge [format "%.3f-%.3f" [expr {$middle - 25.0}] [expr {$middle + 25.0}]]
set pin_sides [list \
    left:$spine_edge {meas_valid meas_ready meas_data* {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]}} \
    right:$spine_edge {res_valid res_ready res_data* {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}} \
    top:$north_edge {ahb_* core_rst_n fabric_rst_n scan_en test_mode {scan_in[4]} {scan_in[5]} {scan_out[4]} {scan_out[5]}}]
foreach {region patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    set_io_pin_constraint -pin_names $names -region $region
}

# Both clock pins sit straight above the root of the core clock tree, so that the wire from the
# north edge runs down the middle channel without a bend.
set clock_offset [[[$partition_master findMTerm core_clk] getBBox] xMin]
set root_x [expr {$edge + 1.5 * $column_pitch + double($clock_offset) / $dbu}]
place_pin -pin_name core_clk -layer M7 -location [list $root_x $die_height] -pin_size {0.032 0.5} -force_to_die_boundary
place_pin -pin_name fabric_clk -layer M7 -location [list [expr {$root_x + 1.28}] $die_height] -pin_size {0.032 0.5} \
    -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

report_design_area

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
