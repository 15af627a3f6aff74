include = ["signoff/ce_solver.limits.toml", "signoff/ce_solver.common.toml", "signoff/ce_solver.$variant.toml"]
name = "ce_solver_rehearsal-$variant"

# The rehearsal of a metal-only change on release 1.2's base layers
# (make rehearsal): the revision moved from 2 to 3, on the RTL copy and the
# bench plusargs that make patches from eco/rehearsal
design = "build/rehearsal/design.json"

[vars]
variant = "func"
# The rehearsal's bench runs all carry +revision=3
bench_revision = ",revision=3"

[files]
synth = "build/flow/results/asap7/ce_solver/rehearsal/1_2_yosys.v"
odb = "build/flow/results/asap7/ce_solver/rehearsal/6_final.odb"
gds = "build/flow/results/asap7/ce_solver/rehearsal/6_final.gds"

# Every base layer and the supply mesh stay as they are. The splice route
# stays at or below M5 (METAL_ECO_TOP_LAYER), so V5 to M9, with the M6
# straps and the M7 to M9 mesh, are held. M1 cannot be: the check counts a
# new V1 via's enclosure as an M1 change. The layers that changed are given
# in the rehearsal's run record.
[frozen]
start = "build/flow/results/asap7/ce_solver/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change on the base layers of release 1.2: spares and revision ties rewired, no cell added, moved or resized"
