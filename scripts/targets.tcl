# Statement-of-work targets that signoff does not judge, from the final database
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set report [open $::env(TARGETS_OUT) w]
set missed 0

proc line {text} {
    puts $::report $text
    puts $text
}

proc verdict {name passed measured target} {
    line [format "%-4s %-28s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $measured $target]
    if {!$passed} {
        incr ::missed
    }
}

proc area_um2 {master dbu} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc core_area_um2 {block} {
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# starting utilization
# The synthesized cells and the macros over the core, as the floorplan stage sizes it before
# the taps go in, so the figure is read from that stage's database.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(TARGETS_FLOORPLAN)
set start_block [[$start_db getChip] getBlock]
set start_area 0.0
foreach inst [$start_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set start_area [expr {$start_area + [area_um2 [$inst getMaster] [$start_block getDefUnits]]}]
}
set start_utilization [expr {100.0 * $start_area / [core_area_um2 $start_block]}]
odb::dbDatabase_destroy $start_db

# cells by kind
# Physical cells (fill, decap, taps, antenna diodes) are counted apart from the cells that carry
# the netlist's logic and its buffers.
proc count_cells {block} {
    set counts [dict create cells 0 fill 0 decap 0 tap 0 diode 0 macros 0]
    set used_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind tap
        } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
            set kind diode
        } elseif {[string match *__decap_* [$master getName]]} {
            set kind decap
        } else {
            set kind cells
        }
        if {![$inst isPlaced]} {
            error "[$inst getName] is not placed"
        }
        dict incr counts $kind
        if {$kind in {cells diode tap macros}} {
            set used_area [expr {$used_area + [area_um2 $master [$block getDefUnits]]}]
        }
    }
    dict set counts used_area $used_area
    return $counts
}

# placed cells
# The specification's cells figure is a count as placed, so the placement stage's database is
# counted: the synthesized netlist with scan, the taps apart, and placement's own buffers. Later
# stages add clock buffers, hold buffers, antenna diodes and the ECO's cells, which the final
# database's count below reports beside it.
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(TARGETS_PLACED)
set placed_counts [count_cells [[$placed_db getChip] getBlock]]
odb::dbDatabase_destroy $placed_db
set placed [dict get $placed_counts cells]

# final database
open_design $::env(TARGETS_DATABASE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set counts [count_cells $block]
set final_utilization [expr {100.0 * [dict get $counts used_area] / [core_area_um2 $block]}]

line "$::env(TARGETS_DATABASE), placed $::env(TARGETS_PLACED), floorplan $::env(TARGETS_FLOORPLAN)"
line ""
verdict "starting utilization" [expr {abs($start_utilization - 46.0) < 0.5}] \
    [format "%.1f%%" $start_utilization] "46%, to the nearest percent"
# The planned size is the specification's cells figure, read from its limits.
set limits [open $::env(TARGETS_LIMITS)]
if {![regexp -line {^cells\s*=\s*(\d+)\s*$} [read $limits] -> planned]} {
    error "no cells figure in $::env(TARGETS_LIMITS)"
}
close $limits
verdict "placed cells" [expr {abs($placed - $planned) <= 0.1 * $planned}] $placed \
    "about [format %d $planned] (within 10%)"
line [format "     %-28s %-16s %s" "cells at the final database" [dict get $counts cells] \
    "with [expr {[dict get $counts cells] - $placed}] added after placement; [dict get $counts diode] antenna diodes apart"]
line [format "     %-28s %-16s %s" "final utilization" [format "%.1f%%" $final_utilization] \
    "cells, diodes, taps and macros over the core"]
line [format "     %-28s %s" "not counted" \
    "[dict get $counts tap] taps, [dict get $counts diode] antenna diodes, [dict get $counts decap] decap, [dict get $counts fill] fill, [dict get $counts macros] macros"]

# parasitics
# Sign-off's SPEF of each corner is read when a whole run has left one. Otherwise the database
# is extracted here with the platform's rules, which hold one process corner.
set spefs {}
foreach corner {slow fast} {
    set lib [file tail [lindex $::env([string toupper $corner]_LIBS) 0]]
    if {![regexp {__(\w+)\.lib$} $lib -> name]} {
        error "cannot tell the $corner corner from $lib"
    }
    dict set spefs $corner [file join $::env(TARGETS_SIGNOFF) parasitics $name.spef]
}
if {[file exists [dict get $spefs slow]] && [file exists [dict get $spefs fast]]} {
    dict for {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
    set parasitics "sign-off SPEF"
} else {
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(TARGETS_OUT).spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        error "OpenRCX extracted nothing from $::env(TARGETS_DATABASE), which must be routed"
    }
    read_spef $spef
    set parasitics "OpenRCX with $::env(RCX_RULES)"
}

# clock arrival at the registers
# Each register counts at the middle of its early and late arrival, and skew is the spread of
# those arrivals over every register of the clock, as in the flow's timing summary.
line ""
line "clock arrival at the registers, $parasitics"
line "clock      corner   registers   insertion mean / min / max (ns)   skew (ns)"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {core_clk out_clk} {
    if {![dict exists $latencies $clock]} {
        error "no register of $clock has a clock arrival"
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    if {[dict size $times] != 2} {
        error "$clock has arrivals at [dict keys $times], not at the slow and fast corners"
    }
    dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        line [format "%-10s %-8s %9d   %.3f / %.3f / %.3f   %.3f" $clock $corner [llength $values] \
            [expr {$mean * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
}

close $report
if {$missed} {
    error "$missed targets missed, see $::env(TARGETS_OUT)"
}
