# Floorplan: the frozen outline, macros, pins and taps
source $::env(FLOW_DIR)/common.tcl
open_design $::env(STAGE_DIR)/synth.v

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite unithd]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The outline was fixed at RTL freeze from the synthesized area at 46% utilization, so a later
# netlist keeps it and only reports its own utilization.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
        error "core size $size um is not a whole number of $pitch um steps"
    }
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
# The layer ranges are kept in the database, where the floorplan check reads them.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

file mkdir $::env(REPORT_DIR)
set figures [open $::env(REPORT_DIR)/floorplan.txt w]
puts $figures [format "cell area     %10.0f um2" $cell_area]
puts $figures [format "macro area    %10.0f um2" $macro_area]
puts $figures [format "core          %10.2f x %.2f um" $core_width $core_height]
puts $figures [format "die           %10.2f x %.2f um" $die_width $die_height]
puts $figures [format "utilization   %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $figures

# macros
# Found by master and instance name, so that the RTL's hierarchy may change around them.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %s %s at (%.2f %.2f) (%.2f %.2f)" [$inst getName] $orient \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set large sky130_sram_2kbyte_1rw1r_32x512_8
set small sky130_sram_1kbyte_1rw1r_32x256_8
set rect_buffers [list [find_macro $large {*u_rect_buffer_0[./]*u_macro}] [find_macro $large {*u_rect_buffer_1[./]*u_macro}]]
set hash_table [find_macro $small {*u_hash_table[./]u_macro}]
set windows {}
foreach engine {0 1 2 3} {
    lappend windows [find_macro $large "*u_engine_$engine\[./\]*u_window\[./\]u_macro"]
}
set large_master [[ord::get_db] findMaster $large]
set small_master [[ord::get_db] findMaster $small]
set large_width [expr {[$large_master getWidth] / double($dbu)}]
set large_height [expr {[$large_master getHeight] / double($dbu)}]
set small_width [expr {[$small_master getWidth] / double($dbu)}]
set small_height [expr {[$small_master getHeight] / double($dbu)}]

set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
proc snap {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}
set channel $::env(MACRO_CHANNEL)

# Global routing cuts the core into 6.9 um cells from the die origin. A macro whose top edge
# ends 2.5 to 3.6 um into such a cell leaves too little capacity beside its upper pins, so each
# top edge is put 0.8 um above a cell boundary.
set gcell 6.9
proc top_below {limit height} {
    return [expr {floor(($limit - 0.8) / $::gcell) * $::gcell + 0.8 - $height}]
}
proc top_above {bottom height} {
    return [expr {ceil(($bottom + $height - 0.8) / $::gcell) * $::gcell + 0.8 - $height}]
}

# north row: rectangle buffers either side of the hash table, under the input strip
set row_width [expr {2 * $large_width + $small_width + 2 * $channel}]
set x [snap [expr {$core_left + ($core_width - $row_width) / 2}] $core_left $site_width]
set top [expr {$core_top - $::env(NORTH_STRIP)}]
set large_y [top_below $top $large_height]
set small_y [top_below $top $small_height]
place_at [lindex $rect_buffers 0] $x $large_y $::env(RECT_BUFFER_ORIENT)
set x [snap [expr {$x + $large_width + $channel}] $core_left $site_width]
place_at $hash_table $x $small_y $::env(HASH_TABLE_ORIENT)
set x [snap [expr {$x + $small_width + $channel}] $core_left $site_width]
place_at [lindex $rect_buffers 1] $x $large_y $::env(RECT_BUFFER_ORIENT)

# south row: windows spread along the length, lifted for the lower-edge pins
set y [top_above [expr {$core_bottom + $::env(WINDOW_LIFT)}] $large_height]
set end_gap $::env(WINDOW_END_GAP)
set gap [expr {($core_width - 2 * $end_gap - 4 * $large_width) / 3}]
if {$gap < $channel} {
    error "windows are [format %.1f $gap] um apart, under the $channel um channel"
}
foreach window $windows index {0 1 2 3} orient [list $::env(WEST_WINDOW_ORIENT) $::env(WEST_WINDOW_ORIENT) $::env(EAST_WINDOW_ORIENT) $::env(EAST_WINDOW_ORIENT)] {
    set x [snap [expr {$core_left + $end_gap + $index * ($large_width + $gap)}] $core_left $site_width]
    place_at $window $x $y $orient
}

# channel blockages
# Soft blockages keep global placement out of the channels either side of the hash table;
# repair buffers may still go there, next to the table's side pins.
foreach buffer $rect_buffers {
    set buffer_box [$buffer getBBox]
    set table_box [$hash_table getBBox]
    set left [expr {min([$buffer_box xMax], [$table_box xMax])}]
    set right [expr {max([$buffer_box xMin], [$table_box xMin])}]
    set bottom [expr {max([$buffer_box yMin], [$table_box yMin])}]
    set upper [expr {min([$buffer_box yMax], [$table_box yMax])}]
    create_blockage -region [lmap value [list $left $bottom $right $upper] {expr {$value / double($dbu)}}] -soft
}

# pins
# pix_* at the middle of the north edge, enc_* at the middle of the south edge, the rest west
set pixel_ports {pix_*}
set stream_ports {enc_*}
set west_ports {*clk *rst_n test_mode scan_*}
foreach term [$block getBTerms] {
    set sides 0
    foreach pattern [concat $pixel_ports $stream_ports $west_ports] {
        incr sides [string match $pattern [$term getName]]
    }
    if {$sides != 1} {
        error "port [$term getName] matches $sides pin groups"
    }
}
set middle [expr {$die_width / 2}]
set half [expr {$::env(PIXEL_PIN_SPAN) / 2}]
set_io_pin_constraint -pin_names $pixel_ports -region top:[expr {$middle - $half}]-[expr {$middle + $half}]
set half [expr {$::env(STREAM_PIN_SPAN) / 2}]
set_io_pin_constraint -pin_names $stream_ports -region bottom:[expr {$middle - $half}]-[expr {$middle + $half}]
set_io_pin_constraint -pin_names $west_ports -region left:*
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# taps
# Rows under 14 um beside a macro would get no tap in reach, so they are removed.
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

save_design floorplan
