# Wire delays of long nets, extracted or estimated, for scripts/fit_rc.py
set work $::env(RC_WORK)

# design at the slow corner only
foreach lib $::env(RC_LIBS) {
    read_liberty $lib
}
read_db $::env(RC_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]

proc emit {args} {
    puts $::output [join $args \t]
}

# The wire arcs into every load pin of a net, as {sink edge} pairs.
proc sink_edges {net} {
    set found {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set direction [sta::pin_direction $pin]
        set port [$pin is_top_level_port]
        if {!($direction eq "input" && !$port) && !($direction eq "output" && $port)} continue
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] eq "wire"} {
                    lappend found [list [get_full_name $pin] $edge]
                }
            }
            $edges finish
        }
    }
    $pins finish
    return $found
}

# Late delays in ps of a rising and a falling transition, from the driver pin to each sink and
# through the driving cell's slowest arc to that pin. With one corner loaded, arc_delays holds
# the early and then the late delay.
proc late_delays {edge} {
    set delays {}
    foreach arc [$edge timing_arcs] {
        dict set delays [$arc to_edge_name] [expr {[lindex [$edge arc_delays $arc] 1] * 1e12}]
    }
    return $delays
}

proc emit_sinks {net} {
    set driving {rise 0.0 fall 0.0}
    set entries [sink_edges $net]
    if {[llength $entries]} {
        set edges [[[lindex $entries 0 1] from] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} continue
            dict for {transition delay} [late_delays $edge] {
                dict set driving $transition [expr {max($delay, [dict get $driving $transition])}]
            }
        }
        $edges finish
    }
    foreach entry $entries {
        lassign $entry sink edge
        set wire [late_delays $edge]
        if {![dict exists $wire rise] || ![dict exists $wire fall]} {
            error "[get_full_name $net] to $sink has no rise and fall wire arcs"
        }
        emit sink [get_full_name $net] $sink {*}[lmap value [list [dict get $wire rise] [dict get $wire fall] \
            [dict get $driving rise] [dict get $driving fall]] {format %.6g $value}]
    }
}

if {$::env(RC_MODE) eq "extracted"} {
    define_process_corner -ext_model_index 0 rcx
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $work/extracted.spef
    read_spef $work/extracted.spef

    # long nets
    # Length is routed wire on the routing layers. route_layer_lengths lists every layer of the
    # technology, with vias as counts on the cut layers.
    set routing {}
    foreach layer [[ord::get_db_tech] getLayers] {
        lappend routing [expr {[$layer getRoutingLevel] > 0}]
    }
    set output [open $work/extracted.tsv w]
    set counted 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {POWER GROUND}} continue
        set wire [$db_net getWire]
        if {$wire eq "NULL"} continue
        set length 0.0
        set vias 0
        foreach amount [drt::route_layer_lengths $wire] is_routing $routing {
            if {$is_routing} {
                set length [expr {$length + [ord::dbu_to_microns $amount]}]
            } else {
                incr vias $amount
            }
        }
        if {$length < $::env(RC_MIN_LENGTH)} continue
        emit net [get_full_name $net] [expr {[$db_net getSigType] eq "CLOCK" ? "clock" : "signal"}] \
            [format %.3f $length] $vias
        emit_sinks $net
        incr counted
    }
    emit nets $counted
    emit end
    close $output
} elseif {$::env(RC_MODE) eq "estimated"} {
    # global route with the flow's settings
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -allow_congestion

    # nets of the extraction
    set wanted {}
    set list [open $work/nets.txt]
    while {[gets $list name] >= 0} {
        dict set wanted $name 1
    }
    close $list
    set nets {}
    foreach net [get_nets *] {
        if {[dict exists $wanted [get_full_name $net]]} {
            lappend nets $net
        }
    }

    # rounds
    # The global route takes most of the session, so it is kept, and the fit's step writes the
    # cases of each round from the results of the one before.
    set round 0
    while {[file exists $work/cases_$round.txt]} {
        set output [open $work/estimated_$round.tsv w]
        emit nets [llength $nets] [dict size $wanted]
        set cases [open $work/cases_$round.txt]
        while {[gets $cases line] >= 0} {
            lassign [split $line \t] name estimate commands
            eval $commands
            estimate_parasitics -$estimate
            emit case $name
            foreach net $nets {
                emit_sinks $net
            }
            emit done $name
        }
        close $cases
        emit end
        close $output
        puts [exec -ignorestderr {*}$::env(RC_STEP) $work $round]
        incr round
    }
} else {
    error "RC_MODE is $::env(RC_MODE), not extracted or estimated"
}
