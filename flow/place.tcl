# Placement: global placement, electrical repair and legalization, then the checks CI relies on
source $::env(FLOW_DIR)/common.tcl
open_design $::env(STAGE_DIR)/scan.odb
set block [ord::get_db_block]

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# regions placed first
# A region holds the cells whose names match its patterns. It is sized from their area and
# the fill wanted, with one side given.
proc region_cells {patterns} {
    set cells {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                break
            }
        }
    }
    return [list $cells $area]
}

proc create_placement_region {name cells left bottom right top} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "%s region %.1f %.1f %.1f %.1f um, %d cells" $name [expr {$left / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] [llength $cells]]
    return [list $region $group]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set regions {}

# palette
# The palette's 3,072 registers and their read logic are about a sixth of the cells but have
# only 63 port nets. Placed in the middle band they sat in the one east-west channel, and every
# net between the two halves of the block crossed them. They are therefore placed in the
# north-west corner beside the first rectangle buffer, where no other traffic passes. The
# region is as wide as the corner allows and as tall as PALETTE_REGION_FILL needs.
lassign [region_cells {u_color_counter.u_palette.*}] palette palette_area
if {[llength $palette] < 3072} {
    error "found [llength $palette] palette cells, fewer than its registers"
}
set north_row_left [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_rect_buffer* [$inst getName]]} {
        set north_row_left [expr {min($north_row_left, [[$inst getBBox] xMin])}]
    }
}
set left [$core xMin]
set right [expr {$north_row_left - round($::env(MACRO_CHANNEL) / 2.0 * $dbu)}]
set height [expr {round($palette_area / $::env(PALETTE_REGION_FILL) / ($right - $left))}]
lappend regions [create_placement_region palette $palette $left [expr {[$core yMax] - $height}] $right [$core yMax]]

# output stage
# The out_clk registers (FIFO read side, synchronizers, enc_out) are kept together beside the
# enc_* pins, so that out_clk reaches one cluster and the output paths stay short. The FIFO's
# 1,168 entries stay out: held in the region with them (run P24), their read multiplexer could
# not spread around them, global placement stalled at 0.10 overflow for 150 iterations, and
# the whole block's wire length grew by 40%.
lassign [region_cells {u_enc_out.* u_output_fifo.read_* u_output_fifo.u_write_pointer_sync.* \
    u_out_reset.* u_reset_handshake.read_* u_reset_handshake.u_request_sync.* \
    u_reset_handshake.u_echo_sync.*}] output output_area
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half [expr {round($::env(STREAM_PIN_SPAN) / 2.0 * $dbu)}]
set height [expr {round($output_area / $::env(OUTPUT_REGION_FILL) / (2 * $half))}]
lappend regions [create_placement_region output $output [expr {$middle - $half}] [$core yMin] \
    [expr {$middle + $half}] [expr {[$core yMin] + $height}]]
set first_placed [concat $palette $output]

# Global placement counts every placement blockage against a region's own space as well, so
# the channel blockages of the floorplan are lifted while the palette is placed. Empty regions
# in their place make it diverge. Only the regions' places are kept from this run, so their
# density is their own.
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -density $::env(PALETTE_DENSITY)

foreach inst $first_placed {
    $inst setPlacementStatus FIRM
}
foreach entry $regions {
    lassign $entry region group
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
foreach corners $channels {
    set blockage [odb::dbBlockage_create $block {*}$corners]
    $blockage setSoft
}

# everything else
global_placement -density $::env(PLACE_DENSITY) {*}$::env(GLOBAL_PLACEMENT_ARGS)
foreach inst $first_placed {
    $inst setPlacementStatus PLACED
}

# scan chains
# Stitched by location once the registers have their places, and before repair, so that the
# chain and enable nets are buffered with the rest.
source $::env(FLOW_DIR)/scan_stitch.tcl

# repair_design leaves nets under case analysis alone, so the static test ports are freed
# while it runs and the SDC is read again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]

# input port buffers
# Driven straight from its pin, enc_tready carried 813 fF and 6.9 ns of slew to loads spread
# over the output stage. Every data input gets a buffer beside its pin, which repair then
# sizes and splits. Clock inputs are left to the clock tree.
buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_4

estimate_parasitics -placement
repair_design
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
detailed_placement

# Legalization moves cells far enough to break slew limits again, so repair runs once more.
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair to the stage margin
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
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
