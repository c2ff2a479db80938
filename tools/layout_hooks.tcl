# set_signoff_parts -noise_cures 0: at the top's global route the cures put 8,750 buffers on 7,113
# nets into or over the partitions, which no slew, load or timing limit asked for.
proc layout_hook_no_noise_cures {} {
    set_signoff_parts -noise_cures 0
}

# repair on extracted wires, routed again in place
proc layout_hook_routed_repair {hold_margin rules drc_report} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -output_drc $drc_report]
}

# extraction handed straight to the timer
proc layout_hook_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# abstract with only the shapes within 3 um of the edge, none grown
proc layout_hook_abstract {path} {
    write_abstract_lef -bloat_factor 0 -edge_detail 3 $path
}
