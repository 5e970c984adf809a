# Placement: global placement, electrical repair and legalization, then the checks CI relies on
source $::env(FLOW_DIR)/common.tcl
open_design $::env(STAGE_DIR)/scan.odb
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# palette
# Spread by density alone, the palette's 3,072 registers and its read multiplexer filled about
# 1.5 mm of the middle band, and the multiplexer's nets overflowed global routing there. The
# palette is therefore placed first, in a region under the hash table between the two windows
# below it, where the color counter writes it and the formatter reads it. The rest of the
# block is then placed around it.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set hash_table {}
set windows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[string match *u_hash_table* [$inst getName]]} {
            lappend hash_table $inst
        } elseif {[string match *u_window* [$inst getName]]} {
            lappend windows $inst
        }
    }
}
if {[llength $hash_table] != 1} {
    error "expected one hash-table macro, found [llength $hash_table]"
}
set hash_box [$hash_table getBBox]
set hash_centre [expr {([$hash_box xMin] + [$hash_box xMax]) / 2}]
set region_left [[$block getCoreArea] xMin]
set region_right [[$block getCoreArea] xMax]
foreach window $windows {
    set box [$window getBBox]
    if {[$box xMax] <= $hash_centre} {
        set region_left [expr {max($region_left, [$box xMax] + $halo)}]
    } elseif {[$box xMin] >= $hash_centre} {
        set region_right [expr {min($region_right, [$box xMin] - $halo)}]
    }
}
set region_top [expr {[$hash_box yMin] - $halo}]
set region_bottom [expr {$region_top - round($::env(PALETTE_REGION_HEIGHT) * $dbu)}]

set region [odb::dbRegion_create $block palette]
odb::dbBox_create $region $region_left $region_bottom $region_right $region_top
set group [odb::dbGroup_create $region palette]
foreach inst [$block getInsts] {
    if {[string match u_color_counter.u_palette.* [$inst getName]]} {
        $group addInst $inst
    }
}
set palette [$group getInsts]
if {[llength $palette] < 3072} {
    error "palette region holds [llength $palette] cells, fewer than its registers"
}
puts [format "palette region %.1f %.1f %.1f %.1f um, %d cells" [expr {$region_left / double($dbu)}] \
    [expr {$region_bottom / double($dbu)}] [expr {$region_right / double($dbu)}] \
    [expr {$region_top / double($dbu)}] [llength $palette]]

# Global placement counts every placement blockage against a region's own space as well, so
# the channel blockages of the floorplan are lifted while the palette is placed. Empty regions
# in their place make it diverge. Only the palette's places are kept from this run, so its
# density is the palette's own.
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -density $::env(PALETTE_DENSITY)

foreach inst $palette {
    $inst setPlacementStatus FIRM
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
foreach corners $channels {
    set blockage [odb::dbBlockage_create $block {*}$corners]
    $blockage setSoft
}

# everything else
global_placement -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_ARGS)
foreach inst $palette {
    $inst setPlacementStatus PLACED
}

# scan chains
# Stitched by location once the registers have their places, and before repair, so that the
# chain and enable nets are buffered with the rest.
source $::env(FLOW_DIR)/scan_stitch.tcl

# repair_design leaves nets under case analysis alone, so the static test ports are freed
# while it runs and the SDC is read again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
detailed_placement

# Legalization moves cells far enough to break slew limits again, so repair runs once more.
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
global_connect
read_sdc $::env(SDC)
estimate_parasitics -placement

save_design placed

# timing at the slow corner
set reports $::env(REPORT_DIR)
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -format end \
    -digits 3 > $reports/place_setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 3 > $reports/place_hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set summary [open $reports/place_timing.txt w]
foreach clock {core_clk out_clk} {
    set path [find_timing_paths -path_group $clock -path_delay max -corner slow -group_path_count 1]
    set slack [expr {[llength $path] ? [format %.3f [get_property $path slack]] : "none"}]
    puts $summary "$clock setup WNS at ss_100C_1v60: $slack ns"
}
puts $summary "setup TNS at ss_100C_1v60: [format %.3f [total_negative_slack -max]] ns"
puts $summary "hold WNS at ff_n40C_1v95: [format %.3f [worst_slack -min]] ns"
tee -variable area report_design_area
puts $summary [string trim $area]

# failing setup endpoints by register or pin, bus bits folded together
set worst [dict create]
set count [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set name [regsub -all {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]}]
    set slack [get_property $path slack]
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
    }
}
puts $summary "\n  count   worst (ns)   failing endpoint"
foreach entry [lsort -real -index 0 [lmap {name slack} $worst {list $slack $name}]] {
    lassign $entry slack name
    puts $summary [format "%7d   %10.3f   %s" [dict get $count $name] $slack $name]
}
close $summary

# checks for CI
set failures {}

# unconstrained endpoints
# Scan data and enable pins stay open until the chains are stitched, so those are only counted.
tee -variable setup_report {check_setup -verbose -unconstrained_endpoints}
set report [open $reports/place_check_setup.rpt w]
puts $report $setup_report
close $report
set unstitched 0
set unconstrained 0
foreach line [lsearch -all -inline -regexp [split $setup_report \n] {^  \S}] {
    if {[regexp {^\s*(.*)/(SCD|SCE)$} $line -> name pin] && [set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]] ne "NULL"
            && [[$inst findITerm $pin] getNet] eq "NULL"} {
        incr unstitched
    } else {
        incr unconstrained
    }
}
puts "$unstitched scan pins wait for stitching"
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints, see place_check_setup.rpt"
}

# legal placement
if {[catch {check_placement -verbose -report_file_name $reports/place_check_placement.rpt}]} {
    lappend failures "check_placement found faults, see place_check_placement.rpt"
}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name reaches outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set far [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# supply pins
set loose 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins are on no supply net"
}
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net -error_file $reports/place_power_grid_$net.rpt} message]} {
        lappend failures "$net: $message"
    }
}

if {[llength $failures]} {
    puts stderr "placement checks failed:\n  [join $failures "\n  "]"
    exit 1
}
puts "placement checks passed"
