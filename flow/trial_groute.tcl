# Trial global route of the placed database, to judge a placement before the clock tree is built
source $::env(FLOW_DIR)/common.tcl
open_design $::env(STAGE_DIR)/placed.odb
set reports $::env(REPORT_DIR)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A report left by an earlier trial must not stand for this one.
file delete -force $reports/trial_groute_congestion.rpt

# The clock nets are still unbuffered here and are routed as they are, so a trial reads more
# overflow than the global route after the tree does with the same placement.
tee -variable route_log [list global_route -congestion_iterations $::env(TRIAL_ROUTE_ITERATIONS) \
    -allow_congestion -verbose -congestion_report_file $reports/trial_groute_congestion.rpt]

set lines [split $route_log \n]
set first [lsearch -regexp $lines {Final congestion report}]
set last [lsearch -start [expr {max($first, 0)}] -regexp $lines {^Total}]
if {$first < 0 || $last < 0} {
    error "global_route printed no congestion table"
}
# The router writes no congestion report for a route without overflow, so an empty one stands
# for it.
set overflow [lindex [regexp -all -inline {\S+} [lindex $lines $last]] end]
if {$overflow == 0 && ![file exists $reports/trial_groute_congestion.rpt]} {
    close [open $reports/trial_groute_congestion.rpt w]
}
set summary [open $reports/trial_groute.txt w]
puts $summary "trial global route of placed.odb, $::env(TRIAL_ROUTE_ITERATIONS) congestion passes"
puts $summary [join [lrange $lines [expr {$first + 1}] $last] \n]
close $summary
