# ce_solver functional mode. Units: ps, fF.

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 10000 [get_ports jtag_tck]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Root clock mux
# clk drives the core through the AO22's clk side, so tck clocks only the TAP
# and the frame sequencer. Holding the two enable pins keeps tck off the core
# tree without hiding the mux's own enable flops.
set root_mux [get_cells -filter "ref_name =~ AO22x*" *u_root_mux.u_output]
set_case_analysis 1 [get_pins -of_objects $root_mux -filter "lib_pin_name == A2"]
set_case_analysis 0 [get_pins -of_objects $root_mux -filter "lib_pin_name == B2"]

# Scan enable and scan ports
# Scan is off in this mode. The scan port gates (added when the chains are
# stitched) are held closed on their test_mode pin, since test_mode is a
# register output, so scan_in and scan_out are constant.
set_case_analysis 0 [get_ports scan_en]
set scan_port_gates [get_cells -quiet {u_scan_in_gate_* u_scan_out_gate_*}]
if {[llength $scan_port_gates]} {
  set_case_analysis 0 [get_pins -of_objects $scan_port_gates -filter "lib_pin_name == B"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_load 10.0 [get_ports {ring_out* jtag_tdo* scan_out*}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

source /opt/signoff/sdc.tcl

# Covariance link
set core [at_mean_arrival clk]
set covariance_in [get_ports {cov_valid cov_data* cov_last}]
set_input_delay {*}$core -max 500 $covariance_in
set_input_delay {*}$core -min 0 $covariance_in
set_output_delay {*}$core -max 500 [get_ports cov_ready]
set_output_delay {*}$core -min 0 [get_ports cov_ready]

# Tap link
set tap_out [get_ports {tap_valid tap_data* tap_last tap_exponent* tap_config* tap_output* tap_status*}]
set_output_delay {*}$core -max 445 $tap_out
set_output_delay {*}$core -min 0 $tap_out
set_input_delay {*}$core -max 445 [get_ports tap_ready]
set_input_delay {*}$core -min 0 [get_ports tap_ready]

# Ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# JTAG
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 4000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$test -max 4000 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$test -min 0 [get_ports {jtag_tdo jtag_tdo_en}]

# Asynchronous inputs
# Each reset is asserted asynchronously and released through its own
# synchronizer, so only its delay to the flops' reset pins and through them
# to the gated ready and valid outputs is bounded, by the period of the
# domain it resets. The block id is a static strap.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports {ring_rst_n ring_block_id*}]
set_false_path -hold -from [get_ports {ring_rst_n ring_block_id*}]
# The TAP resets on both edges of tck, so half a tck period
set_max_delay 5000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# Clock crossings
# Core, ring and test clocks are asynchronous. Every crossing goes through a
# two-flop synchronizer or is data held stable by a synchronized handshake,
# so it is bounded to one core period and hold is not checked.
foreach {from to} {clk ring_clk ring_clk clk clk tck tck clk} {
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
