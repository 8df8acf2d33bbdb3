# ROUTER COMMANDS
# The layout scripts call these names only. Each wraps a command of the router's own that OpenROAD lacks, so
# another tool that reads the scripts needs new bodies here and nothing else.

# LAYERS OF ONE NET
proc route_on_layers {layers net} {
    set_net_routing -layers $layers $net
}

# TRIAL
# A trial keeps wires and cells as they were when it began, so that a round of repair can be taken back whole.
proc trial_begin {} {
    begin_trial
}

proc trial_end {keep} {
    if {$keep} {
        end_trial -keep
    } else {
        end_trial -undo
    }
}

# REPAIR ON ROUTED WIRES
proc repair_on_routes {setup_margin hold_margin extraction} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extraction
}

proc mend_routes {} {
    finish_route
}

# ROUTER MARKERS
proc write_route_markers {file} {
    detailed_route -check_only -output_drc $file
}

# ROWS AND TAPS
# Row pieces lower or narrower than the row limit are dropped, which keeps the channels between macros free.
proc place_taps {master distance halo row_limit} {
    tapcell -distance $distance -tapcell_master $master -endcap_master $master -halo_width_x $halo \
        -halo_width_y $halo -row_min_width $row_limit -row_min_height $row_limit
}

# CLOCK TREES
proc build_clock_trees {max_slew max_skew cluster_size cluster_diameter} {
    clock_tree_synthesis -max_slew $max_slew -max_skew $max_skew -sink_clustering_size $cluster_size \
        -sink_clustering_max_diameter $cluster_diameter -no_inverters
}

# EXTRACTION
# The final extraction keeps its result where the router left a marker, so that the markers are reported rather
# than the stage stopping.
proc extract_wires {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# CONSTRAINTS OF ONE MODE
proc write_mode_sdc {mode file} {
    write_sdc -mode $mode $file
}
