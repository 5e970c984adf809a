# ECO: electrical, setup and hold repair on the extracted route, then incremental routing
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set reports $::env(REPORT_DIR)

# extraction
# Each corner is extracted in a session of its own, as sign-off does, before the repair session.
if {[info exists ::env(ECO_EXTRACT_CORNER)]} {
    read_db $::env(STAGE_DIR)/route.odb
    extract_signoff_parasitics $::env(ECO_EXTRACT_CORNER) $::env(STAGE_DIR)/eco_$::env(ECO_EXTRACT_CORNER).spef
    exit
}

open_design $::env(STAGE_DIR)/route.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
read_spef -corner slow $::env(STAGE_DIR)/eco_$::env(SLOW_CORNER).spef
read_spef -corner fast $::env(STAGE_DIR)/eco_$::env(FAST_CORNER).spef
source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# Margins are small here: these are sign-off's parasitics, and only the rerouted nets change.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells are legalized. Every other cell is locked while detailed placement
# runs, so that its wires stay valid.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# Every net on a new, resized or moved cell is routed again. The resizer has already taken out
# the wires of the nets that it changed (run E1), so the nets are counted whether or not a wire
# is left to remove.
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set rerouted [$net getName] 1
    }
}
set torn [dict size $rerouted]
puts "[llength $changed] new or resized cells, $torn nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
if {$torn} {
    detailed_route {*}$route_args
    set rounds 0
    set antenna_nets [check_antennas]
    while {$antenna_nets && $rounds < $::env(ANTENNA_ROUNDS)} {
        repair_antennas sky130_fd_sc_hd__diode_2
        detailed_route {*}$route_args
        incr rounds
        set antenna_nets [check_antennas]
    }
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]

# results
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set routed [design_is_routed -verbose]
set summary [open $reports/eco.txt w]
puts $summary "new or resized cells  [llength $changed]"
puts $summary "nets routed again     $torn"
puts $summary "DRC markers           $markers"
puts $summary "antenna nets          $antenna_nets"
puts $summary "all nets routed       [expr {$routed ? "yes" : "no"}]"
close $summary
if {$markers > $::env(ROUTE_DRC_LIMIT) || $antenna_nets > $::env(ANTENNA_NET_LIMIT) || !$routed} {
    write_db $::env(STAGE_DIR)/eco_failed.odb
    utl::error FLW 14 "the ECO route ends with $markers DRC markers and $antenna_nets antenna nets, see eco.txt"
}
save_design eco
