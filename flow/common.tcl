# Shared by every OpenROAD stage: libraries, constraints and the estimates they need

proc open_design {input} {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef $::env(SRAM_LEFS) {
            read_lef $lef
        }
    }

    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }

    if {[file extension $input] ne ".odb"} {
        read_verilog $input
        link_design $::env(DESIGN)
    }

    # SDC warnings stop the flow, because signoff fails on a name that matches nothing
    tee -variable ::sdc_log [list read_sdc $::env(SDC)]
    set unmatched [lsearch -all -inline -regexp [split $::sdc_log \n] {not found|no valid|ignored|unknown}]
    if {[llength $unmatched]} {
        puts stderr [join $unmatched \n]
        error "$::env(SDC) names objects that do not exist"
    }

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use [split [string trim [read [open $::env(TECH_DIR)/dont_use.txt]]]]
}

proc save_design {name} {
    write_db $::env(STAGE_DIR)/$name.odb
}
