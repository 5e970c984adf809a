# caledonia_enc, functional mode

# core_clk
# The port's duty cycle lies between 45% and 55%. We time the latest falling edge, because the
# window SRAMs give read data after it and the deflate match loop closes on the next rising edge.
create_clock -name core_clk -period 13.333 -waveform {0 7.333} [get_ports core_clk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# out_clk
create_clock -name out_clk -period 16.0 [get_ports out_clk]
set_clock_uncertainty -setup 0.48 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# mode
set_case_analysis 0 [get_ports test_mode] ;# test mode is off in functional operation
set_case_analysis 0 [get_ports scan_en] ;# scan shift is off in functional operation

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

# pixel input (core_clk)
set pixel_inputs [get_ports {pix_data* pix_valid}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.3 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 5.3 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# encoded output (out_clk)
set stream_outputs [get_ports {enc_tdata* enc_tkeep* enc_tlast enc_tuser enc_tvalid}]
set out_outside [at_mean_arrival out_clk]
set_input_delay {*}$out_outside -max 6.4 [get_ports enc_tready]
set_input_delay {*}$out_outside -min 0.0 [get_ports enc_tready]
set_output_delay {*}$out_outside -max 6.4 $stream_outputs
set_output_delay {*}$out_outside -min 0.0 $stream_outputs

# resets
# Both resets are asserted asynchronously and released through reset_sync in each domain. We
# bound the pin to the registers to one core period and leave hold unchecked.
set resets [get_ports {core_rst_n out_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock domain crossings
# The only paths between the clocks are the output FIFO's Gray pointers and the reset
# handshake's request, echo and read_held bits into sync_2ff, and the FIFO words that the
# pointers qualify. Each is bounded to one core period, so a word has settled before its pointer can be
# seen, and hold is left unchecked.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks out_clk]
set_false_path -hold -from [get_clocks out_clk] -to [get_clocks core_clk]

# scan ports
# In functional operation the level above holds scan_in static and ignores scan_out. They get
# the pixel stream's budget, so that the wires between the west edge and the ends of each chain
# are still timed and buffered. Each input counts from the clock of its chain's first register:
# chain 7 starts on the out_clk registers and the other chains on core_clk ones.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out*}]
set_input_delay {*}$core_outside -max 5.3 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_input_delay {*}$out_outside -max 5.3 [get_ports {scan_in[7]}]
set_input_delay {*}$out_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_outside -max 5.3 $scan_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_outputs
