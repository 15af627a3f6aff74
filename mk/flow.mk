# Physical flow: ORFS on asap7 with the project's own hooks under flow/ce_solver

FLOW_WORK   := build/flow
LANES       ?= 2
FLOW_VARIANT = $(if $(filter 2,$(LANES)),base,lanes$(LANES))
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/ce_solver/$(FLOW_VARIANT)
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/ce_solver/$(FLOW_VARIANT)
FLOW_STAMPS  = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_CONFIG  = flow/ce_solver/config.mk

# Yosys maps flops to DFFHQx4, which has no scan twin. The platform sets
# DONT_USE_CELLS itself, so the full list goes on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# A fixed thread count, so that runs repeat exactly: eight for the stages
# that run beside CI's other checks, eleven for detailed routing, which runs
# alone and takes most of the time
ORFS_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  LANES=$(LANES) DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS       = $(ORFS_CALL) NUM_CORES=8
ORFS_ROUTE = $(ORFS_CALL) NUM_CORES=11

# Stage inputs: files, and the stage's sections of the configuration
settings = sed -n $(foreach section,$(1),-e '/^\# $(section)/,/^$$/p') $(FLOW_CONFIG)
SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) flow/ce_solver/synth.tcl
FLOORPLAN_INPUTS = flow/lib/floorplan.tcl flow/lib/outline.tcl flow/ce_solver/setup.tcl flow/ce_solver/keep.tcl flow/ce_solver/route_pins.tcl \
  flow/ce_solver/floorplan.tcl flow/ce_solver/pdn.tcl doc/pins.rst constraints/func.sdc \
  flow/scan/swap.tcl
PLACE_INPUTS     = flow/ce_solver/place.tcl flow/ce_solver/place_repair.tcl flow/scan/stitch.tcl flow/ce_solver/spares.tcl
CTS_INPUTS       = flow/lib/clock.tcl flow/lib/fanout_tree.tcl flow/lib/repair.tcl flow/ce_solver/clock.tcl flow/ce_solver/clock_repair.tcl
HOLD_INPUTS      = flow/ce_solver/hold_modes.tcl flow/lib/repair.tcl constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
ROUTE_INPUTS     = flow/ce_solver/route.tcl flow/ce_solver/route_repair.tcl flow/lib/repair.tcl
DROUTE_INPUTS    = flow/ce_solver/route_pins.tcl

# A stamp changes only when the content of its inputs changes, so a stage
# reruns on an edit and not on a checkout or a touch.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	  ( sha256sum $(1); $(2) ) > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: flow-force
$(FLOW_STAMPS)/synth: flow-force
	$(call content_stamp,$(SYNTH_INPUTS),$(call settings,Sources Macros Synthesis); echo 'LANES=$(LANES) $(FLOW_DONT_USE)')
$(FLOW_STAMPS)/floorplan: flow-force
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(call settings,Floorplan Power))
$(FLOW_STAMPS)/place: flow-force
	$(call content_stamp,$(PLACE_INPUTS),$(call settings,Placement))
$(FLOW_STAMPS)/cts: flow-force
	$(call content_stamp,$(CTS_INPUTS),$(call settings,Clock))
$(FLOW_STAMPS)/hold: flow-force
	$(call content_stamp,$(HOLD_INPUTS),echo '$(HOLD_STEPS) $(HOLD_SETUP_LOSS)')
$(FLOW_STAMPS)/route: flow-force
	$(call content_stamp,$(ROUTE_INPUTS),$(call settings,Routing))
$(FLOW_STAMPS)/droute: flow-force
	$(call content_stamp,$(DROUTE_INPUTS),$(call settings,Detailed routing))

# Stages, each saving its database
.PHONY: synth floorplan place cts grt route gds early check-floorplan

synth: $(FLOW_RESULTS)/1_synth.odb
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -E "Number of cells|Chip area" $(FLOW_WORK)/reports/asap7/ce_solver/$(FLOW_VARIANT)/synth_stat.txt | tail -2

# The flow reads its SDC from the synthesis results: refresh that copy so
# that a constraint edit reruns the floorplan without a new synthesis.
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	cp constraints/func.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

place: $(FLOW_RESULTS)/3_place.odb
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(ORFS) do-place

# After the tree, hold is repaired in the test modes, one mode and one
# corner a session (flow/ce_solver/hold_modes.tcl), and functional setup at
# the slow corner must not lose more than HOLD_SETUP_LOSS ps to it.
HOLD_STEPS = shift:fast capture:fast shift:slow capture:slow
HOLD_SETUP_LOSS = 2
hold_session = $(ORFS) run RUN_SCRIPT=flow/ce_solver/hold_modes.tcl CORNERS=$(2) \
  HOLD_MODE=$(1) HOLD_INPUT=$(3) HOLD_OUTPUT=$(4) RUN_LOG_NAME_STEM=$(5)
func_setup = grep -o 'func at slow before: setup [-0-9.]*' $(FLOW_LOGS)/$(1).log | awk '{print $$NF}'

# The flow's own copy of the tree database is removed, because the hold
# steps write 4_cts.odb.
cts: $(FLOW_RESULTS)/4_cts.odb
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(ORFS) do-cts
	rm -f $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_STAMPS)/hold
	$(call hold_session,func,slow,4_1_cts.odb,,4_2_setup_before)
	@input=4_1_cts.odb; step=2; \
	for entry in $(HOLD_STEPS); do \
	  mode=$${entry%:*}; corner=$${entry#*:}; output=4_2_hold_$${step}_$${mode}_$${corner}.odb; \
	  $(call hold_session,$$mode,$$corner,$$input,$$output,4_2_hold_$${step}_$${mode}_$${corner}) || exit 1; \
	  input=$$output; step=$$((step + 1)); \
	done; \
	cp $(FLOW_RESULTS)/$$input $(FLOW_RESULTS)/4_2_hold.odb
	$(call hold_session,func,slow,4_2_hold.odb,,4_2_setup_after)
	@before=$$($(call func_setup,4_2_setup_before)); after=$$($(call func_setup,4_2_setup_after)); \
	echo "func setup at slow: $$before ps after the tree, $$after ps after the hold steps"; \
	awk -v b="$$before" -v a="$$after" -v loss=$(HOLD_SETUP_LOSS) \
	  'BEGIN { if (b == "" || a == "" || a < b - loss) exit 1 }' || \
	  { echo "hold steps cost functional setup (limit $(HOLD_SETUP_LOSS) ps)"; exit 1; }
	grep -h 'FLW-0971' $(FLOW_LOGS)/4_2_hold_*.log
	cp $(FLOW_RESULTS)/4_2_hold.odb $(FLOW_RESULTS)/4_cts.odb

grt: $(FLOW_RESULTS)/5_1_grt.odb
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route
	$(ORFS) do-grt

route: $(FLOW_RESULTS)/5_route.odb
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/droute
	$(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

gds: $(FLOW_RESULTS)/6_final.gds
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# Hand-off views, from the final database and the sign-off run's parasitics.
# Each corner's timing models come from a session of their own, because with
# several corners loaded the fast model gets the slow corner's clock-to-output
# and hides hold misses at the top. Every arc of the late and early model is
# then compared with the block's own timing, and an arc more than 1 ps
# optimistic fails the target.
VIEW_RESULTS  ?= $(FLOW_RESULTS)
VIEW_SPEF_DIR ?= build/signoff/ce_solver/parasitics
VIEW_DIR      ?= build/views
VIEW_SDC      ?= constraints/func.sdc
VIEW_SPEF_slow = SS
VIEW_SPEF_fast = FF
VIEW_ORFS = $(ORFS_CALL) NUM_CORES=4 RESULTS_DIR=$(abspath $(VIEW_RESULTS)) \
  LOG_DIR=$(abspath $(VIEW_DIR))/logs REPORTS_DIR=$(abspath $(VIEW_DIR))/logs OBJECTS_DIR=$(abspath $(VIEW_DIR))/objects

.PHONY: views
views: $(addprefix $(VIEW_RESULTS)/,6_final.odb 6_final.gds 6_final.v scan_chains.json scan_unscanned.tsv)
	@for corner in SS FF TT; do test -f $(VIEW_SPEF_DIR)/$$corner.spef || \
	  { echo "views: no parasitics $(VIEW_SPEF_DIR)/$$corner.spef; run the sign-off extraction first"; exit 1; }; done
	mkdir -p $(VIEW_DIR)/logs
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_RESULTS)/6_final.v $(VIEW_DIR)/
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(VIEW_DIR)/
	for corner in SS FF TT; do cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEW_DIR)/ce_solver_$$corner.spef || exit 1; done

	$(VIEW_ORFS) run RUN_SCRIPT=scripts/view_abstract.tcl VIEW_DIR=$(VIEW_DIR) RUN_LOG_NAME_STEM=abstract
	$(PYTHON) scripts/scan_views.py $(VIEW_RESULTS)/scan_chains.json $(VIEW_RESULTS)/scan_unscanned.tsv \
	  constraints/shift.sdc $(VIEW_DIR)/scan_trace.tsv $(VIEW_DIR)/scan_chains.json
	cp $(VIEW_RESULTS)/scan_unscanned.tsv $(VIEW_DIR)/
	$(PYTHON) scripts/check_chains.py $(VIEW_DIR)/scan_chains.json
	$(PYTHON) scripts/abstract_lef.py $(VIEW_DIR)/ce_solver_raw.lef $(VIEW_DIR)/supply_pins.tsv \
	  "$$(cat $(VIEW_DIR)/outline.txt)" $(VIEW_DIR)/ce_solver.lef
	$(VIEW_ORFS) run RUN_SCRIPT=scripts/check_abstract.tcl LEF=$(VIEW_DIR)/ce_solver.lef VIEW_DIR=$(VIEW_DIR) \
	  OUTLINE="$$(cat $(VIEW_DIR)/outline.txt)" RUN_LOG_NAME_STEM=lef_check
	grep -q '^lef: PASS' $(VIEW_DIR)/logs/lef_check.log

	mkdir -p $(VIEW_DIR)/models
	for corner in slow fast; do \
	  spef=$(VIEW_SPEF_DIR)/$$([ $$corner = slow ] && echo $(VIEW_SPEF_slow) || echo $(VIEW_SPEF_fast)).spef; \
	  $(PYTHON) scripts/view_spef.py $$spef $(VIEW_DIR)/models/ports_$$corner.spef || exit 1; \
	  $(VIEW_ORFS) run RUN_SCRIPT=flow/ce_solver/views.tcl CORNERS=$$corner VIEW_SDC=$(VIEW_SDC) VIEW_SPEF=$$spef \
	    VIEW_PORT_SPEF=$(VIEW_DIR)/models/ports_$$corner.spef VIEW_DIR=$(VIEW_DIR) RUN_LOG_NAME_STEM=model_$$corner || exit 1; \
	  $(PYTHON) scripts/view_models.py $(VIEW_DIR)/models $$corner \
	    $(VIEW_DIR)/ce_solver_$$corner.lib $(VIEW_DIR)/ce_solver_$${corner}_early.lib || exit 1; \
	done

	$(PYTHON) scripts/view_arcs.py wrapper $(VIEW_RESULTS)/6_final.v $(VIEW_DIR)/view_top.v
	for corner in slow fast; do \
	  $(VIEW_ORFS) run RUN_SCRIPT=scripts/view_arcs.tcl CORNERS=$$corner ARC_SIDE=model ARC_SDC=$(VIEW_SDC) \
	    ARC_MODEL=$(VIEW_DIR)/ce_solver_$$corner.lib ARC_EARLY=$(VIEW_DIR)/ce_solver_$${corner}_early.lib \
	    ARC_LEF=$(VIEW_DIR)/ce_solver.lef ARC_WRAPPER=$(VIEW_DIR)/view_top.v \
	    ARC_OUT=$(VIEW_DIR)/arcs_$${corner}_model.tsv RUN_LOG_NAME_STEM=arcs_$${corner}_model || exit 1; \
	done
	$(PYTHON) scripts/view_arcs.py compare $(VIEW_DIR) slow fast
	$(PYTHON) scripts/check_views.py $(VIEW_DIR) $(VIEW_RESULTS) $(VIEW_SPEF_DIR)

	status=0; for mode in shift capture; do \
	  $(VIEW_ORFS) run RUN_SCRIPT=scripts/check_mode_sdc.tcl CORNERS=slow SDC_MODE=$$mode SDC_SPEF=$(VIEW_SPEF_DIR)/$(VIEW_SPEF_slow).spef \
	    RUN_LOG_NAME_STEM=sdc_$$mode || status=1; \
	done; grep -h '^sdc:' $(VIEW_DIR)/logs/sdc_shift.log $(VIEW_DIR)/logs/sdc_capture.log; exit $$status

# The committed hand-off views (views/) are copies of the built ones; the
# sign-off configuration's [[rebuilt]] entries compare them at every run
RELEASE_VIEWS = ce_solver.lef ce_solver_slow.lib ce_solver_slow_early.lib ce_solver_fast.lib \
  ce_solver_fast_early.lib scan_chains.json
.PHONY: release-views
release-views:
	mkdir -p views
	for name in $(RELEASE_VIEWS); do cp $(VIEW_DIR)/$$name views/$$name || exit 1; done

early: $(FLOW_RESULTS)/3_place.odb
	signoff run signoff/ce_solver.toml --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
check-floorplan: $(CHECK_ODB)
	$(foreach name,$(FLOW_OUTLINE_VARS) CORE_INSET PIN_TABLE MAX_ROUTING_LAYER TARGET_UTILIZATION,$(name)=$$(sed -nE 's/^export $(name) *\??= *//p' $(FLOW_CONFIG))) \
	  CHECK_ODB=$(CHECK_ODB) openroad -no_splash -exit scripts/check_floorplan.tcl

# Bump feed points in the sign-off configuration, from the flow's outline
FLOW_OUTLINE_VARS = OUTLINE_WIDTH OUTLINE_HEIGHT CORE_INSET BUMP_PITCH BUMP_X0 BUMP_Y0 BUMP_PAD MESH_STRAP_WIDTH MESH_STRAP_SPACING
.PHONY: power-sources
power-sources:
	$(foreach name,$(FLOW_OUTLINE_VARS),$(name)=$$(sed -nE 's/^export $(name) *\??= *//p' $(FLOW_CONFIG))) \
	  tclsh scripts/power_sources.tcl signoff/ce_solver.common.toml
