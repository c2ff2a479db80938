source flow/lib/setup.tcl
source flow/lib/scan.tcl

foreach lef [concat $kit_lefs $kit/lef/fakeram_256x64.lef] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design ekf_partition
swap_scan_flops scan_en
read_sdc constraints/ekf_partition.func.sdc

# core size
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps and end caps count toward the utilization with the cells and macros. The core is sized for
# the routed cells, because the clock tree, port buffers and timing repair grew the scan netlist's
# cell area from 5,231 to 6,092 um2 (routed layout of commit 1c9e784).
set utilization 0.53
set tap_share 0.005
set layout_growth 1.16
set core_area [expr {($cell_area * $layout_growth + $macro_area) / ($utilization - $tap_share)}]
set row_height 0.27
set site_width 0.054
set rows [expr {round(sqrt($core_area / 2.0) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "core %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros" \
    $core_width $core_height $cell_area $macro_area]

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/openRoad/make_tracks.tcl
source $platform/setRC.tcl

# store macros
# Column j holds banks 2j below and 2j+1 above, the two halves of the withdrawn 128-bit macro j, so
# record bits rise from west to east. Columns face each other in pairs across a channel that carries
# the 556 signal pins of four macros on about 970 vertical M3 and M5 tracks, along with their record
# register bits. Column 6 faces east into the open core.
set macro_width 16.72
set macro_height 42.0
set channel 20.0
set pin_pitch 0.048

# A gap between the macro rows lets the router reach the upper row's rd_out[0]. The end pins stand
# 0.05 um from the macro edge, and abutting rows left no legal way past the lower row's obstruction.
set row_gap 1.0
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        if {![regexp {u_store\.u_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
            error "store macro [$inst getName] has no bank index"
        }
        lappend banks [list $bank [$inst getName]]
    }
}
if {[llength $banks] != 14} {
    error "[llength $banks] store macros, 14 expected"
}

set halo [expr {round(2.0 * $dbu)}]
set block_width [expr {7 * $macro_width + 4 * $channel}]
set west [expr {$margin + round(($core_width - $block_width) / 2.0 / $site_width) * $site_width}]
set north [expr {$margin + $core_height}]
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry bank name
    set column [expr {$bank / 2}]
    set x [expr {$west + $column * $macro_width + (($column + 1) / 2) * $channel}]
    set y [expr {floor(($north - (2 - $bank % 2) * $macro_height - (1 - $bank % 2) * $row_gap) / $pin_pitch) * $pin_pitch}]
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

# taps
# The halo keeps rows clear of the macros for pin access. Every row piece beside a macro is at least
# 16 um wide and gets its taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# south edge pins in data flow order
set edge_start 2.0
set edge_end [expr {$core_width + 2 * $margin - 2.0}]
set edge_length [expr {$edge_end - $edge_start}]
set pin_groups {
    0.00 0.30 {meas_valid meas_ready meas_data*}
    0.30 0.44 {param_valid param_index* param_data* frame_go frame_wait}
    0.44 0.52 {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
    0.52 1.00 {res_valid res_ready res_data*}
}
foreach {from to patterns} $pin_groups {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    set region [format "bottom:%.3f-%.3f" [expr {$edge_start + $from * $edge_length}] [expr {$edge_start + $to * $edge_length}]]
    set_io_pin_constraint -pin_names $names -region $region
}

# Pins are longer than the 0.084 um default, at which the M5 end-of-line keep-out of a top wire ending
# at a pin reached into the wire behind it. The abstract gives that wire as an obstruction, and
# sign-off's routing check marked every partition pin.
set_pin_length -hor_length 0.24 -ver_length 0.24
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

report_design_area

write_db $::env(LAYOUT_DIR)/1_floorplan.odb
write_def $::env(LAYOUT_DIR)/1_floorplan.def
