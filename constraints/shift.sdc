# caledonia_enc, scan shift mode

# clocks
# In shift both clocks come from the tester at 20 MHz with one phase, so we time paths between
# them as synchronous. Lockup latches carry the chains across.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name out_clk -period 50.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.40 [get_clocks {core_clk out_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk out_clk}]

# mode
set_case_analysis 1 [get_ports test_mode] ;# test mode hands the register resets to the reset pins
set_case_analysis 1 [get_ports scan_en] ;# scan enable selects the chain input of every scan flop and opens every clock gate

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take 10% at every corner.
set srams [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late 1.10 $srams

# electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
# The limit also stands in for the kit's 0.04 ns at the SRAM address and mask pins, which no
# sky130 driver meets at the slow corner.
set_max_transition 1.0 [current_design]
set_max_fanout 16 [current_design]

# port budgets
source /opt/signoff/sdc.tcl

# scan ports
# Each port's budget counts from the mean clock arrival at its port registers, as the
# specification's port budgets do. The stitcher gives chain 7 the out_clk registers, so scan_in[7]
# meets out_clk registers first, and every other input meets core_clk registers. Every chain
# ends on a core_clk register, chain 7 after its lockup latch. Each scan port first counted
# from both clocks. In shift both clocks leave the tester together, and out_clk's
# registers see the edge about 3 ns before core_clk's at tt, so the out_clk reference asked the
# paths from scan_in[0] to scan_in[6] for that much hold delay into core_clk registers. Run R6
# repaired it with five delay cells on each path (6.1 ns at ss), which then missed the
# functional setup budget of the same ports by 1.146 ns.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out*}]
set core_outside [at_mean_arrival core_clk]
set out_outside [at_mean_arrival out_clk]
set_input_delay {*}$core_outside -max 15.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_input_delay {*}$out_outside -max 15.0 [get_ports {scan_in[7]}]
set_input_delay {*}$out_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 15.0 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs

# pixel input and encoded output
# The functional ports keep their functional budgets, although the tester strobes none of them
# during shift, because their registers still shift and launch onto them.
set pixel_inputs [get_ports {pix_data* pix_valid}]
set_input_delay {*}$core_outside -max 5.3 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 5.3 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]
set stream_outputs [get_ports {enc_tdata* enc_tkeep* enc_tlast enc_tuser enc_tvalid}]
set_input_delay {*}$out_outside -max 6.4 [get_ports enc_tready]
set_input_delay {*}$out_outside -min 0.0 [get_ports enc_tready]
set_output_delay {*}$out_outside -max 6.4 $stream_outputs
set_output_delay {*}$out_outside -min 0.0 $stream_outputs

# resets
# In test mode the reset pins reach the registers directly. We bound them to one core period
# and leave hold unchecked, as in functional mode.
set resets [get_ports {core_rst_n out_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
