# Finish: filler, final checks, final database, DEF and netlist
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_design $::env(STAGE_DIR)/eco.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)

# filler
filler_placement $::env(FILL_CELLS)
global_connect

# checks
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/finish_antenna.rpt]
set routed [design_is_routed -verbose]
set fillers 0
foreach inst [$block getInsts] {
    incr fillers [string match FILLER_* [$inst getName]]
}

set summary [open $reports/finish.txt w]
puts $summary "filler cells       $fillers"
puts $summary "antenna nets       $antenna_nets"
puts $summary "all nets routed    [expr {$routed ? "yes" : "no"}]"
tee -variable area report_design_area
puts $summary [string trim $area]
close $summary
if {$antenna_nets > $::env(ANTENNA_NET_LIMIT) || !$routed} {
    utl::error FLW 5 "final checks failed, see finish.txt"
}

# outputs
save_design final
write_def $::env(STAGE_DIR)/final.def

# Cells without signal pins (filler, decap, taps) are left out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set types [lmap term [$master getMTerms] {$term getSigType}]
        if {![llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(STAGE_DIR)/final.v
