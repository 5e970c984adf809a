# Global route: layer adjustments, repair to the stage margin, antenna repair and timing on the routed estimate
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_DIR)/cts.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# layers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# clock trunks on the default rule
# With overflow left after its passes, the router drops one net's non-default rule and runs
# every pass again. Run G6 spent an hour that way on two trunk nets of the tree's own rule, so
# the trunks are routed on the default rule. C7's clock slew, 0.374 ns at most at ss, was
# estimated without the rule too.
set released 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr released
    }
}
puts "$released nets go back to the default rule"

# route
# Congestion is allowed so that the database and the congestion report are written for the
# overflow to be studied. The stage still fails at the end when overflow remains.
proc route_and_measure {} {
    file delete -force $::reports/groute_congestion.rpt
    tee -variable route_log [list global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -allow_congestion -verbose -congestion_report_file $::reports/groute_congestion.rpt]
    set lines [split $route_log \n]
    set first [lsearch -regexp $lines {Final congestion report}]
    set last [lsearch -start [expr {max($first, 0)}] -regexp $lines {^Total}]
    if {$first < 0 || $last < 0} {
        error "global_route printed no congestion table"
    }
    set ::congestion [join [lrange $lines [expr {$first + 1}] $last] \n]
    set ::overflow [lindex [regexp -all -inline {\S+} [lindex $lines $last]] end]
}
route_and_measure

# timing on the global route
# The SDC is read again so that the port budgets count from the routed clock arrival.
estimate_parasitics -global_routing
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# repair
# Slew and capacitance are repaired first, since the routed guides are longer than the
# placement's estimate (11,797 misses in run G7 without this step). Setup is then repaired to
# the global route's stage margin, and hold at both corners.
# On the routed guides every net that repair_design changes is routed again at once, and each
# such route swept the whole routing grid: the first round over 103,839 nets had not ended after
# 11 minutes in run G13. Slew and capacitance are therefore repaired on the placement's wire
# estimate, with the margin standing for the routes' extra length, and setup and hold, which
# touch few nets, on the routed guides. A route with overflow fails the stage anyway, so it is
# reported unrepaired.
if {$overflow == 0} {
    estimate_parasitics -placement
    repair_design -slew_margin $::env(GROUTE_SLEW_MARGIN) -cap_margin $::env(GROUTE_SLEW_MARGIN)
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(GROUTE_SETUP_MARGIN) -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
    detailed_placement
    global_connect

    # The block is routed again from the start. An incremental route after this repair crashed
    # in detailed placement (run G14), and the overflow that the stage judges is then that of
    # the route it saves.
    route_and_measure
    estimate_parasitics -global_routing
} else {
    puts "repair skipped: global route ends with an overflow of $overflow"
}
estimate_parasitics -global_routing

# antennas
# The SRAM LEF copies carry gate areas on their inputs, so nets into the macros are repaired too.
# The margin leaves room for the longer wires of detailed routing.
# With overflow left, detailed routing takes other paths, so the repair waits for its rounds.
if {$overflow == 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    check_placement
    global_connect
} else {
    puts "antenna repair skipped: global route ends with an overflow of $overflow"
}

estimate_parasitics -global_routing

save_design groute
write_guides $::env(STAGE_DIR)/groute.guide

# reports
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/groute_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/groute_hold_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/groute_hold_paths_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary $reports/groute_timing.txt
set diodes 0
foreach inst [$block getInsts] {
    incr diodes [string match *__diode_* [[$inst getMaster] getName]]
}
set summary [open $reports/groute_timing.txt a]
puts $summary "antenna diodes     $diodes"
puts $summary "\nglobal route usage and overflow\n$congestion"
close $summary
# A dirty pass may let detailed routing start with some overflow left, by a limit given on the
# command line. The limit is 0 in the flow's settings.
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
    error "global route ends with an overflow of $overflow, see groute_congestion.rpt"
}
