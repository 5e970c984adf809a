# Detailed route: decap, routing, antenna repair
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antennas.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_DIR)/groute.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

read_guides $::env(STAGE_DIR)/groute.guide
if {![grt::have_routes]} {
    utl::error FLW 1 "groute.odb and groute.guide hold no global route"
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# decap
# The decap cells carry li1 over most of their area, so they go in before routing, where the
# router sees them. insert_decap places them where the static drop is highest.
analyze_power_grid -net vccd1
insert_decap -target_cap $::env(DECAP_TARGET) -cells $::env(DECAP_CELLS) -net vccd1
global_connect

# route
set route_args [list -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# antennas
# The routed database is kept when a round fails, for instance when a diode finds no free site.
set failed [catch {
    lassign [repair_route_antennas $route_args $reports/route_antenna_left.rpt] rounds antenna_nets
} message]
if {$failed} {
    write_db $::env(STAGE_DIR)/route_failed.odb
    utl::error FLW 2 "antenna repair failed, see route_failed.odb: $message"
}
set antenna_nets [check_antennas -report_file $reports/route_antenna.rpt]

# results
set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    utl::error FLW 3 "detailed_route left no DRC result in the database"
}
set markers [$category getMarkerCount]
set routed [design_is_routed -verbose]
set decaps 0
set diodes 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    incr decaps [string match *__decap_* $master]
    incr diodes [string match *__diode_* $master]
}

set summary [open $reports/route.txt w]
puts $summary "DRC markers        $markers"
puts $summary "antenna nets       $antenna_nets"
puts $summary "antenna rounds     $rounds"
puts $summary "antenna diodes     $diodes"
puts $summary "decap cells        $decaps"
puts $summary "all nets routed    [expr {$routed ? "yes" : "no"}]"
tee -variable area report_design_area
puts $summary [string trim $area]
close $summary

# A failed stage loses its target, so a database with violations is kept under another name.
# A dirty pass may go on to the final stages by limits given on the command line; both are 0
# in the flow's settings.
if {$markers > $::env(ROUTE_DRC_LIMIT) || $antenna_nets > $::env(ANTENNA_NET_LIMIT) || !$routed} {
    write_db $::env(STAGE_DIR)/route_failed.odb
    set problems [list "$markers DRC markers" "$antenna_nets antenna nets"]
    if {!$routed} {
        lappend problems "unrouted nets"
    }
    utl::error FLW 4 "detailed route ends with [join $problems {, }], see route.txt and route_failed.odb"
}
save_design route
