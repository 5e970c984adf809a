# Yosys: RTL from design.json to a flat sky130hd netlist
yosys -import
package require json

set design [json::json2dict [read [open $::env(DESIGN_JSON)]]]
set top [dict get $design top]
set out $::env(STAGE_DIR)

# kit cells and SRAMs as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set includes {}
foreach folder [dict get $design inc] {
    lappend includes -I $folder
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$includes {*}[dict get $design files]
hierarchy -check -top $top

# The engines and feeders are four copies of one module each. We keep them as modules until
# mapping is done, so that synthesis cannot merge equal registers across the copies.
foreach module $::env(KEEP_MODULES) {
    select -assert-min 1 $module\$*
    setattr -mod -set keep_hierarchy 1 $module\$*
}

# generic synthesis
# -noabc keeps yosys's own ABC pass off the gate netlist, which would turn the Kogge-Stone
# carry chains back into ripple adders.
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# register names
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use {}
foreach cell [split [string trim [read [open $::env(TECH_DIR)/dont_use.txt]]]] {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use
opt

# logic, mapped for delay at the slow corner
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_2"
puts $constraints "set_load 0.005"
close $constraints
setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    -liberty $::env(SLOW_LIB) {*}$dont_use -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

# Cells of the kept modules are given public names, so that flattening adds the instance path
# and placement can find every cell of one module by name.
foreach module $::env(KEEP_MODULES) {
    yosys rename -enumerate -pattern cell_% $module\$*/c:\$*
}

# flatten for OpenROAD
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

# reports and netlist
tee -o $out/synth_check.txt check -mapped
tee -o $out/synth_stat.txt stat -liberty $::env(SLOW_LIB) {*}[concat {*}[lmap lib $::env(SRAM_LIBS) {list -liberty $lib}]]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
