set_thread_count 6

set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

# cell libraries by corner
# Repair stages load both corners (CORNERS="SS FF") so that hold is repaired where it is worst. The
# store macro has a typical view only, which stands in for both.
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
}
foreach corner_name $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner_name] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            read_liberty {*}$corner_option $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_name}_nldm_$issue
        }
    }
    read_liberty {*}$corner_option $kit/lib/NLDM/fakeram_256x64.lib

    # partition timing view at the top
    if {[info exists ::env(BLOCK_DIR)]} {
        read_liberty {*}$corner_option $::env(BLOCK_DIR)/ekf_partition_$corner_name.lib
    }
}

set kit_lefs [list \
    $kit/lef/asap7_tech_1x_201209.lef \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# The thin x1p and xp cells are barred as in synthesis, and DFFHQx4 and DFFLQx4 because they have no
# scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
