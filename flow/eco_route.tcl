# ECO route: every net routed again from the ECO's guides, with antenna repair
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antennas.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_DIR)/eco_guided.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# diode names
# The ECO took the diodes off the nets that it changed, and repair_antennas names a new diode
# ANTENNA_<n> from the first free number on. A name that is already taken above that number
# makes the diode's creation fail, and the repair then crashed (segmentation fault in
# setDiodeLoc), so the diodes that stay are numbered again from 1 without a gap.
set diodes {}
foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
        lappend diodes [list $number $inst]
    }
}
set next 1
foreach diode [lsort -integer -index 0 $diodes] {
    set inst [lindex $diode 1]
    if {[$inst getName] ne "ANTENNA_$next" && ![$inst rename ANTENNA_$next]} {
        utl::error FLW 21 "diode [$inst getName] cannot be renamed ANTENNA_$next"
    }
    incr next
}

read_guides $::env(STAGE_DIR)/eco.guide
if {![grt::have_routes]} {
    utl::error FLW 18 "eco_guided.odb and eco.guide hold no global route"
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# route
# Every net starts again from the guides. An incremental detailed route of the changed nets
# alone converged slowly on this block (run E2: 2,337 violations after ten passes, run E3:
# 22,911 after the first), while R5's route from the same global route ended clean. The ECO
# session takes the wires out only when it changed a cell.
set route_args [list -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
set rounds 0
if {![design_is_routed]} {
    detailed_route {*}$route_args
    write_db $::env(STAGE_DIR)/eco_routed.odb
    set failed [catch {
        lassign [repair_route_antennas $route_args $reports/eco_antenna_left.rpt] rounds antenna_nets
    } message]
    if {$failed} {
        write_db $::env(STAGE_DIR)/eco_failed.odb
        utl::error FLW 19 "antenna repair failed, see eco_failed.odb: $message"
    }
}
set antenna_nets [check_antennas -report_file $reports/eco_antenna.rpt]

# detours
# Nets over 500 um whose route is more than three times their pins' half-perimeter, the census
# that found the detours of R10's ECO (119 such nets there, against 68 on R10's own route)
source $::env(FLOW_DIR)/eco_guides.tcl
set dbu [$block getDefUnits]
set detoured 0
set long_nets 0
# dbWire getLength returns a pointer in Tcl, so the length is summed over the wire's segments
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set box [pin_box $net]
    if {[llength $box] != 4} continue
    lassign $box x0 y0 x1 y1
    set half_perimeter [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    set length 0
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                incr length [$shape getLength]
            }
        }
    }
    set length [expr {double($length) / $dbu}]
    if {$length > 500} {
        incr long_nets
        if {$length > 3 * $half_perimeter} {
            incr detoured
        }
    }
}
puts "$detoured of $long_nets routed nets over 500 um are routed at more than three times their pins' half-perimeter"

# results
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
set routed [design_is_routed -verbose]
set summary [open $reports/eco.txt a]
puts $summary "DRC markers           $markers"
puts $summary "antenna nets          $antenna_nets"
puts $summary "antenna rounds        $rounds"
puts $summary "all nets routed       [expr {$routed ? "yes" : "no"}]"
puts $summary "detoured nets         $detoured of $long_nets over 500 um at 3x their pins' half-perimeter"
close $summary
if {$markers > $::env(ROUTE_DRC_LIMIT) || $antenna_nets > $::env(ANTENNA_NET_LIMIT) || !$routed} {
    write_db $::env(STAGE_DIR)/eco_failed.odb
    utl::error FLW 14 "the ECO route ends with $markers DRC markers and $antenna_nets antenna nets, see eco.txt"
}
save_design eco
