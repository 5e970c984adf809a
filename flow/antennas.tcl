# Antenna repair after a detailed route, shared by the routing and ECO stages

# Diodes while each round leaves fewer nets, since each round costs another detailed route. The
# nets still over a limit are routed again above the layer that breaks it. repair_antennas
# passes over a net that already carries diodes (GRT-0243), and on R7 such a net kept a 152 um
# met1 run into one gate (side-area ratio 410 against 400) through every round, because its
# global route laid the run on met1. Returns the rounds taken and the nets left.
proc repair_route_antennas {route_args report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rounds 0
    set antenna_nets [check_antennas]
    while {$antenna_nets && $rounds < $::env(ANTENNA_ROUNDS)} {
        repair_antennas sky130_fd_sc_hd__diode_2
        detailed_route {*}$route_args
        incr rounds
        set before $antenna_nets
        set antenna_nets [check_antennas]
        if {$antenna_nets >= $before} {
            break
        }
    }
    if {!$antenna_nets} {
        return [list $rounds 0]
    }

    # violated layers by net
    check_antennas -report_file $report
    set source [open $report]
    set violated [dict create]
    foreach line [split [read $source] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net_name $name
        } elseif {[regexp {^\s+Layer: (\S+)} $line -> name]} {
            set layer_name $name
        } elseif {[string match *(VIOLATED)* $line]} {
            dict lappend violated $net_name $layer_name
        }
    }
    close $source
    if {![dict size $violated]} {
        utl::error FLW 17 "check_antennas counts $antenna_nets nets, but $report names no violated layer"
    }

    # lift and route again
    # A run of more than one routing cell on a violated layer moves two layers up, in the same
    # direction, with guides on both layers between at each end for the vias. Pin guides stay.
    set lifted 0
    dict for {name layers} $violated {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 15 "$report names net $name, which the block does not hold"
        }
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[lsearch -exact $layers [$layer getName]] < 0 || [$layer getType] ne "ROUTING"} continue
            set middle [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
            set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 2}]]
            if {$upper eq "NULL" || [$upper getRoutingLevel] > [[$tech findLayer [lindex [split $::env(SIGNAL_LAYERS) -] end]] getRoutingLevel]} continue
            set box [$guide getBox]
            set cell [$box minDXDY]
            if {[$box maxDXDY] <= $cell} continue
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net $upper $upper [odb::new_Rect $x1 $y1 $x2 $y2] 0
            if {[$box dx] > [$box dy]} {
                set ends [list [list $x1 $y1 [expr {$x1 + $cell}] $y2] [list [expr {$x2 - $cell}] $y1 $x2 $y2]]
            } else {
                set ends [list [list $x1 $y1 $x2 [expr {$y1 + $cell}]] [list $x1 [expr {$y2 - $cell}] $x2 $y2]]
            }
            foreach end $ends {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$end] 0
                odb::dbGuide_create $net $middle $middle [odb::new_Rect {*}$end] 0
            }
            incr lifted
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "[dict size $violated] nets over an antenna limit routed again, $lifted guides lifted"
    detailed_route {*}$route_args
    incr rounds
    return [list $rounds [check_antennas]]
}
