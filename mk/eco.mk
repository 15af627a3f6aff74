# ECO on the routed database, and the final stage on its result
#
# After the first sign-off run has extracted the routed database, the last
# setup and hold misses are repaired against its parasitics, one mode and one
# corner a session (flow/ce_solver/eco.tcl). The result becomes the
# 5_route.odb of the variant ECO_VARIANT, so that the flow's own final stage
# (fill, report, GDS) runs on it there.

# This file is read before mk/flow.mk, so its targets cannot use the flow's
# variables: the work folder is named here again, and the base results are
# expanded a second time.
ECO_VARIANT    ?= $(if $(filter-out 2,$(or $(LANES),2)),lanes$(LANES)_eco,eco)
ECO_WORK       := build/flow
ECO_RESULTS     = $(ECO_WORK)/results/asap7/ce_solver/$(ECO_VARIANT)
ECO_LOGS        = $(ECO_WORK)/logs/asap7/ce_solver/$(ECO_VARIANT)
ECO_STAMPS      = $(ECO_WORK)/stamps/$(ECO_VARIANT)
# The parasitics of the timing run on the routed database (make signoff's
# first step). Every target that names an ECO database as a prerequisite
# (views, the floorplan check) reads the ECO's stamp with this folder, so a
# different default would rerun the ECO, which empties its folder first.
ECO_SPEF_DIR   ?= build/signoff/routed/parasitics
ECO_SDC_DIR    ?= constraints
ECO_CORES      ?= 4
ECO_ROUTE_CORES ?= 11
# Slew at SS goes first, so that the hold steps after it see the stronger
# drivers
ECO_STEPS       = func:slow func:fast capture:slow capture:fast shift:slow
ECO_HOLD_MARGIN = 12
# Release 1.0's functional setup at SS (ps), which the ECO must keep
ECO_SETUP_FLOOR = 21.5
# A net over the slew limit is split into parts of at most ECO_SLEW_PINS
# loads, each driven by an ECO_SLEW_BUFFER at its centre
ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_L
ECO_SLEW_PINS   = 32
# Pins are judged against 288 ps, a tenth inside Liberty's 320 ps limit, and
# repaired to 280 ps, because the repaired nets are routed again
ECO_SLEW_LIMIT  = 288
ECO_SLEW_TARGET = 280
# r10's ECO route stopped once with DRT-1231 on this untouched scan-enable
# leaf (runs/r10-eco.rst); its wires go first, as in the signed-off route
ECO_REROUTE_NETS ?= scan_en_leaf_39_net
ECO_INPUTS      = flow/ce_solver/eco.tcl flow/ce_solver/setup.tcl flow/ce_solver/route.tcl flow/lib/repair.tcl flow/lib/slew.tcl \
  $(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc $(ECO_SDC_DIR)/capture.sdc
# The parasitics count without their header's date, which each extraction
# writes anew
ECO_SPEFS       = $(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
  LANES=$(LANES) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(ECO_CORES)

# $(1) mode, $(2) corner, $(3) input, $(4) output (empty: report only),
# $(5) parasitics, $(6) log
eco_session = /usr/bin/time -f "$(6): %e s, %M kB" $(ECO_ORFS) run RUN_SCRIPT=flow/ce_solver/eco.tcl \
  ECO_MODE=$(1) CORNERS=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) ECO_SPEF=$(5) ECO_SDC_DIR=$(ECO_SDC_DIR) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_SLEW_PINS=$(ECO_SLEW_PINS) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) \
  RUN_LOG_NAME_STEM=$(6)
spef_of = $$([ $(1) = slow ] && echo SS || echo FF)

$(ECO_STAMPS)/eco: flow-force
	$(call content_stamp,$(ECO_INPUTS),for f in $(ECO_SPEFS); do test -f $$f || exit 1; grep -v '^\*DATE' $$f | sha256sum | sed "s|-|$$f|"; done; \
	  echo '$(ECO_STEPS) $(ECO_HOLD_MARGIN) $(ECO_SETUP_FLOOR) $(ECO_SLEW_BUFFER) $(ECO_SLEW_PINS) $(ECO_SLEW_LIMIT) $(ECO_SLEW_TARGET) $(FLOW_VARIANT) $(ECO_SDC_DIR)')

.PHONY: eco eco-final eco-check
eco: $(ECO_RESULTS)/5_route.odb
eco-final: $(ECO_RESULTS)/6_final.gds

# Each repair session writes a database of its own, and the route session
# routes the nets that they left without wires. The router passes over the
# whole die however few nets changed (on r09 at four threads, twenty minutes
# of pin access and over an hour for the first pass): give the route session
# the route stage's eleven threads when it runs alone.
.SECONDEXPANSION:
$(ECO_RESULTS)/5_eco_repaired.odb: $$(FLOW_RESULTS)/6_final.odb $(ECO_STAMPS)/eco
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/5_eco_*.odb $(ECO_RESULTS)/6_* $(ECO_RESULTS)/5_route.odb $(ECO_LOGS)/5_eco_*.log $(ECO_LOGS)/6_*.log
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_0_input.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_RESULTS)/scan_unscanned.tsv $(ECO_RESULTS)/
	@input=5_eco_0_input.odb; step=1; \
	for entry in $(ECO_STEPS); do \
	  mode=$${entry%:*}; corner=$${entry#*:}; output=5_eco_$${step}_$${mode}_$${corner}.odb; \
	  spef=$(ECO_SPEF_DIR)/$(call spef_of,$$corner).spef; \
	  $(call eco_session,$$mode,$$corner,$$input,$$output,$$spef,5_eco_$${step}_$${mode}_$${corner}) || exit 1; \
	  input=$$output; step=$$((step + 1)); \
	done; \
	cp $(ECO_RESULTS)/$$input $@

# The route session on its own target, so that a route stopped by DRT-1231
# starts again from the repaired database (with ECO_REROUTE_NETS naming the
# nets whose wires go first)
$(ECO_RESULTS)/5_eco_route.odb: $(ECO_RESULTS)/5_eco_repaired.odb
	rm -f $@
	$(call eco_session,func,slow,5_eco_repaired.odb,5_eco_route.odb,,5_eco_route) ECO_ROUTE=1 \
	  NUM_CORES=$(ECO_ROUTE_CORES) ECO_REROUTE_NETS="$(ECO_REROUTE_NETS)"
	grep -hE 'FLW-09(8[0-9]|9[137])' $(ECO_LOGS)/5_eco_*.log

# Setup touch-up on the routed result (flow/ce_solver/eco_setup.tcl): SLVT
# swaps on the worst functional paths at SS, which need no new wires, until
# setup reaches ECO_VT_TARGET ps, a little above ECO_SETUP_FLOOR, because the
# final extraction differs slightly from the session's; then SLVT swaps of
# the drivers of nets that the route left over ECO_SLEW_LIMIT
ECO_VT_TARGET    = 23.5
ECO_VT_MAX_SWAPS = 30
$(ECO_STAMPS)/setup: flow-force
	$(call content_stamp,flow/ce_solver/eco_setup.tcl flow/ce_solver/setup.tcl flow/lib/slew.tcl $(ECO_SDC_DIR)/func.sdc,\
	  echo '$(ECO_VT_TARGET) $(ECO_VT_MAX_SWAPS) $(ECO_SLEW_LIMIT)')

eco_setup_session = /usr/bin/time -f "$(1): %e s, %M kB" $(ECO_ORFS) run RUN_SCRIPT=flow/ce_solver/eco_setup.tcl CORNERS=slow \
  ECO_INPUT=5_eco_route.odb ECO_SDC_DIR=$(ECO_SDC_DIR) ECO_VT_SWAPS=$(abspath $(ECO_RESULTS))/5_eco_setup.tsv \
  ECO_VT_TARGET=$(ECO_VT_TARGET) ECO_VT_MAX_SWAPS=$(ECO_VT_MAX_SWAPS) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) RUN_LOG_NAME_STEM=$(1)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_eco_route.odb $(ECO_STAMPS)/setup
	rm -f $(ECO_RESULTS)/5_eco_setup.odb $(ECO_RESULTS)/5_eco_setup.tsv
	$(call eco_setup_session,5_eco_setup)
	$(call eco_setup_session,5_eco_setup_apply) ECO_VT_APPLY=1 ECO_OUTPUT=5_eco_setup.odb
	grep -hE 'FLW-097[0-9]' $(ECO_LOGS)/5_eco_setup.log $(ECO_LOGS)/5_eco_setup_apply.log
	cp $(ECO_RESULTS)/5_eco_setup.odb $@

# The final stage, then the check: functional setup at the slow corner and
# hold in every repaired mode and corner, on the final report's extraction
ECO_CHECKS      = $(ECO_STEPS)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(MAKE) --no-print-directory eco-check

eco-check:
	@for entry in $(ECO_CHECKS); do \
	  mode=$${entry%:*}; corner=$${entry#*:}; \
	  $(call eco_session,$$mode,$$corner,6_final.odb,,$(ECO_RESULTS)/6_final.spef,6_check_$${mode}_$${corner}) \
	    > /dev/null || exit 1; \
	done
	@grep -h 'FLW-0980' $(ECO_LOGS)/6_check_*.log | sed 's/ before:/:/'
	@setup=$$(grep -ho 'func at slow before: setup [-0-9.]*' $(ECO_LOGS)/6_check_func_slow.log | awk '{print $$NF}'); \
	hold=$$(grep -ho 'hold [-0-9.]* ps off' $(ECO_LOGS)/6_check_*.log | awk '{print $$2}' | sort -g | head -1); \
	slew=$$(grep -ho '[0-9]* pins over the slew limit' $(ECO_LOGS)/6_check_*.log | awk '{print $$1}' | sort -g | tail -1); \
	all=$$(grep -ho '[-0-9.]* ps with them' $(ECO_LOGS)/6_check_*.log | awk '{print $$1}' | sort -g | head -1); \
	echo "after the ECO: func setup at slow $$setup ps, worst hold off tap_ready and the link outputs $$hold ps, $$all ps with them, $$slew pins over the slew limit"; \
	awk -v s="$$setup" -v h="$$hold" -v n="$$slew" -v floor=$(ECO_SETUP_FLOOR) \
	  'BEGIN { if (s == "" || h == "" || n == "" || s < floor || h < 0 || n > 0) exit 1 }' || \
	  { echo "ECO check failed"; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds
