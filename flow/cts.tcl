# Clock tree: register trees, SRAM clocks on the leaves, repair at both corners
source $::env(FLOW_DIR)/common.tcl
open_design $::env(STAGE_DIR)/placed.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# SRAM clock pins
# The tree builder gives macros a tree of their own and clocked the SRAMs well ahead of their
# registers. We take the SRAM clock pins off their nets, build the register trees, and then hang
# each SRAM on the leaf net of the nearest register of its own clock net.
proc pin_location {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![string match clk* [[$term getMTerm] getName]] || $net eq "NULL"} continue
        lassign [pin_location $term] x y
        set nearest ""
        set distance Inf
        foreach sink [$net getITerms] {
            if {![regexp {__s?e?df} [[[$sink getInst] getMaster] getName]]} continue
            lassign [pin_location $sink] sink_x sink_y
            set length [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$length < $distance} {
                set distance $length
                set nearest $sink
            }
        }
        if {$nearest eq ""} {
            error "[$inst getName]/[[$term getMTerm] getName] shares [$net getName] with no register"
        }
        lappend sram_clocks [list $term $nearest]
        $term disconnect
    }
}
puts "[llength $sram_clocks] SRAM clock pins wait for the register trees"

# clock port buffers
# Both clock pins sit on the west edge of a 4.7 mm block. Left to the tree builder, the port's
# own driver pulls the wire to the root buffer near the middle, with over 4 ns of slew, so each
# port gets a clkbuf_16 in the first row next to its pin.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {core_clk out_clk} {
    set term [$block findBTerm $port]
    set net [$term getNet]
    set buffer [odb::dbInst_create $block $port_buffer ${port}_port_buffer]
    set buffered [odb::dbNet_create $block ${port}_buffered]
    $buffered setSigType CLOCK
    foreach sink [$net getITerms] {
        $sink disconnect
        $sink connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set pin [$term getBBox]
    set y [expr {[$core yMin] + round(([$pin yMin] - [$core yMin]) / double($row_height)) * $row_height}]
    $buffer setLocation [$core xMin] [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setPlacementStatus PLACED
}

# large clock gates
# The gate of each deflate engine clocks 1,682 registers. Where placement left it, sdlclkp_2
# drove the wire to the subtree's root with up to 2.3 ns of slew, and the tree builder padded
# the other branches with delay buffers to match. Such gates become sdlclkp_4 and move to the
# middle of their registers.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set sinks [[[$inst findITerm GCLK] getNet] getITerms]
    if {[llength $sinks] < 200} continue
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [pin_location $sink] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $inst swapMaster $strong_gate
    $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    puts "[$inst getName] moves to the middle of its [llength $sinks] sinks"
}

global_connect
detailed_placement
estimate_parasitics -placement

# tree
# Dummy loads are left out because the builder picks inv_16 for them and then finds no
# physical master for it (CTS-0118).
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none -dont_use_dummy_load -repair_clock_nets

# SRAM clocks onto the leaves
foreach entry $sram_clocks {
    lassign $entry term register
    set leaf [$register getNet]
    $term connect $leaf
    puts "[[$term getInst] getName]/[[$term getMTerm] getName] joins [$leaf getName] at [[$register getInst] getName]"
}
detailed_placement

# constraints with the tree
# Port budgets follow the mean register arrival only once the tree is marked built, so the SDC
# is read again here.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
# Legalizing the tree moves drivers of long nets too, so slew and capacitance are repaired
# again. As in placement, the static test ports are freed while repair_design runs.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair_timing looks at every corner, so setup is judged at ss_100C_1v60 and hold at
# ff_n40C_1v95 in one pass each.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
check_placement

save_design cts

# reports
set reports $::env(REPORT_DIR)
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
source $::env(FLOW_DIR)/timing_summary.tcl
write_timing_summary $reports/cts_timing.txt
