# Setup slack of every endpoint at the slow corner, for correlate_slack.py
source $::env(FLOW_DIR)/common.tcl
set stage $::env(SLACK_STAGE)

# Each stage is timed as the flow times it: ideal clocks at placement, the placement estimate
# with the tree, and the flow's own global route.
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
open_design $::env(SLACK_DATABASE)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# The port budgets follow the mean clock arrival, so the SDC is read again once the parasitics
# are in, and the SPEF after it, as sign-off reads them. Both corners take the one SPEF so that
# the arrival's reference register is chosen on wired clocks.
proc read_parasitics {spef} {
    foreach pass {1 2} {
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        if {$pass == 1} {
            read_sdc $::env(SDC)
            set_propagated_clock [all_clocks]
        }
    }
}

switch $stage {
    place -
    cts {
        estimate_parasitics -placement
    }
    groute {
        if {[info exists ::env(SLACK_SPEF)]} {
            read_parasitics $::env(SLACK_SPEF)
        } else {
            set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
            foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
                set_global_routing_layer_adjustment $layer $adjustment
            }
            global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -allow_congestion
            estimate_parasitics -global_routing
            read_sdc $::env(SDC)
            set_propagated_clock [all_clocks]
            estimate_parasitics -global_routing
        }
    }
    routed {
        if {[info exists ::env(SLACK_RULES)]} {
            define_process_corner -ext_model_index 0 rcx
            extract_parasitics -ext_model_file $::env(SLACK_RULES)
            write_spef $::env(SLACK_SPEF)
        }
        read_parasitics $::env(SLACK_SPEF)
    }
    default {
        error "SLACK_STAGE is $stage, not place, cts, groute or routed"
    }
}

# endpoints
set output [open $::env(SLACK_OUT) w]
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000000 -endpoint_path_count 1]
foreach end $ends {
    puts $output [join [list slack [$end check_role] [get_full_name [get_property $end endpoint]] \
        [format %.4f [get_property $end slack]]] \t]
}
puts $output "ends\t[llength $ends]"
close $output
