set_thread_count 4
set side $::env(VIEW_SIDE)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
if {$side eq "layout"} {
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design ekf_top
    set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ekf_partition" *] {get_full_name $cell}]]
    if {[llength $partitions] != 8} {
        error "[llength $partitions] partition instances linked, 8 expected"
    }
    foreach partition $partitions {
        read_spef -path $partition $::env(PARTITION_SPEF)
    }
    read_spef $::env(TOP_SPEF)
} else {
    read_verilog $::env(MODEL_WRAPPER)
    link_design ekf_top_model
}

# clocks, modes, loads and derates of the constraints the model was written from
# The model's delay arcs are written without the derates and its checks with them, so the derates
# stand on both sides, as they do where the top's constraints time a partition's model.
set kept {create_clock set_case_analysis set_load set_timing_derate}
set file [open $::env(VIEWS_SDC)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\w+)} $line -> command] && $command in $kept} {
        eval $line
    }
}
close $file
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Each port is timed alone against its clock edge at the port, so that the figures are the model's arcs.
set inputs {meas_data[0] core_clk meas_data[108] core_clk ahb_sel fabric_clk ahb_wdata[0] fabric_clk}
set outputs {res_valid core_clk res_data[0] core_clk ahb_readyout fabric_clk ahb_rdata[0] fabric_clk}
foreach {port clock} $inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
}

# A path through a store macro rests on its typical-only view and is marked.
proc figure {out port quantity side value path} {
    set through cells
    foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [get_property $cell ref_name] eq "fakeram_256x64"} {
            set through macro
            break
        }
    }
    puts $out [format "%s %s %s %.2f %s" $port $quantity $side $value $through]
}

set out [open $::env(VIEW_OUT) w]
foreach {port clock} $inputs {
    set period [get_property [get_clocks $clock] period]
    foreach {delay side} {max late min early} {
        set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
        if {[llength $path] != 1} {
            puts $out "$port missing $side"
            continue
        }
        set slack [get_property $path slack]
        if {$side eq "late"} {
            figure $out $port setup late [expr {$period - $slack}] $path
        } else {
            figure $out $port hold early [expr {-$slack}] $path
        }
    }
}
foreach {port clock} $outputs {
    foreach {delay side} {max late min early} {
        set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
        if {[llength $path] != 1} {
            puts $out "$port missing $side"
            continue
        }
        figure $out $port clock_to_output $side [get_property $path arrival] $path
    }
}
close $out
