# Power grid: rails, lower straps, macro grid and the M8/M9 bump mesh
source flow/ce_solver/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Bump mesh
# VDD and VSS straps alternate on M8 and M9 at a sixteenth of the bump pitch,
# so each net repeats every eighth. A bump's centre lies midway between a VDD
# strap and the VSS strap east of (or above) it, which puts two whole straps
# of each net under every pad, and a strap of each net below the bottom row's
# pads, where pdngen would otherwise end the M9 straps short of them. M7 keeps
# a pair every quarter pitch under the M9 straps, to leave signals most of the
# layer. Offsets are to the VDD strap's centre, from the core's origin.
set strap_width $::env(MESH_STRAP_WIDTH)
set strap_spacing $::env(MESH_STRAP_SPACING)
set mesh_pitch [expr {$::env(BUMP_PITCH) / 8.0}]
set pair_step [expr {$strap_width + $strap_spacing}]
if {abs(2 * $pair_step - $mesh_pitch) > 1e-6} {
  utl::error FLW 993 "MESH_STRAP_WIDTH and MESH_STRAP_SPACING must add up to a sixteenth of BUMP_PITCH."
}
set core_origin $::env(CORE_INSET)
set x_offset [expr {fmod($::env(BUMP_X0) - $core_origin - $pair_step / 2.0 + $::env(BUMP_PITCH), $mesh_pitch)}]
set y_offset [expr {fmod($::env(BUMP_Y0) - $core_origin - $pair_step / 2.0 + $::env(BUMP_PITCH), $mesh_pitch)}]
set m7_width 0.544
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$pair_step - $m7_width}] \
  -pitch [expr {2 * $mesh_pitch}] -starts_with POWER -offset $x_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $mesh_pitch -starts_with POWER -offset $y_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $mesh_pitch -starts_with POWER -offset $x_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays fail the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# The memories' supply pins are M4 bars across their width. Over each macro
# and its halo, M5 straps every 1.08 um join every bar, and M6 straps every
# 2.16 um join those to M7, twice the core's density on both layers. With M5
# at the core's pitch and no M6 of their own, the work memories read 1.4 mV
# more on VSS at r09's load.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
