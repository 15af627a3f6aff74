# Rehearsal of a metal-only change on the base layers (eco/rehearsal): the
# revision moves from 2 to 3. make applies the RTL and bench patches to
# copies under build/rehearsal, synthesizes the patched RTL for the
# equivalence check, and runs the metal-only ECO stage on the base's final
# database with the netlist patch. It belongs to release 1.2's base and runs
# at commit 97f79d4. Release 1.3's RTL reads revision 3 already, so the RTL
# patch no longer applies there and the target stops at it.

REHEARSAL_BUILD   := build/rehearsal
REHEARSAL_VARIANT := rehearsal
REHEARSAL_PATCHES := eco/rehearsal/rtl.patch eco/rehearsal/bench.patch
REHEARSAL_RESULTS  = $(FLOW_WORK)/results/asap7/ce_solver/$(REHEARSAL_VARIANT)

.PHONY: rehearsal-rtl rehearsal-synth rehearsal rehearsal-signoff

# The design file names the patched RTL copy; the bench, the model and the
# cases stay the project's own
rehearsal-rtl: $(REHEARSAL_BUILD)/design.json
$(REHEARSAL_BUILD)/design.json: design.json $(wildcard rtl/*.sv) $(REHEARSAL_PATCHES)
	rm -rf $(REHEARSAL_BUILD)/rtl $(REHEARSAL_BUILD)/design.json
	mkdir -p $(REHEARSAL_BUILD)/rtl
	cp rtl/*.sv $(REHEARSAL_BUILD)/rtl/
	cp design.json $(REHEARSAL_BUILD)/design.json
	patch --no-backup-if-mismatch -p1 -d $(REHEARSAL_BUILD) < eco/rehearsal/rtl.patch
	patch --no-backup-if-mismatch -p1 -d $(REHEARSAL_BUILD) < eco/rehearsal/bench.patch
	sed -i 's|"rtl/|"$(REHEARSAL_BUILD)/rtl/|' $(REHEARSAL_BUILD)/design.json

rehearsal-synth: $(REHEARSAL_RESULTS)/1_2_yosys.v
$(REHEARSAL_RESULTS)/1_2_yosys.v: $(REHEARSAL_BUILD)/design.json
	$(ORFS_CALL) NUM_CORES=8 FLOW_VARIANT=$(REHEARSAL_VARIANT) \
	  VERILOG_FILES="$$(ls $(REHEARSAL_BUILD)/rtl/*.sv | sort | tr "\n" " ")" clean_synth synth

# The metal-only ECO stage on the base's final database, into the
# rehearsal's own variant
rehearsal: $(REHEARSAL_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory metal-eco METAL_ECO_VARIANT=$(REHEARSAL_VARIANT) \
	  METAL_ECO_PATCH=eco/rehearsal/netlist.eco METAL_ECO_ROUTE_ATTEMPTS=5

REHEARSAL_ARGS ?=
rehearsal-signoff:
	signoff run signoff/ce_solver_rehearsal.toml -j 12 $(REHEARSAL_ARGS) --out build/signoff/ce_solver_rehearsal

# Slack before and after on the switching net that the rehearsal sends
# through a spare buffer pair, and on its neighbours: every net of a cell
# within REHEARSAL_RADIUS um of the net's driver, its load or the two spare
# buffers (scripts/spare_slack.tcl). Before is the base's final database
# with the ECO timing run's parasitics, after the rehearsal's with its own
# sign-off run's; setup at SS and hold at FF in func.
REHEARSAL_NET    := u_solver_core.u_reduce_scalar.u_quotient.g_level[4].g_group[0].x[9]
REHEARSAL_NEAR   := _094910_ _171277_ spare_5_0_buf2_0 spare_5_0_buf2_1
REHEARSAL_PAIR   := rehearsal_pair_a rehearsal_pair_b
REHEARSAL_RADIUS ?= 3
REHEARSAL_SLACK  := $(REHEARSAL_BUILD)/slack
rehearsal_slack = libs=$$($(ORFS) print-$(2)_LIB_FILES | sed -n 's/^[A-Z_]*LIB_FILES: //p'); \
  MODE=func CORNER=$(1) ODB=$(3) SPEF=$(4) LIBS="$$libs" NETS='$(5)' NEAR='$(REHEARSAL_NEAR)' RADIUS=$(REHEARSAL_RADIUS) \
  OUT=$(REHEARSAL_SLACK)/$(6)_$(1).tsv openroad -no_splash -threads 2 -exit scripts/spare_slack.tcl > $(REHEARSAL_SLACK)/$(6)_$(1).log 2>&1 \
  || { tail -n 3 $(REHEARSAL_SLACK)/$(6)_$(1).log; echo "rehearsal slack: FAIL, $(6) at $(1)"; exit 1; }

.PHONY: rehearsal-slack
rehearsal-slack:
	@rm -rf $(REHEARSAL_SLACK); mkdir -p $(REHEARSAL_SLACK)
	@$(call rehearsal_slack,slow,SLOW,$(ECO_RESULTS)/6_final.odb,$(SIGNOFF_ECO)/parasitics/SS.spef,$(REHEARSAL_NET),before) & \
	$(call rehearsal_slack,fast,FAST,$(ECO_RESULTS)/6_final.odb,$(SIGNOFF_ECO)/parasitics/FF.spef,$(REHEARSAL_NET),before) & \
	$(call rehearsal_slack,slow,SLOW,$(REHEARSAL_RESULTS)/6_final.odb,build/signoff/ce_solver_rehearsal/parasitics/SS.spef,$(REHEARSAL_NET) $(REHEARSAL_PAIR),after) & \
	$(call rehearsal_slack,fast,FAST,$(REHEARSAL_RESULTS)/6_final.odb,build/signoff/ce_solver_rehearsal/parasitics/FF.spef,$(REHEARSAL_NET) $(REHEARSAL_PAIR),after) & \
	status=0; for job in 1 2 3 4; do wait -n || status=1; done; test $$status -eq 0 || exit 1; \
	$(PYTHON) scripts/spare_slack_compare.py $(REHEARSAL_SLACK) $(REHEARSAL_NET) $(REHEARSAL_PAIR) | tee $(REHEARSAL_SLACK)/compare.txt
