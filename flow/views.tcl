# Hand-off views of one mode at one corner, with the abstract and power netlist once
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set design $::env(DESIGN)
set views $::env(VIEW_DIR)
set name ${design}_${mode}_$corner
source $::env(FLOW_DIR)/common.tcl
set first_mode [expr {$mode eq [lindex $::env(VIEW_MODES) 0]}]
set first_corner [expr {$corner eq [lindex $::env(VIEW_CORNERS) 0]}]

read_liberty $::env(CELL_LIB_DIR)/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_DIR)/final.odb
set block [ord::get_db_block]

# parasitics
# The first mode of a corner extracts and the others read its SPEF. Extraction is sign-off's:
# OpenRCX with the kit's rules for the corner, max at ss, nom at tt and min at ff, and the cut
# resistances of the kit's nominal technology LEF at every corner, so both give the same SPEF.
set spef $views/${design}_$corner.spef
if {$first_mode} {
    extract_signoff_parasitics $corner $spef
}

set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wired
    }
}
set nets 0
if {[file exists $spef]} {
    set file [open $spef]
    while {[gets $file line] >= 0} {
        incr nets [string match {\*D_NET *} $line]
    }
    close $file
}
if {!$wired || $nets < $wired} {
    utl::error FLW 6 "$spef holds $nets nets of the $wired routed signal nets"
}
puts "$spef: $nets nets"
read_spef $spef

# constraints
# write_timing_model adds the inputs' driving cell to every arc, so the model is written from a
# copy of the SDC without it. The driving cell is read again before the SDC is written.
set source [open constraints/$mode.sdc]
set model_lines {}
set driver_lines {}
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        lappend driver_lines $line
    } else {
        lappend model_lines $line
    }
}
close $source
foreach {part lines} [list model $model_lines drivers $driver_lines] {
    set file [open $::env(STAGE_DIR)/views_${mode}_$part.sdc w]
    puts $file [join $lines \n]
    close $file
}
set ::clock_tree_built 1
read_sdc $::env(STAGE_DIR)/views_${mode}_model.sdc
set_propagated_clock [all_clocks]

# timing model
# The model is written without the SDC's derates, and the SRAMs inside it have typical Liberty
# only, which the library's comment says.
set liberty $views/$name.lib
write_timing_model -library_name $name -cell_name $design $liberty
set file [open $liberty]
set text [read $file]
close $file
set note "$design in $mode mode at $corner from the routed block and its SPEF. SRAM arcs rest on\
    the kit's typical-only SRAM Liberty at every corner and carry no OCV derate, so every\
    figure through an SRAM is an estimate."
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note\";" text]} {
    utl::error FLW 9 "$liberty has no library comment to fill in"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file

# clock insertion
# The port budgets count from the mean arrival of each clock at its registers. Measured on the
# model's constraints, without a driving cell on the clock port, as the model's arcs are.
set insertion {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict set insertion $clock_name [format %.3f [mean_clock_arrival $clock_name]]
    puts "$clock_name: mean insertion [dict get $insertion $clock_name] ns"
}

# SDC at the ports
# The block's SDC as written back by the timer, regrouped. Budgets move from their reference
# registers to virtual clocks at the mean insertion, which the level above can time against.
read_sdc $::env(STAGE_DIR)/views_${mode}_drivers.sdc
set written $::env(STAGE_DIR)/views_${mode}_written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set commands {}
set command ""
foreach line [split [read $file] \n] {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
    append command [string trimright $line \\] " "
    if {![string match {*\\} $line]} {
        lappend commands [string trim [regsub -all {\s+} $command " "]]
        set command ""
    }
}
close $file

set clocks {}
set mode_commands {}
set variation_commands {}
set electrical_commands {}
set budget_commands {}
set exceptions {}
foreach command $commands {
    regexp {^\S+} $command verb
    set port ""
    regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $command -> prefix port
    switch -- $verb {
        create_clock - set_clock_uncertainty - set_propagated_clock {
            lappend clocks $command
        }
        set_input_delay - set_output_delay {
            if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (?:-add_delay )?(?:-reference_pin \[get_pins \{[^\}]+\}\] )?\[get_ports \{[^\}]+\}\]$} \
                    $command -> verb value clock side]} {
                utl::error FLW 10 "cannot read the port budget '$command'"
            }
            dict lappend budget_commands "$verb -clock \[get_clocks ${clock}_registers\] $side -add_delay [format %.3f $value]" $port
        }
        set_case_analysis {
            dict lappend mode_commands $prefix $port
        }
        set_timing_derate {
            # Derates on the SRAMs' library cells stay inside the block.
            if {![string match {*get_lib_cells*} $command]} {
                dict lappend variation_commands $command {}
            }
        }
        set_driving_cell - set_load {
            dict lappend electrical_commands $prefix $port
        }
        set_max_delay - set_false_path {
            if {[string match {*get_ports*_rst_n*} $command]} {
                dict lappend exceptions resets $command
            } elseif {[string match {*-from*get_clocks*-to*get_clocks*} $command]} {
                dict lappend exceptions crossings $command
            } else {
                utl::error FLW 12 "no reason known for the exception '$command'"
            }
        }
        current_design - set_max_transition - set_max_fanout {
        }
        default {
            utl::error FLW 11 "no place in the SDC at the ports for '$command'"
        }
    }
}

# One command for each set of ports that share a constraint
proc grouped_commands {commands} {
    set lines {}
    dict for {prefix ports} $commands {
        set ports [lsearch -all -inline -not -exact $ports {}]
        if {[llength $ports]} {
            lappend lines "$prefix \[get_ports {[join [lsort -dictionary -unique $ports] " "]}\]"
        } else {
            lappend lines $prefix
        }
    }
    return [join $lines \n]
}

set reasons {
    resets "Both resets are asserted asynchronously and released through reset_sync in each domain, or\n# directly in test mode. The pins are bounded to one core period and hold is not checked."
    crossings "The only paths between the clocks are the output FIFO's Gray pointers and the reset handshake's\n# request, echo and read_held bits into sync_2ff, and the FIFO words that the pointers qualify, each bounded\n# to one core period with hold unchecked."
}
set sdc [open $views/$name.sdc w]
puts $sdc "# $design in $mode mode at its ports, for the views at $corner"
puts $sdc "# Written by flow/views.tcl from constraints/$mode.sdc and the routed block"
puts $sdc ""
puts $sdc "# clocks"
if {$mode eq "func"} {
    puts $sdc "# The duty cycle of core_clk at the port lies between 45% and 55%. Its falling edge is placed at"
    puts $sdc "# 55%, because the block's paths from the falling edge (SRAM read data) end at the next rising"
    puts $sdc "# edge. out_clk is asynchronous to core_clk."
} else {
    puts $sdc "# In shift both clocks come from the tester at 20 MHz with one phase."
}
puts $sdc "# The model's arcs count from the clock ports, so the clocks must be propagated. On an ideal"
puts $sdc "# clock the timer would take the model's clock tree delay off the clock at the port."
puts $sdc [join $clocks \n]
puts $sdc ""
puts $sdc "# mode"
if {$mode eq "func"} {
    puts $sdc "# Test mode and scan shift are off in functional operation."
} else {
    puts $sdc "# Test mode hands the register resets to the pins, and scan enable selects every chain input."
}
puts $sdc [grouped_commands $mode_commands]
puts $sdc ""
puts $sdc "# on-chip variation"
puts $sdc "# The timing model carries no derate, so these apply to its arcs at the level above."
puts $sdc [grouped_commands $variation_commands]
puts $sdc ""
puts $sdc "# electrical"
puts $sdc [grouped_commands $electrical_commands]
puts $sdc ""
puts $sdc "# port budgets"
puts $sdc "# Budgets count from the mean arrival of the clock at the block's registers. Each virtual clock"
puts $sdc "# stands for that arrival, and its latency is the block's mean insertion at $corner."
foreach command $clocks {
    if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \{\S+\}\]$} $command -> clock settings]} {
        puts $sdc "create_clock -name ${clock}_registers $settings"
        puts $sdc "set_clock_latency [dict get $insertion $clock] \[get_clocks ${clock}_registers\]"
    } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $command -> side value clock]} {
        puts $sdc "set_clock_uncertainty $side $value \[get_clocks ${clock}_registers\]"
    }
}
puts $sdc [grouped_commands $budget_commands]
puts $sdc ""
puts $sdc "# exceptions"
puts $sdc "# The virtual clocks stand for the block's clocks at its registers, so they share the"
puts $sdc "# exceptions between the clocks."
dict for {reason lines} $exceptions {
    puts $sdc "# [dict get $reasons $reason]"
    foreach line $lines {
        puts $sdc [regsub -all {\[get_clocks \{(\S+)\}\]} $line {[get_clocks {\1 \1_registers}]}]
    }
}
close $sdc

# abstract and netlist with power pins
if {$first_mode && $first_corner} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set file [open $views/$design.lef]
    set text [read $file]
    close $file
    foreach {supply use} {vccd1 POWER vssd1 GROUND} {
        if {![regexp "\n  PIN $supply\n\[^\n\]*\n    USE $use ;" $text]} {
            utl::error FLW 13 "$views/$design.lef has no $supply pin of use $use"
        }
    }

    # Cells without signal pins (filler, decap, taps) are left out, as in final.v.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set types [lmap term [$master getMTerms] {$term getSigType}]
            if {![llength [lsearch -all -inline -not -regexp $types {POWER|GROUND}]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_power.v
}
