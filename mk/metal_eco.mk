# Metal-only ECO on the final database
#
# A patch (METAL_ECO_PATCH, under eco/; its format heads
# flow/ce_solver/metal_eco.tcl) rewires spare cells, revision ties and logic
# cells of the base layout without creating, moving or resizing a cell. The
# result is the 6_1_fill.odb of the variant METAL_ECO_VARIANT, on which the
# flow's own final report and GDS stream run; a check then compares every
# cell and every wire shape with the base database.
#
# METAL_ECO_ROUTE = splice routes the patched nets in a scratch session with
# every other net held as special wires, and splices their wires into the
# patched database, so that no other wire moves but those of the few held
# nets released for the route. METAL_ECO_ROUTE = incremental is the
# router's own ECO pass over the whole die, which also moves neighbouring
# wires and the clock trunks.
METAL_ECO_VARIANT ?= metal
METAL_ECO_PATCH   ?=
METAL_ECO_ROUTE   ?= splice
METAL_ECO_BASE    ?= $(ECO_RESULTS)/6_final.odb
METAL_ECO_SDC     ?= $(dir $(METAL_ECO_BASE))6_final.sdc
METAL_ECO_CORES   ?= 4
# Splice route: held nets with a shape up to M3 within METAL_ECO_PIN_MARGIN
# um of a newly connected pin are routed again too, since a spare's free
# pins lie under its neighbours' wires. The router's passes are capped, and
# an attempt that ends with violations against held nets releases those
# nets for the next, up to METAL_ECO_ROUTE_ATTEMPTS.
METAL_ECO_PIN_MARGIN       ?= 0
# The scratch session keeps the routed nets' pins and this many um around
METAL_ECO_CROP_MARGIN      ?= 10
METAL_ECO_ROUTE_ITERATIONS ?= 10
# The splice route's top layer. A change routed below it leaves every mask
# above unchanged (V5 to M9 here, whose M5 and M6 straps and M7 to M9 mesh
# carry the supply), so that it costs only the lower layers' masks. A trial
# on r11 with the route up to M7 put five shapes on M6.
METAL_ECO_TOP_LAYER        ?= M5
METAL_ECO_ROUTE_ATTEMPTS   ?= 3
# The router skips corner spacing against held wires. An attempt whose
# splice leaves a spot between a spliced wire and a held net ends, and the
# next routes around the spot grown by this many um as a blockage; the last
# attempt keeps its spots, which sign-off's DRC then judges.
METAL_ECO_KEEPOUT_GROW     ?= 0.01
# Held nets to route again from the first attempt, such as those that the
# splice's check lists beside a spliced wire when sign-off's DRC flags them
METAL_ECO_RELEASE          ?=
# The database that metal-eco-check judges against the base
METAL_ECO_RESULT  ?= $(METAL_ECO_RESULTS)/6_final.odb
# Another block's flow: its configuration, work folder and nickname
METAL_ECO_CONFIG  ?= $(FLOW_CONFIG)
METAL_ECO_WORK    ?= $(FLOW_WORK)
METAL_ECO_DESIGN  ?= ce_solver
METAL_ECO_RESULTS  = $(METAL_ECO_WORK)/results/asap7/$(METAL_ECO_DESIGN)/$(METAL_ECO_VARIANT)
METAL_ECO_LOGS     = $(METAL_ECO_WORK)/logs/asap7/$(METAL_ECO_DESIGN)/$(METAL_ECO_VARIANT)
METAL_ECO_REPORTS  = $(METAL_ECO_WORK)/reports/asap7/$(METAL_ECO_DESIGN)/$(METAL_ECO_VARIANT)
METAL_ECO_STAMPS   = $(METAL_ECO_WORK)/stamps/$(METAL_ECO_VARIANT)
METAL_ECO_INPUTS   = flow/ce_solver/metal_eco.tcl flow/ce_solver/metal_eco_route.tcl flow/ce_solver/metal_eco_splice.tcl \
  flow/lib/metal_eco.tcl

METAL_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(METAL_ECO_CONFIG) WORK_HOME=$(METAL_ECO_WORK) FLOW_VARIANT=$(METAL_ECO_VARIANT) \
  LANES=$(LANES) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=$(METAL_ECO_CORES)

# $(1) log, $(2) script
metal_eco_session = /usr/bin/time -f "$(1): %e s, %M kB" $(METAL_ECO_ORFS) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(1) \
  METAL_ECO_BASE=$(abspath $(METAL_ECO_BASE)) METAL_ECO_PATCH=$(abspath $(METAL_ECO_PATCH)) METAL_ECO_ROUTE=$(METAL_ECO_ROUTE) \
  METAL_ECO_PIN_MARGIN=$(METAL_ECO_PIN_MARGIN) METAL_ECO_CROP_MARGIN=$(METAL_ECO_CROP_MARGIN) \
  METAL_ECO_ROUTE_ITERATIONS=$(METAL_ECO_ROUTE_ITERATIONS) METAL_ECO_TOP_LAYER=$(METAL_ECO_TOP_LAYER) \
  METAL_ECO_KEEPOUT_GROW=$(METAL_ECO_KEEPOUT_GROW)

.PHONY: metal-eco metal-eco-check
metal-eco: $(METAL_ECO_RESULTS)/6_final.gds

# The base is a released layout: its database is read, never rebuilt here,
# so it is no prerequisite of the stage, and its content is in the stamp.
$(METAL_ECO_STAMPS)/metal_eco: flow-force
	@test -n "$(METAL_ECO_PATCH)" || { echo "metal-eco: name the patch file, METAL_ECO_PATCH=eco/FILE"; exit 1; }
	@test -f $(METAL_ECO_BASE) -a -f $(METAL_ECO_SDC) || { echo "metal-eco: no base $(METAL_ECO_BASE) or $(METAL_ECO_SDC)"; exit 1; }
	$(call content_stamp,$(METAL_ECO_INPUTS) $(METAL_ECO_PATCH) $(METAL_ECO_BASE) $(METAL_ECO_SDC),\
	  echo '$(METAL_ECO_ROUTE) $(METAL_ECO_PIN_MARGIN) $(METAL_ECO_CROP_MARGIN) $(METAL_ECO_ROUTE_ITERATIONS) $(METAL_ECO_ROUTE_ATTEMPTS) $(METAL_ECO_RELEASE) $(METAL_ECO_TOP_LAYER) $(METAL_ECO_KEEPOUT_GROW)')

$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_STAMPS)/metal_eco
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	rm -f $(METAL_ECO_RESULTS)/5_metal_* $(METAL_ECO_RESULTS)/6_* $(METAL_ECO_RESULTS)/metal_eco_* \
	  $(METAL_ECO_REPORTS)/5_metal_* $(METAL_ECO_REPORTS)/6_metal_eco.rpt $(METAL_ECO_LOGS)/5_metal_*.log
	cp $(METAL_ECO_SDC) $(METAL_ECO_RESULTS)/6_1_fill.sdc
	cp $(METAL_ECO_SDC) $(METAL_ECO_RESULTS)/6_final.sdc
	printf '%s\n' $(METAL_ECO_RELEASE) > $(METAL_ECO_RESULTS)/metal_eco_released.txt
	for name in scan_chains.json scan_unscanned.tsv; do \
	  if [ -f $(dir $(METAL_ECO_BASE))$$name ]; then cp $(dir $(METAL_ECO_BASE))$$name $(METAL_ECO_RESULTS)/; fi; \
	done
	$(call metal_eco_session,5_metal_apply,flow/ce_solver/metal_eco.tcl)
	if [ $(METAL_ECO_ROUTE) = splice ]; then \
	  attempt=1; \
	  until rm -f $(METAL_ECO_RESULTS)/metal_eco_retry; \
	    final=$$([ $$attempt -ge $(METAL_ECO_ROUTE_ATTEMPTS) ] && echo 1 || echo 0); \
	    $(call metal_eco_session,5_metal_route_$$attempt,flow/ce_solver/metal_eco_route.tcl) && \
	    $(call metal_eco_session,5_metal_splice_$$attempt,flow/ce_solver/metal_eco_splice.tcl) \
	      METAL_ECO_FINAL_ATTEMPT=$$final; do \
	    [ -f $(METAL_ECO_RESULTS)/metal_eco_retry ] && [ $$attempt -lt $(METAL_ECO_ROUTE_ATTEMPTS) ] || exit 1; \
	    attempt=$$((attempt + 1)); \
	  done; \
	fi

$(METAL_ECO_RESULTS)/6_final.odb: $(METAL_ECO_RESULTS)/6_1_fill.odb
	/usr/bin/time -f "6_report: %e s, %M kB" $(METAL_ECO_ORFS) do-6_report
	$(MAKE) --no-print-directory metal-eco-check || { rm -f $@; exit 1; }

metal-eco-check:
	$(call metal_eco_session,6_metal_check,flow/ce_solver/metal_eco_check.tcl) \
	  METAL_ECO_RESULT=$(abspath $(METAL_ECO_RESULT))

$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_RESULTS)/6_final.odb
	/usr/bin/time -f "gds: %e s, %M kB" $(METAL_ECO_ORFS) do-gds
