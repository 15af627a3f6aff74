include = ["signoff/ce_solver.limits.toml", "signoff/ce_solver.common.toml", "signoff/ce_solver.$variant.toml"]
name = "ce_solver-$variant"
design = "design.json"

# The power and IR load: func, or shift with -D variant=shift. The layout is
# the ECO's result; -D stage=base judges the routed database before it.
[vars]
variant = "func"
stage = "eco"
bench_revision = ""

[files]
synth = "build/flow/results/asap7/ce_solver/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ce_solver/$stage/6_final.odb"
gds = "build/flow/results/asap7/ce_solver/$stage/6_final.gds"

# The committed hand-off views equal the ones that make views builds from the
# final layout (make release-views copies them)
[[rebuilt]]
committed = "views/ce_solver.lef"
built = "build/views/ce_solver.lef"

[[rebuilt]]
committed = "views/ce_solver_*.lib"
built = "build/views/ce_solver_*.lib"

[[rebuilt]]
committed = "views/scan_chains.json"
built = "build/views/scan_chains.json"
