# Current per um of supply strap width from the sign-off IR runs' current files
.PHONY: em-density

EM_BUILD    ?= build/em
EM_IR_FUNC  ?= build/signoff/ce_solver/ir
EM_IR_SHIFT ?= build/signoff/ce_solver-shift/ir
EM_DB        = $(or $(ODB),$(ECO_RESULTS)/6_final.odb)

# No limit is judged, because the kit gives no current-density rules. The
# table is written to $(EM_BUILD)/em_density.txt.
em-density:
	mkdir -p $(EM_BUILD)
	openroad -python scripts/em_density.py $(EM_DB) signoff/ce_solver.common.toml $(EM_BUILD) \
	  func=$(EM_IR_FUNC) shift=$(EM_IR_SHIFT)
