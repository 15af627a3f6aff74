# ce_solver scan shift mode. Units: ps, fF.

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

# Shift clocks
# Group gate g passes the tck pulse of phase g in every four, so its output is
# a 40 ns clock that rises g tck periods after tck's first edge.
foreach gate [get_cells -filter "ref_name =~ ICGx*" *g_group*] {
  regexp {g_group\[(\d)\]} [get_full_name $gate] -> group
  create_generated_clock -name shift_clk$group -source [get_ports jtag_tck] -master_clock tck \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] \
    [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
}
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
# Chains 4g to 4g+3 belong to group g and shift on its clock.
for {set chain 0} {$chain < 16} {incr chain} {
  set group_clock [at_mean_arrival shift_clk[expr {$chain / 4}]]
  set_input_delay {*}$group_clock -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$group_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$group_clock -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$group_clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Test ports on tck: scan enable and JTAG
set test [at_mean_arrival tck]
set test_in [get_ports {scan_en jtag_tms jtag_tdi}]
set test_out [get_ports {jtag_tdo jtag_tdo_en}]
set_input_delay {*}$test -max 4000 $test_in
set_input_delay {*}$test -min 0 $test_in
set_output_delay {*}$test -max 4000 $test_out
set_output_delay {*}$test -min 0 $test_out

# Functional links
# The link registers shift on the clock of their scan group, so the tester
# drives and samples each link on that group's edge. The placement keeps all
# registers of one link in one group, and the shift clock is read from the
# registers that the link's inputs reach.
proc link_clock {inputs} {
  set clocks {}
  foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    set register [get_cells -of_objects $pin]
    set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
    foreach clock [get_property $clock_pin clocks] {
      set name [get_name $clock]
      if {$name ni $clocks} { lappend clocks $name }
    }
  }
  if {[llength $clocks] != 1} {
    error "link inputs $inputs reach registers on [llength $clocks] clocks ($clocks), not one shift clock"
  }
  return [lindex $clocks 0]
}

foreach {inputs outputs} {
  {cov_valid cov_data* cov_last} {cov_ready}
  {tap_ready} {tap_valid tap_data* tap_last tap_exponent* tap_config* tap_output* tap_status*}
} {
  set link [at_mean_arrival [link_clock $inputs]]
  set_input_delay {*}$link -max 4000 [get_ports $inputs]
  set_input_delay {*}$link -min 0 [get_ports $inputs]
  set_output_delay {*}$link -max 4000 [get_ports $outputs]
  set_output_delay {*}$link -min 0 [get_ports $outputs]
}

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
set test_clocks [get_clocks {tck shift_clk*}]
set_max_delay 8000 -ignore_clock_latency -from [get_clocks ring_clk] -to $test_clocks
set_max_delay 8000 -ignore_clock_latency -from $test_clocks -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $test_clocks
set_false_path -hold -from $test_clocks -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
