# ce_solver scan capture mode. Units: ps, fF.

# Clocks
create_clock -name tck -period 10000 [get_ports jtag_tck]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
# clk still clocks the clk-side enable flops of the root mux
create_clock -name clk -period 1111 [get_ports clk]

# Root clock mux
# tck drives the core through the AO22's tck side in the test modes.
set root_mux [get_cells -filter "ref_name =~ AO22x*" *u_root_mux.u_output]
set_case_analysis 0 [get_pins -of_objects $root_mux -filter "lib_pin_name == A2"]
set_case_analysis 1 [get_pins -of_objects $root_mux -filter "lib_pin_name == B2"]

# Capture clock
# Every enabled group gate passes the same tck pulse, so capture is timed on
# tck itself through the gates, which is stricter than the 40 ns frame.
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan port gates
# The scan port gates are open in the test modes. Their test_mode pin comes
# from a TAP register, so it is held open here to time scan_in and scan_out
# through them.
set scan_port_gates [get_cells -quiet {u_scan_in_gate_* u_scan_out_gate_*}]
if {[llength $scan_port_gates]} {
  set_case_analysis 1 [get_pins -of_objects $scan_port_gates -filter "lib_pin_name == B"]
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

# Scan ports
# In capture every group pulses on the tck edge of phase 0.
set test [at_mean_arrival tck]
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$test -max 4000 $scan_in
set_input_delay {*}$test -min 0 $scan_in
set_output_delay {*}$test -max 4000 $scan_out
set_output_delay {*}$test -min 0 $scan_out

# Test ports on tck: scan enable, JTAG and the functional links
set test_in [get_ports {scan_en jtag_tms jtag_tdi cov_valid cov_data* cov_last tap_ready}]
set test_out [get_ports {jtag_tdo jtag_tdo_en cov_ready tap_valid tap_data* tap_last tap_exponent* tap_config* tap_output* tap_status*}]
set_input_delay {*}$test -max 4000 $test_in
set_input_delay {*}$test -min 0 $test_in
set_output_delay {*}$test -max 4000 $test_out
set_output_delay {*}$test -min 0 $test_out

# Ring
set ring [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_in_valid ring_in_data*}]
set ring_out [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Asynchronous inputs
# Each reset is asserted asynchronously and released through its own
# synchronizer, so only its delay to the reset pins and to the gated ready
# and valid outputs is bounded. The block id is a static strap.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports {ring_rst_n ring_block_id*}]
set_false_path -hold -from [get_ports {ring_rst_n ring_block_id*}]
# The TAP resets on both edges of tck, so half a tck period
set_max_delay 5000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# Clock crossings
# The ring clock is asynchronous to the test clocks, and clk meets them only
# in the root mux's enable synchronizers. Each crossing goes through a
# two-flop synchronizer or is data held by a synchronized handshake, so it is
# bounded to one period of its faster clock and hold is not checked.
set test_clocks [get_clocks tck]
set_max_delay 8000 -ignore_clock_latency -from [get_clocks ring_clk] -to $test_clocks
set_max_delay 8000 -ignore_clock_latency -from $test_clocks -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $test_clocks
set_false_path -hold -from $test_clocks -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
