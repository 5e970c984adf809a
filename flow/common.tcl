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

# OpenRCX extraction as sign-off extracts: the kit's rules for the corner (max at ss, nom at tt,
# min at ff) and the cut resistances of the kit's nominal technology LEF at every corner
proc extract_signoff_parasitics {corner spef} {
    switch -glob $corner {
        ss_* { set rules max }
        tt_* { set rules nom }
        ff_* { set rules min }
        default { utl::error FLW 7 "no extraction rules for corner $corner" }
    }
    set kit [odb::dbDatabase_create]
    odb::read_lef $kit $::env(CUT_RESISTANCE_LEF)
    foreach layer [[$kit getTech] getLayers] {
        if {[$layer getType] ne "CUT" || [$layer getResistance] <= 0} continue
        set cut [[ord::get_db_tech] findLayer [$layer getName]]
        if {$cut eq "NULL"} {
            utl::error FLW 8 "cut layer [$layer getName] of $::env(CUT_RESISTANCE_LEF) is not in the design's technology"
        }
        $cut setResistance [$layer getResistance]
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
}
