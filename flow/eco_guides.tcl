# ECO guides: the guides that the ECO's route starts from, sourced by eco.tcl
#
# Changed and new nets take the incremental global route's guides, and every other net those
# of the route.
#
# With congestion allowed, the incremental global route sent some changed nets round the
# congested middle band: on R10's ECO the guides of _47872_, whose pins lie within 470 x 27 um,
# ran the block's whole height, and it was routed at 5,093 um against 1,096 um before the ECO;
# 119 nets over 500 um were routed at more than three times their pins' half-perimeter, against
# 68 on the route before the ECO, and sign-off failed on their slew and setup. A changed net
# whose guides reach more than ECO_GUIDE_DETOUR_UM beyond its pins' box therefore takes instead
# that box, widened by ECO_GUIDE_BOX_UM and snapped out to the global-route grid, on every
# signal layer above the lowest, so that the detailed route finds its way inside it.
#
# A far net whose box meets a macro keeps its incremental guides, since the box might hold no
# way round the macro, and takes the guides that it was routed on before the ECO beside them, so
# that the short way it had stays open. In R12's ECO such nets kept their incremental guides
# alone: the route sent reset_net_170 (pins within 411 x 779 um) over 6,631 um against 2,913 um
# before the ECO, and net4663 to the hash table's din0[13] over 4,463 um against 1,216 um, and
# sign-off failed on their slew. Adding the box as well (R13's ECO) gave these 86 nets a quarter
# of the met4 guide area, and the route still had 4,889 violations on met3 to met5 at its 8th
# pass, against 4,980 at its 6th.
proc pin_box {net} {
    set box {}
    foreach term [$net getITerms] {
        set rect [$term getBBox]
        lappend box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    foreach term [$net getBTerms] {
        set rect [$term getBBox]
        lappend box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    if {![llength $box]} {
        return {}
    }
    lassign [lindex $box 0] x0 y0 x1 y1
    foreach rect $box {
        lassign $rect a b c d
        set x0 [expr {min($x0, $a)}]
        set y0 [expr {min($y0, $b)}]
        set x1 [expr {max($x1, $c)}]
        set y1 [expr {max($y1, $d)}]
    }
    list $x0 $y0 $x1 $y1
}

# The lowest signal layer is given only the global-route cells of the net's pins, for pin
# access, as the global route gives it: with the box on met1 as well (ffb5db1), R11's ECO route
# drew long met1 wires through the boxes, and all of the 65 violations left after 18 passes were
# met1 shorts and spacing.
proc pin_cell_guides {net grid_x grid_y layer} {
    set lines {}
    foreach term [$net getITerms] {
        set rect [$term getBBox]
        set cell [list [snap_down $grid_x [$rect xMin]] [snap_down $grid_y [$rect yMin]] \
            [snap_up $grid_x [expr {[$rect xMax] + 1}]] [snap_up $grid_y [expr {[$rect yMax] + 1}]] $layer]
        if {[lsearch -exact $lines $cell] < 0} {
            lappend lines $cell
        }
    }
    return $lines
}

# A box over a macro could hold no path round it, so such a net keeps its guides
proc box_meets_macro {x0 y0 x1 y1} {
    foreach box $::eco_macro_boxes {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            return 1
        }
    }
    return 0
}

proc snap_down {grid value} {
    set found [lindex $grid 0]
    foreach line $grid {
        if {$line > $value} break
        set found $line
    }
    return $found
}

proc snap_up {grid value} {
    foreach line $grid {
        if {$line >= $value} {
            return $line
        }
    }
    return [lindex $grid end]
}

# Writes target_path from the incremental global route's guides in source_path: the nets in
# the dict rerouted take those guides, boxed where they reach far, and every other net its
# guides in the dict routed_guides. The boxed nets are listed in report_path. Returns the
# counts of nets kept as routed, boxed, and far with a box that meets a macro.
proc write_eco_guides {source_path target_path report_path rerouted routed_guides} {
    set block [ord::get_db_block]
    set ::eco_macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set dbu [$block getDefUnits]
    set detour [expr {round($::env(ECO_GUIDE_DETOUR_UM) * $dbu)}]
    set widen [expr {round($::env(ECO_GUIDE_BOX_UM) * $dbu)}]
    set gcell_grid [$block getGCellGrid]
    if {$gcell_grid eq "NULL"} {
        utl::error FLW 22 "the block has no global-route grid to snap the ECO's guide boxes to"
    }
    set grid_x [concat [$gcell_grid getGridX] [[$block getDieArea] xMax]]
    set grid_y [concat [$gcell_grid getGridY] [[$block getDieArea] yMax]]
    set signal_layers {}
    lassign [split $::env(SIGNAL_LAYERS) -] bottom top
    set tech [ord::get_db_tech]
    for {set level [[$tech findLayer $bottom] getRoutingLevel]} {$level <= [[$tech findLayer $top] getRoutingLevel]} {incr level} {
        lappend signal_layers [[$tech findRoutingLayer $level] getName]
    }

    set source [open $source_path]
    set target [open $target_path w]
    set boxed [open $report_path w]
    puts $boxed "# changed nets whose incremental guides reached farther than $::env(ECO_GUIDE_DETOUR_UM) um beyond their pins' box"
    puts $boxed "# net  pins' box (um)  guides' box (um)"
    set kept 0
    set clipped 0
    set macro_kept 0
    set name ""
    set lines {}
    while {[gets $source line] >= 0} {
        if {$line eq "("} {
            set lines {}
        } elseif {$line eq ")"} {
            if {![dict exists $rerouted $name] && [dict exists $routed_guides $name]} {
                set lines [dict get $routed_guides $name]
                incr kept
            } elseif {[dict exists $rerouted $name] && [llength $lines]} {
                set net [$block findNet $name]
                set pins {}
                if {$net ne "NULL"} {
                    set pins [pin_box $net]
                }
                if {[llength $pins] == 4} {
                    lassign $pins px0 py0 px1 py1
                    lassign [lindex $lines 0] gx0 gy0 gx1 gy1
                    foreach guide $lines {
                        lassign $guide a b c d
                        set gx0 [expr {min($gx0, $a)}]
                        set gy0 [expr {min($gy0, $b)}]
                        set gx1 [expr {max($gx1, $c)}]
                        set gy1 [expr {max($gy1, $d)}]
                    }
                    set bx0 [snap_down $grid_x [expr {$px0 - $widen}]]
                    set by0 [snap_down $grid_y [expr {$py0 - $widen}]]
                    set bx1 [snap_up $grid_x [expr {$px1 + $widen}]]
                    set by1 [snap_up $grid_y [expr {$py1 + $widen}]]
                    set far [expr {$gx0 < $px0 - $detour || $gy0 < $py0 - $detour || $gx1 > $px1 + $detour || $gy1 > $py1 + $detour}]
                    if {$far && [box_meets_macro $bx0 $by0 $bx1 $by1]} {
                        puts $boxed [format "%s  %.1f %.1f %.1f %.1f  %.1f %.1f %.1f %.1f  guides as routed beside its own: the box meets a macro" $name \
                            {*}[lmap v [list $px0 $py0 $px1 $py1 $gx0 $gy0 $gx1 $gy1] {expr {double($v) / $dbu}}]]
                        if {[dict exists $routed_guides $name]} {
                            foreach guide [dict get $routed_guides $name] {
                                if {[lsearch -exact $lines $guide] < 0} {
                                    lappend lines $guide
                                }
                            }
                        }
                        incr macro_kept
                    } elseif {$far} {
                        puts $boxed [format "%s  %.1f %.1f %.1f %.1f  %.1f %.1f %.1f %.1f" $name \
                            {*}[lmap v [list $px0 $py0 $px1 $py1 $gx0 $gy0 $gx1 $gy1] {expr {double($v) / $dbu}}]]
                        set lines [pin_cell_guides $net $grid_x $grid_y [lindex $signal_layers 0]]
                        foreach layer [lrange $signal_layers 1 end] {
                            lappend lines [list $bx0 $by0 $bx1 $by1 $layer]
                        }
                        incr clipped
                    }
                }
            }
            puts $target "$name\n(\n[join $lines \n]\n)"
        } elseif {[llength $line] == 1} {
            set name $line
        } else {
            lappend lines $line
        }
    }
    close $source
    close $target
    close $boxed
    return [list $kept $clipped $macro_kept]
}
