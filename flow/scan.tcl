# Scan: every flop becomes its scan twin; chains are stitched after placement
source $::env(FLOW_DIR)/common.tcl
open_design $::env(STAGE_DIR)/pdn.odb

scan_replace
global_connect

# count
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $master]} {
        if {[regexp {__sdf|__sedf} $master]} {
            incr scan
        } else {
            incr plain
        }
    }
}
set figures [open $::env(REPORT_DIR)/scan.txt w]
puts $figures "scan flops    $scan"
puts $figures "plain flops   $plain"
close $figures
if {$plain} {
    error "$plain flops have no scan twin"
}
save_design scan
