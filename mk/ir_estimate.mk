# Static IR drop in func before a run: the flow's grid rebuilt on a placed or
# routed database, loaded with a sign-off run's instance powers and fed only
# at the bumps that the flow's configuration gives

IR_ESTIMATE_BUILD   := build/ir_estimate
IR_ESTIMATE_ODB     ?= $(FLOW_RESULTS)/5_1_grt.odb
IR_ESTIMATE_POWER ?= build/signoff/ce_solver/power/instances.tsv
IR_ESTIMATE_LIMIT ?= 2.4
IR_ESTIMATE_REBUILD?= 1
IR_ESTIMATE_OUTLINE  = $(foreach name,$(FLOW_OUTLINE_VARS),$(name)=$$(sed -nE 's/^export $(name) *\??= *//p' $(FLOW_CONFIG)))

# The first sixteen feed points of each rail, which are its first bump's (two
# straps under the pad, eight points on each)
IR_ESTIMATE_ONE_BUMP := '/^sources\.(VDD|VSS) = \[/ { print; inside = 1; kept = 0; next } inside && /^\]/ { inside = 0 } inside && kept++ >= 16 { next } { print }'

.PHONY: ir-estimate ir-estimate-refuses

# $(1) folder, $(2) configuration with the feed points. A run passes only on
# its PASS line and a zero exit. Where a feed point covers none of the
# solver's nodes, the solver makes up sources of its own (PSM-0071 to 0073),
# and that drop would mean nothing.
define ir_estimate_run
	rm -f $(1)/grid.odb $(1)/status
	if [ "$(IR_ESTIMATE_REBUILD)" = 1 ]; then \
	  $(IR_ESTIMATE_OUTLINE) IR_STEP=grid IR_ODB=$(IR_ESTIMATE_ODB) IR_OUT=$(1) \
	    openroad -no_splash -threads 4 -exit scripts/ir_estimate.tcl > $(1)/grid.log 2>&1 && test -f $(1)/grid.odb || \
	    { echo "ir_estimate: FAIL no grid was built (see $(1)/grid.log)"; exit 1; }; \
	fi
	IR_ODB=$(if $(filter 1,$(IR_ESTIMATE_REBUILD)),$(1)/grid.odb,$(IR_ESTIMATE_ODB)) IR_OUT=$(1) IR_CONFIG=$(2) IR_POWER=$(IR_ESTIMATE_POWER) \
	  IR_LIMIT=$(IR_ESTIMATE_LIMIT) openroad -no_splash -threads 4 -exit scripts/ir_estimate.tcl > $(1)/ir_estimate.log 2>&1; \
	  echo $$? > $(1)/status; grep "^ir_estimate" $(1)/ir_estimate.log; \
	  if grep -q "PSM-007[123]" $(1)/ir_estimate.log; then echo "ir_estimate: FAIL the solver made up its own sources"; echo 1 > $(1)/status; fi
endef

# The feed points are written afresh into a copy of the configuration, so the
# estimate follows the bump settings in the flow's configuration.
ir-estimate:
	mkdir -p $(IR_ESTIMATE_BUILD)
	cp signoff/ce_solver.common.toml $(IR_ESTIMATE_BUILD)/ce_solver.toml
	$(IR_ESTIMATE_OUTLINE) tclsh scripts/power_sources.tcl $(IR_ESTIMATE_BUILD)/ce_solver.toml
	$(call ir_estimate_run,$(IR_ESTIMATE_BUILD),$(IR_ESTIMATE_BUILD)/ce_solver.toml)
	test "$$(cat $(IR_ESTIMATE_BUILD)/status)" -eq 0 && grep -q "^ir_estimate: PASS" $(IR_ESTIMATE_BUILD)/ir_estimate.log

# Fed at one bump a rail, the grid must fail on its drop, or the estimate
# proves nothing
ir-estimate-refuses:
	mkdir -p $(IR_ESTIMATE_BUILD)/one_bump
	cp signoff/ce_solver.common.toml $(IR_ESTIMATE_BUILD)/one_bump/all_bumps.toml
	$(IR_ESTIMATE_OUTLINE) tclsh scripts/power_sources.tcl $(IR_ESTIMATE_BUILD)/one_bump/all_bumps.toml > /dev/null
	awk $(IR_ESTIMATE_ONE_BUMP) $(IR_ESTIMATE_BUILD)/one_bump/all_bumps.toml > $(IR_ESTIMATE_BUILD)/one_bump/ce_solver.toml
	$(call ir_estimate_run,$(IR_ESTIMATE_BUILD)/one_bump,$(IR_ESTIMATE_BUILD)/one_bump/ce_solver.toml)
	@if grep -q "^ir_estimate: FAIL V[DS][DS] drop" $(IR_ESTIMATE_BUILD)/one_bump/ir_estimate.log; then \
	  echo "ir_estimate: one bump a rail is refused on its drop, as it must be"; \
	else \
	  echo "ir_estimate: one bump a rail was not refused on its drop"; exit 1; \
	fi
