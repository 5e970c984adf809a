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

# guides as routed
# The route is redone from guides below, and a net that the ECO does not change keeps the guides
# that it was routed on. Without congestion allowed, the incremental global route on R10's route
# moved 4,556 unchanged nets (met4 guides fell from 18,321 to 10,864), and the full route from
# its guides began at 213,017 violations (E5).
set routed_guides [dict create]
foreach net [$block getNets] {
    set lines {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend lines "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    if {[llength $lines]} {
        dict set routed_guides [$net getName] $lines
    }
}

# Placement estimates go in first, for the nets that the repair creates or changes. Every net
# of the route then takes its extracted parasitics from the SPEF. Without the estimates, new
# nets were timed on wire-load models (EST-0027), and in run E3b repair_design left buf_1 fanout
# buffers on 16 loads that reached 346 fF and 6.3 ns of slew once routed.
estimate_parasitics -placement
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

# incremental global route
global_route -start_incremental

# output port buffers
# Outputs that the placement left on their registers get a buffer, since the block's ports must
# meet logic only through a buffer. Outputs already driven by a buffer are held by dont_touch,
# so that buffer_ports passes them over.
set buffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set drivers [lsearch -all -inline -not [lmap term [$net getITerms] {
        expr {[$term isOutputSignal] ? [[[$term getInst] getMaster] getName] : ""}
    }] ""]
    if {[llength $drivers] == 1 && [string match sky130_fd_sc_hd__buf_* [lindex $drivers 0]]} {
        lappend buffered [get_nets [$net getName]]
    }
}
if {[llength $buffered]} {
    set_dont_touch $buffered
}
buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
if {[llength $buffered]} {
    unset_dont_touch $buffered
}

# buffer_ports puts each buffer on its pin. It is moved beside its register instead, so that it
# drives the wire to the pin. A buf_2 there left 1.02 to 1.44 ns of slew against the 1.0 ns
# limit once routed (run R6), so the buffers are buf_4. In run E3b a register 200 um from its
# pin left a met3 side-area ratio of 479 against 400 at the input of the buffer on the pin, which
# the diode rounds did not mend.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    foreach term [$net getITerms] {
        set buffer [$term getInst]
        if {![$term isOutputSignal] || [dict exists $before [$buffer getName]]} continue
        foreach input [$buffer getITerms] {
            if {![$input isInputSignal]} continue
            foreach source [[$input getNet] getITerms] {
                if {[$source isOutputSignal]} {
                    $buffer setLocation {*}[[$source getInst] getLocation]
                }
            }
        }
    }
}

# repair
# Margins are small here: these are sign-off's parasitics, and only the rerouted nets change.
# The resizer counts antenna diodes as loads and sign-off does not: on R5, wire48/X drove 36
# pins as the resizer counts them and 1 as sign-off does, and each of the 29 nets over the
# fanout limit carried diodes. In run E3b repair_design split such nets with buf_1 fanout
# buffers on 16 loads, which reached 346 fF and 6.3 ns of slew once routed. The fanout limit is
# lifted for this repair, so that slew and capacitance alone decide it.
set_max_fanout 1000 [current_design]
# No margin is given. With the global-route stage's 20% (R7's first ECO), 2,875 cells were new
# or resized, and the incremental global route that followed rerouted nets far beyond them: the
# guides came back with 46% less met4, and the detailed route had 54,808 violations after four
# passes (R6's ECO: 7,121). The nets that stay over a limit get strong buffers below.
repair_design

# strong buffers on the nets that are left over the limits
# repair_design finds a miss on the extracted parasitics but buffers along the net's Steiner
# tree, so a net whose route detours far from its tree keeps its slew: in run R6
# u_engine_1.cell_6803 drove 235 fF on a route of about 1.1 mm to loads 300 um away, and the
# repeater wire4351 a route of 3.8 mm to one SCE pin 1.5 mm away. On R6's extraction 57 nets were
# left after the repair with a 20% margin, and 135 on R7's without one. Each such net gets a
# buf_8 beside its driver, or halfway to its loads when they lie more than ECO_FAR_UM away and
# that point is outside the macros. Its antenna diodes come off, since every net is routed
# again and the antenna rounds put back what the new route needs.
proc violating_nets {} {
    tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
    set block [ord::get_db_block]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
        set slash [string last / $name]
        if {$slash < 0} continue
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict set nets [[$iterm getNet] getName] 1
    }
    return [dict keys $nets]
}

# A pin's centre. The driver and loads are taken at their pins, not at their cells' centres:
# a macro's centre lies inside it, and in R12's ECO the strong buffer on window 2's dout1[9]
# was put at its macro's centre and legalized 238 um away, where its net spanned 517 um against
# 113 um before the ECO and the macro pin drove 194 fF against its 27.56 fF limit.
proc centre_of {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc in_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

proc strengthen_nets {cell far_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster $cell]
    set inserted 0
    set left {}
    foreach name [violating_nets] {
        set net [$block findNet $name]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            lappend left "$name: a port or a non-signal net"
            continue
        }
        set drivers {}
        set loads {}
        set diodes {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                lappend drivers $term
            } elseif {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
                lappend diodes [$term getInst]
            } else {
                lappend loads $term
            }
        }
        if {[llength $drivers] != 1 || ![llength $loads]} {
            lappend left "$name: [llength $drivers] drivers, [llength $loads] loads"
            continue
        }
        set sta_net [get_nets -quiet $name]
        if {[llength $sta_net] != 1} {
            set sta_net [get_nets -quiet [string map {\[ \\\[ \] \\\]} $name]]
        }
        if {[llength $sta_net] != 1} {
            lappend left "$name: not found by name in the timing graph"
            continue
        }
        lassign [centre_of [lindex $drivers 0]] driver_x driver_y
        set x 0
        set y 0
        foreach load $loads {
            lassign [centre_of $load] load_x load_y
            incr x $load_x
            incr y $load_y
        }
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_um * $dbu / 2 || [in_macro $x $y]} {
            set x $driver_x
            set y $driver_y
        }
        foreach diode $diodes {
            odb::dbInst_destroy $diode
        }
        # insert_buffer crashed in OpenROAD 26Q2 when it had to make the names itself
        set buffer_name eco_strong_${inserted}_
        insert_buffer -buffer_cell $cell -net $sta_net -buffer_name $buffer_name -net_name ${buffer_name}net
        set buffer "NULL"
        foreach term [$net getITerms] {
            if {[[$term getInst] getMaster] eq $master && [string match $buffer_name* [[$term getInst] getName]]} {
                set buffer [$term getInst]
            }
        }
        if {$buffer eq "NULL"} {
            utl::error FLW 16 "the buffer inserted on $name does not drive it"
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        incr inserted
    }
    puts "$inserted strong buffers on nets left over the limits; [llength $left] nets left as they are"
    foreach item $left {
        puts "  $item"
    }
}
strengthen_nets sky130_fd_sc_hd__buf_8 $::env(ECO_FAR_UM)

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# shift mode hold
# The scan inputs' paths to the first register of each chain are timed in shift only, so hold
# is repaired once more with the shift SDC, as in the clock-tree stage. The exceptions between
# the two clocks come off first, since shift times them as one clock.
foreach clock {core_clk out_clk} {
    unset_path_exceptions -from [get_clocks $clock]
}
set shift_sdc [file join [file dirname $::env(SDC)] shift.sdc]
tee -variable shift_log [list read_sdc $shift_sdc]
if {[llength [lsearch -all -inline -regexp [split $shift_log \n] {not found|no valid|ignored|unknown}]]} {
    error "$shift_sdc names objects that do not exist"
}
set_propagated_clock [all_clocks]
# Only ss and ff are loaded. The one miss at tt in runs E3b and R6 was on the scan_in paths'
# out_clk reference, which the shift SDC no longer has. Twice the margin (R6) inserted 281 hold
# buffers, most of them on chain paths that met hold at every corner.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# new and resized cells
set changed {}
set changed_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        dict set changed_names $name 1
    }
}

# Decap cells beside each new or resized cell are taken out, so that legalization finds room
# within a few sites. In run E2, with the decaps left in, cells moved up to 53.5 um and the
# incremental route of their nets had not converged after nine passes. A new cell may stand
# between rows until it is legalized, so its row is the nearest one.
set rows [dict create]
foreach inst [$block getInsts] {
    if {![string match *__decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set removed 0
foreach inst $changed {
    set box [$inst getBBox]
    set reach [expr {2 * [$box getDX] + 2000}]
    set left [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    set row [expr {$row_origin + round(double([$box yMin] - $row_origin) / $row_height) * $row_height}]
    foreach y [list [expr {$row - $row_height}] $row [expr {$row + $row_height}]] {
        if {![dict exists $rows $y]} continue
        set kept {}
        foreach decap [dict get $rows $y] {
            lassign $decap x0 x1 cell
            if {$x1 > $left && $x0 < $right} {
                odb::dbInst_destroy $cell
                incr removed
            } else {
                lappend kept $decap
            }
        }
        dict set rows $y $kept
    }
}
puts "$removed decap cells taken out beside [llength $changed] new or resized cells"

# Only new and resized cells are legalized. Every other cell is locked while detailed placement
# runs, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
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
# Congestion is allowed, so that the router routes the changed nets and moves no other net.
# Without it the router made room by moving 4,556 unchanged nets on R10's route, and the
# changed nets' guides then counted on room that the unchanged nets' own guides still held. The
# full route began at 107,321 violations in R10's ECO, against 91,720 with congestion allowed
# (E8) and 89,402 in R10's own detailed route.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

# The detailed route then starts again from the guides on every net, in a session of its own
# (eco_route.tcl). In this session, after the incremental global route, repair_antennas crashed
# in grt::RepairAntennas::setDiodeLoc once the route had ended clean (R7's ECO of 0dffa92), and
# the crash lost the route. The database and guides written here hold the repair and the global
# route, and a new session reads them as the detailed-route stage reads its own.
if {$torn} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    puts "wires of $cleared nets taken out"
}
write_guides $::env(STAGE_DIR)/eco_global.guide

# Changed and new nets take the incremental global route's guides, and every other net those
# of the route; a changed net that the incremental route detoured is boxed to its pins
# (eco_guides.tcl).
source $::env(FLOW_DIR)/eco_guides.tcl
lassign [write_eco_guides $::env(STAGE_DIR)/eco_global.guide $::env(STAGE_DIR)/eco.guide \
    $reports/eco_boxed_guides.txt $rerouted $routed_guides] kept clipped macro_kept
if {!$kept} {
    utl::error FLW 20 "no net of eco_global.guide matched a net routed before the ECO"
}
puts "guides of $kept nets kept as routed, $clipped changed nets boxed to their pins, $macro_kept far ones at macros with their guides as routed beside"

set summary [open $reports/eco.txt w]
puts $summary "new or resized cells  [llength $changed]"
puts $summary "decaps taken out      $removed"
puts $summary "nets routed again     $torn"
puts $summary "guides kept as routed $kept"
puts $summary "changed nets boxed    $clipped"
puts $summary "far nets at macros    $macro_kept"
close $summary
save_design eco_guided
