# Rehearsal of a metal-only change on the base layers (eco/rehearsal): the
# revision moves from 2 to 3. make applies the RTL and bench patches to
# copies under build/rehearsal, synthesizes the patched RTL for the
# equivalence check, and runs the metal-only ECO stage on the base's final
# database with the netlist patch.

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
	  METAL_ECO_PATCH=eco/rehearsal/netlist.eco

REHEARSAL_ARGS ?=
rehearsal-signoff:
	signoff run signoff/ce_solver_rehearsal.toml -j 12 $(REHEARSAL_ARGS) --out build/signoff/ce_solver_rehearsal
