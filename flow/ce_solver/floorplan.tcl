# Floorplan: macros, keep-outs and pins on the L outline
source flow/ce_solver/setup.tcl

set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set inset $::env(CORE_INSET)
set halo $::env(MACRO_HALO)
set core_left $inset
set core_right [expr {$width - $inset}]
set core_bottom $inset
set core_top [expr {$height - $inset}]
set notch_x [expr {$width / 2.0}]
set notch_y [expr {$height / 2.0}]

# Warm-start banks
# Three facing pairs along the south edge of the long arm, flush with the
# east and south core edges. In a pair the west bank is mirrored so that both
# pin edges face the shared channel, which holds their pin buffers.
set channel $::env(MACRO_CHANNEL)
lassign [macro_size [macro_by_name {g_ws\[0\]}]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $channel}]
set channel_centres {}
for {set pair 0} {$pair < 3} {incr pair} {
  set pair_right [expr {$core_right - (2 - $pair) * $pair_width}]
  set west [macro_by_name "g_ws\\\[[expr {2 * $pair}]\\\]"]
  set east [macro_by_name "g_ws\\\[[expr {2 * $pair + 1}]\\\]"]
  set west_x [expr {$pair_right - $pair_width}]
  place_fixed_macro $west $west_x $core_bottom MY $halo
  place_fixed_macro $east [expr {$pair_right - $bank_width}] $core_bottom R0 $halo
  set channel_left [expr {$west_x + $bank_width}]
  lappend channel_centres [expr {$channel_left + $channel / 2.0}]

  # A soft blockage keeps the global placer out of the channel, so the pin
  # and hold buffers still fit after repair. The legalizer may use it; a
  # partial blockage (-max_density) is hard to the legalizer, which then
  # failed on 124 cells placed there.
  create_blockage -region [list [expr {$channel_left + $halo}] [expr {$core_bottom + 1.0}] \
    [expr {$channel_left + $channel - $halo}] [expr {$core_bottom + $bank_height}]] -soft
}
set wall_left [expr {$core_right - 3 * $pair_width}]

# Covariance memories
# North edge of the short arm: the kernel table faces the covariance logic
# on the west, the cross-correlation memory faces the centre.
set kernel [macro_by_name {u_kernel_ram}]
set xcorr [macro_by_name {u_xcorr_ram}]
lassign [macro_size $kernel] kernel_width kernel_height
lassign [macro_size $xcorr] xcorr_width xcorr_height
set kernel_x [expr {$core_left + 0.30 * ($notch_x - $core_left)}]
set xcorr_x [expr {$core_left + 0.62 * ($notch_x - $core_left)}]
place_fixed_macro $kernel $kernel_x [expr {$core_top - $kernel_height}] R0 $halo
place_fixed_macro $xcorr $xcorr_x [expr {$core_top - $xcorr_height}] MY $halo

# Work memories
# Back to back at the height of the notch's inner corner, 16 um west of the
# notch: the west one faces the lanes, the east one the update and the tap
# output.
set work0 [macro_by_name {g_work\[0\]}]
set work1 [macro_by_name {g_work\[1\]}]
lassign [macro_size $work0] work_width work_height
set work_right [expr {$notch_x - 16.0}]
set work_bottom [expr {$notch_y - $work_height / 2.0}]
place_fixed_macro $work0 [expr {$work_right - 2 * $work_width}] $work_bottom R0 $halo
place_fixed_macro $work1 [expr {$work_right - $work_width}] $work_bottom MY $halo

# Pins
# Taps follow the interpolator's order from the pin table; the rest go by
# interface to their edges.
set corner_gap 2.0
foreach {edge pins} [pin_table $::env(PIN_TABLE)] {
  if {$edge eq "notch_south"} {
    place_pin_row $pins notch_south $notch_y [expr {$notch_x + $corner_gap}] [expr {$width - $corner_gap}]
  } elseif {$edge eq "notch_west"} {
    place_pin_row $pins notch_west $notch_x [expr {$notch_y + $corner_gap}] [expr {$height - $corner_gap}]
  }
}

set covariance [concat cov_valid cov_ready cov_last [bus_bits cov_data 64]]
place_pin_row $covariance west 0 [expr {$notch_y + $corner_gap}] [expr {$height - $corner_gap}]

set ring [concat ring_clk ring_rst_n [bus_bits ring_block_id 5] ring_in_valid [bus_bits ring_in_data 48] \
  ring_out_valid [bus_bits ring_out_data 48]]
set jtag {jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo jtag_tdo_en}
set scan [concat scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
# The core clock and reset enter below the inner corner, where the clock
# root sits, or just west of the bank wall where it reaches under the corner.
set clock_x [expr {min($notch_x, $wall_left - 3.0)}]
set south_end [expr {min($wall_left, $clock_x - 4.0) - $corner_gap}]
place_pin_row [concat $ring $jtag $scan] south 0 $corner_gap $south_end
place_pin_row {clk rst_n} south 0 [expr {$clock_x - 1.0}] [expr {$clock_x + 1.0}]

check_pins_on_tracks

# Scan flop swap
if {![file exists flow/scan/swap.tcl]} {
  utl::error FLW 954 "flow/scan/swap.tcl is missing: the floorplan would have no scan flops"
}
source flow/scan/swap.tcl
