# Options of the router's own, added to OpenROAD's commands by the layout scripts. The values are the flow's
# settings; another tool gets none of these.

proc tool_options {step} {
    switch $step {
        clock_tree_synthesis {
            set options [list -max_skew $::clock_max_skew]
            if {[llength $::cts_sink_cluster]} {
                lassign $::cts_sink_cluster size diameter
                lappend options -sink_clustering_size $size -sink_clustering_max_diameter $diameter
            }
            return $options
        }
        default { return {} }
    }
}

# Steps of the router's own after a flow step
proc tool_step {step} {
    switch $step {
        after_tracks { align_tracks }
        default {}
    }
}
