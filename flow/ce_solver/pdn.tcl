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
# A VDD and a VSS strap pass under every bump row (M8) and column (M9), so
# each pad covers a strap of its own net whichever rail it carries. Offsets
# are to the VDD strap's centre, from the core's origin.
set strap_width $::env(MESH_STRAP_WIDTH)
set strap_spacing $::env(MESH_STRAP_SPACING)
set mesh_pitch [expr {$::env(BUMP_PITCH) / 4.0}]
set pair_half [expr {($strap_width + $strap_spacing) / 2.0}]
set core_origin $::env(CORE_INSET)
set x_offset [expr {fmod($::env(BUMP_X0) - $core_origin - $pair_half + 10 * $mesh_pitch, $mesh_pitch)}]
set y_offset [expr {fmod($::env(BUMP_Y0) - $core_origin - $pair_half + 10 * $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $strap_spacing -pitch $mesh_pitch -starts_with POWER -offset $x_offset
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
# The memories' supply pins are M4 bars across their width; M5 straps over
# each macro join them to the core grid's M6.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
