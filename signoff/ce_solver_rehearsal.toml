include = ["signoff/ce_solver.limits.toml", "signoff/ce_solver.common.toml", "signoff/ce_solver.$variant.toml"]
name = "ce_solver_rehearsal-$variant"

# The rehearsal of a metal-only change on release 1.2's base layers
# (make rehearsal): the revision moved from 2 to 3, on the RTL copy and the
# bench plusargs that make patches from eco/rehearsal
design = "build/rehearsal/design.json"

[vars]
variant = "func"

[files]
synth = "build/flow/results/asap7/ce_solver/rehearsal/1_2_yosys.v"
odb = "build/flow/results/asap7/ce_solver/rehearsal/6_final.odb"
gds = "build/flow/results/asap7/ce_solver/rehearsal/6_final.gds"

# Every base layer and the supply mesh stay as they are. The signal layers
# held are those that the splice route leaves alone; the layers that changed
# are given in the rehearsal's run record.
[frozen]
start = "build/flow/results/asap7/ce_solver/eco/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["M6", "M7", "M8", "M9", "V6", "V7", "V8"]
reason = "a metal-only change on the base layers of release 1.2: spares and revision ties rewired, no cell added, moved or resized"
