# Power grid: met1 rails, met4 and met5 straps, met5 across the SRAMs
source $::env(FLOW_DIR)/common.tcl
open_design $::env(STAGE_DIR)/floorplan.odb

# supplies
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# standard cells
# The met5 straps are the block's supply pins, which the level above connects to.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Their vccd1 and vssd1 pins run upright on met4 along both sides; the core's met5 straps
# cross them and drop vias onto the pins.
define_pdn_grid -name sram -voltage_domains Core -macro -cells $::env(SRAM_MACROS) \
    -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach net {vccd1 vssd1} {
    check_power_grid -net $net -error_file $::env(REPORT_DIR)/power_grid_$net.rpt
}
save_design pdn
