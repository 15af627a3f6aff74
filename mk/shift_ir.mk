# Static IR drop in scan shift, estimated on a placed or routed database

SHIFT_IR_BUILD := build/shift_ir
SHIFT_IR_ODB   ?= $(FLOW_RESULTS)/6_final.odb

# The first eight feed points of each rail, which are its first bump
SHIFT_IR_ONE_BUMP := '/^sources\.(VDD|VSS) = \[/ { print; inside = 1; kept = 0; next } inside && /^\]/ { inside = 0 } inside && kept++ >= 8 { next } { print }'

.PHONY: shift-ir shift-ir-refuses

# A run passes only on its PASS line and a zero exit. Where a feed point
# covers none of the solver's nodes, it makes up sources of its own
# (PSM-0071 to 0073), and that drop would mean nothing.
define shift_ir_run
	mkdir -p $(1)
	SHIFT_IR_ODB=$(SHIFT_IR_ODB) SHIFT_IR_OUT=$(1) SHIFT_IR_CONFIG=$(2) \
	  openroad -no_splash -threads 4 -exit scripts/shift_ir.tcl > $(1)/shift_ir.log 2>&1; \
	  echo $$? > $(1)/status; grep "^shift_ir" $(1)/shift_ir.log; \
	  if grep -q "PSM-007[123]" $(1)/shift_ir.log; then echo "shift_ir: FAIL the solver made up its own sources"; echo 1 > $(1)/status; fi
endef

shift-ir:
	$(call shift_ir_run,$(SHIFT_IR_BUILD),signoff/ce_solver.common.toml)
	test "$$(cat $(SHIFT_IR_BUILD)/status)" -eq 0 && grep -q "^shift_ir: PASS" $(SHIFT_IR_BUILD)/shift_ir.log

# Fed at one bump a rail, the grid must fail on its drop, or the check proves
# nothing
shift-ir-refuses:
	mkdir -p $(SHIFT_IR_BUILD)/one_bump
	awk $(SHIFT_IR_ONE_BUMP) signoff/ce_solver.common.toml > $(SHIFT_IR_BUILD)/one_bump/ce_solver.toml
	$(call shift_ir_run,$(SHIFT_IR_BUILD)/one_bump,$(SHIFT_IR_BUILD)/one_bump/ce_solver.toml)
	@if grep -q "^shift_ir: FAIL V[DS][DS] drop" $(SHIFT_IR_BUILD)/one_bump/shift_ir.log; then \
	  echo "shift_ir: one bump a rail is refused on its drop, as it must be"; \
	else \
	  echo "shift_ir: one bump a rail was not refused on its drop"; exit 1; \
	fi
