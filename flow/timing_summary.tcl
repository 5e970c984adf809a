# Slack, clock arrival and repair figures of one stage, written by cts.tcl and groute.tcl

proc slack_of {group delay corner} {
    set path [find_timing_paths -path_group $group -path_delay $delay -corner $corner -group_path_count 1]
    return [expr {[llength $path] ? [format %.3f [get_property $path slack]] : "none"}]
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

proc write_timing_summary {file} {
    set summary [open $file w]

    # slack
    foreach clock {core_clk out_clk} {
        puts $summary "$clock setup WNS at ss_100C_1v60: [slack_of $clock max slow] ns"
        puts $summary "$clock hold WNS at ff_n40C_1v95: [slack_of $clock min fast] ns"
    }
    puts $summary "setup TNS at ss_100C_1v60: [format %.3f [total_negative_slack -corner slow -max]] ns"
    puts $summary "hold TNS at ff_n40C_1v95: [format %.3f [total_negative_slack -corner fast -min]] ns"
    puts $summary "setup WNS at ss_100C_1v60, all groups: [format %.3f [worst_slack -corner slow -max]] ns"
    puts $summary "hold WNS at ff_n40C_1v95, all groups: [format %.3f [worst_slack -corner fast -min]] ns"

    # clock arrival at the registers
    # Each register counts at the middle of its early and late arrival, as sign-off counts it.
    # Skew is the spread of those arrivals over all registers of the clock.
    set macros [::clock_arrival::macros]
    puts $summary "\nclock      corner   registers   insertion mean / min / max (ns)   skew (ns)"
    dict for {clock pins} [::clock_arrival::latencies $macros] {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
            }
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $summary [format "%-10s %-8s %9d   %s / %s / %s   %s" $clock $corner [llength $values] \
                [ns $mean] [ns $low] [ns $high] [ns [expr {$high - $low}]]]
        }
    }

    # clock arrival at the SRAMs
    puts $summary "\nSRAM clock pin                               clock      corner   arrival (ns)"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {![string match clk* [[$term getMTerm] getName]]} continue
            set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
            dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
                dict for {corner time} $corners {
                    puts $summary [format "%-44s %-10s %-8s %s" [get_full_name $pin] $clock $corner [ns $time]]
                }
            }
        }
    }

    # cells added by the tree and by repair
    set kinds [dict create clock 0 hold 0 setup 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^(clkbuf|clkload|clone|cts)} $name]} {
            dict incr kinds clock
        } elseif {[string match hold* $name]} {
            dict incr kinds hold
        } elseif {[regexp {^(rebuffer|split|gate_clone|clone)} $name]} {
            dict incr kinds setup
        }
    }
    puts $summary "\nclock tree cells   [dict get $kinds clock]"
    puts $summary "hold buffers       [dict get $kinds hold]"
    puts $summary "setup buffers      [dict get $kinds setup]"
    tee -variable area report_design_area
    puts $summary [string trim $area]
    close $summary
}
