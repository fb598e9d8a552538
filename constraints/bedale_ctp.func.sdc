# bedale_ctp, functional mode

# Clocks
create_clock -name clk_core -period 12.475 [get_ports clk_core]
create_clock -name clk_ro -period 16.0 [get_ports clk_ro]
set_clock_uncertainty -setup 0.37 [get_clocks {clk_core clk_ro}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ro}]

# Test controls
# Functional mode: both clock muxes pass their functional clock, and the reset
# synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  # Held low in functional mode. The flow sets SCAN_ENABLE_FREE and leaves it free,
  # so that the shift paths (flop to scan input) get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_8x1024_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]

# Design rules
# The SRAM Liberty asks 0.04 ns at the address and mask pins, which no cell can
# drive, and the flow reads a copy without that limit. OpenSTA takes no slew
# limit on a pin, so the whole design gets this one, which the SRAM pins share.
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
if {![info exists ::env(ABSTRACT_VIEW)] || !$::env(ABSTRACT_VIEW)} {
  # The hand-off views are written without it, because write_timing_model
  # would count the clock pins' driving cell into every arc of the block.
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_core clk_ro}]
}
set_load 0.010 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set readout_clock [at_mean_arrival clk_ro]

# West: trigger inputs, orbit and crossing strobes
set_input_delay {*}$core_clock -max 5.6 [get_ports {trig_*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {trig_*}]

# East: link words and busy inputs, 65% of the core period
set_input_delay {*}$core_clock -max 8.109 [get_ports {link_busy[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {link_busy[*]}]
set_output_delay {*}$core_clock -max 8.109 [get_ports {link_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {link_data[*]}]

# North: configuration packets and responses
set_input_delay {*}$core_clock -max 5.0 [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_output_delay {*}$core_clock -max 5.0 [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]

# South: log readout on clk_ro
set_input_delay {*}$readout_clock -max 6.4 [get_ports {log_ready}]
set_input_delay {*}$readout_clock -min 0.0 [get_ports {log_ready}]
set_output_delay {*}$readout_clock -max 6.4 [get_ports {log_data[*] log_valid}]
set_output_delay {*}$readout_clock -min 0.0 [get_ports {log_data[*] log_valid}]

# Scan data pins, idle in this mode but driven by and into functional flops.
# The flow gives each clock chains of its own, and the readout clock's flops
# take the last chain, so its pins count on clk_ro.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 5.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 5.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$readout_clock -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$readout_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$readout_clock -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$readout_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and reach only the clear pins of the
# reset synchronizers, which release them on their own clock. Each is bounded
# to half a core cycle of wire, and there is no hold to check.
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] 6.0
# Core reset, asynchronous assert
set_false_path -hold -from [get_ports rst_core_n]
# Readout reset, bounded like the core reset
set_max_delay -ignore_clock_latency -from [get_ports rst_ro_n] 6.0
# Readout reset, asynchronous assert
set_false_path -hold -from [get_ports rst_ro_n]

# Clock crossings
# clk_core and clk_ro are asynchronous, and every path between them enters a
# synchronizer (four flops for the Gray pointers, two for the resets) or a FIFO
# entry that is read only after its pointer has passed one. Each is bounded to one core period so
# that the Gray bits arrive within one sample of each other, and has no hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ro] 12.475
# Core to readout, asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]
# Readout to core, bounded like core to readout
set_max_delay -ignore_clock_latency -from [get_clocks clk_ro] -to [get_clocks clk_core] 12.475
# Readout to core, asynchronous
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]
