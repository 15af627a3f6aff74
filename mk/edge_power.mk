# Charge and power in the core period after each clock edge, shift and func

EDGE_POWER_BUILD    := build/edge_power
EDGE_POWER_RESULTS  ?= build/flow/results/asap7/ce_solver/eco
EDGE_POWER_ODB      ?= $(EDGE_POWER_RESULTS)/6_final.odb
EDGE_POWER_NETLIST  ?= $(EDGE_POWER_RESULTS)/6_final.v
EDGE_POWER_SPEF_DIR ?= build/signoff/ce_solver/parasitics
EDGE_POWER_SIGNOFF_SHIFT ?= build/signoff/ce_solver-shift/report.json
EDGE_POWER_SIGNOFF_FUNC  ?= build/signoff/ce_solver/report.json
EDGE_POWER_THREADS  ?= 2
# Sign-off reads the layout under build/flow/results/asap7/ce_solver/STAGE
EDGE_POWER_STAGE    ?= eco

# Sign-off extracts once and writes that file for each corner it times. The
# func run keeps SS and FF only, so SS stands in where TT is missing.
EDGE_POWER_SPEF = $(firstword $(wildcard $(EDGE_POWER_SPEF_DIR)/TT.spef) $(EDGE_POWER_SPEF_DIR)/SS.spef)

EDGE_POWER_SIM    := $(EDGE_POWER_BUILD)/sim
EDGE_POWER_BENCH  := $(EDGE_POWER_SIM)/obj/bench
EDGE_POWER_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EDGE_POWER_LIBS    = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,$(wildcard $(EDGE_POWER_LIB)/asap7sc7p5t_$(group)_$(vt)_TT_*.lib*)))
EDGE_POWER_MACROS := models/macros/fakeram_256x64.v models/macros/fakeram7_128x64.v models/macros/fakeregfile_128x64.v
EDGE_POWER_TB     := tb/jtag_neighbour.sv tb/ce_solver_tb.sv
EDGE_POWER_SPREAD := $(foreach run,shift_TT shift_SS func_TT,$(EDGE_POWER_BUILD)/spread/spread_$(run).tsv)

# Bench runs and their windows: the bench prints each window's edges
EDGE_POWER_TEST_shift    := shift_power
EDGE_POWER_TEST_func     := workload
EDGE_POWER_FIGURE_shift  := shift
EDGE_POWER_FIGURE_func   := workload
# Bins: nine core periods after each tck edge in shift, one clk period in func
EDGE_POWER_BINS_shift    := +edge_power_anchor=1 +edge_power_per_anchor=9 +edge_power_bin_ns=1.111
EDGE_POWER_BINS_func     := +edge_power_anchor=0 +edge_power_per_anchor=1 +edge_power_bin_ns=2

.PHONY: edge-power edge-power-sim edge-power-signoff edge-power-refuses
.SECONDARY:

# Simulation of the final netlist, cells from the Liberty views at TT
$(EDGE_POWER_SIM)/cells.v:
	mkdir -p $(EDGE_POWER_SIM)
	yosys -q -l $(EDGE_POWER_SIM)/cells.log -p "$(foreach lib,$(EDGE_POWER_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  delete SDF*; write_verilog -noattr $@"

# The scan flops and the clock gate come from scripts/edge_power_cells.sv
$(EDGE_POWER_SIM)/netlist.v: $(EDGE_POWER_NETLIST) scripts/edge_power_probe.py
	mkdir -p $(EDGE_POWER_SIM)
	$(PYTHON) scripts/edge_power_probe.py $< $@ $(EDGE_POWER_SIM)/nets.tsv --anchor clk --anchor jtag_tck \
	  --gates $(EDGE_POWER_SIM)/gates.txt
	{ echo '`include "scripts/edge_power_cells.sv"'; \
	  grep -oE '^ *SDFH[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $@ | sort -u | sed 's/ *\(.*\)/`EDGE_POWER_SCAN_FLOP(\1, posedge)/'; \
	  grep -oE '^ *SDFL[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $@ | sort -u | sed 's/ *\(.*\)/`EDGE_POWER_SCAN_FLOP(\1, negedge)/'; \
	  grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $@ | sort -u | sed 's/ *\(.*\)/`EDGE_POWER_CLOCK_GATE(\1)/'; \
	} > $(EDGE_POWER_SIM)/masters.sv

# Verilator options as in sign-off's activity run (random initial values,
# seed 1), so that the bench draws the same fill
$(EDGE_POWER_BENCH): $(EDGE_POWER_SIM)/netlist.v $(EDGE_POWER_SIM)/cells.v scripts/edge_power_cells.sv \
    scripts/edge_power_count.cpp $(EDGE_POWER_MACROS) $(EDGE_POWER_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module ce_solver_tb \
	  -Mdir $(EDGE_POWER_SIM)/obj -o bench -j $(EDGE_POWER_THREADS) --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -I. -Imodels/macros -Itb \
	  $(EDGE_POWER_SIM)/masters.sv $(EDGE_POWER_SIM)/cells.v $(EDGE_POWER_MACROS) $(EDGE_POWER_SIM)/netlist.v \
	  $(EDGE_POWER_TB) scripts/edge_power_count.cpp > $(EDGE_POWER_SIM)/build.log 2>&1 \
	  || { tail -30 $(EDGE_POWER_SIM)/build.log; exit 1; }

edge-power-sim: $(EDGE_POWER_BENCH)

# $(1) folder, $(2) plusargs. A run passes on BENCH PASS and a zero exit.
define edge_power_run
	mkdir -p $(1)
	$(EDGE_POWER_BENCH) +verilator+seed+1 $(2) +period_ns=1.111 > $(1)/run.log 2>&1; status=$$?; \
	  grep "^FIGURE\|edge_power" $(1)/run.log; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(1)/run.log || { echo "edge_power: FAIL $(1)/run.log"; exit 1; }
endef

$(EDGE_POWER_BUILD)/%/window.txt: $(EDGE_POWER_BENCH)
	$(call edge_power_run,$(@D)/window,+test=$(EDGE_POWER_TEST_$*))
	from=$$(sed -n 's/^FIGURE $(EDGE_POWER_FIGURE_$*)_start_ns //p' $(@D)/window/run.log); \
	  to=$$(sed -n 's/^FIGURE $(EDGE_POWER_FIGURE_$*)_end_ns //p' $(@D)/window/run.log); \
	  test -n "$$from" -a -n "$$to" || { echo "edge_power: FAIL the $* run printed no window"; exit 1; }; \
	  echo "$$from $$to" > $@

EDGE_POWER_FROM = $$(cut -d' ' -f1 $(1))
EDGE_POWER_TO   = $$(cut -d' ' -f2 $(1))

$(EDGE_POWER_BUILD)/%/activity.txt: $(EDGE_POWER_BUILD)/%/window.txt
	$(call edge_power_run,$(@D)/count,+test=$(EDGE_POWER_TEST_$*) +edge_power_from_ns=$(call EDGE_POWER_FROM,$<) \
	  +edge_power_to_ns=$(call EDGE_POWER_TO,$<) +edge_power_activity=$@)

# Energy per toggle of each net at TT, from the timer's power with the
# counted activity
$(EDGE_POWER_BUILD)/%/energy.tsv: $(EDGE_POWER_BUILD)/%/activity.txt $(EDGE_POWER_ODB) $(EDGE_POWER_SPEF) \
    scripts/edge_power_sta.tcl
	EDGE_ODB=$(EDGE_POWER_ODB) EDGE_SPEF=$(EDGE_POWER_SPEF) EDGE_SDC=constraints/$*.sdc EDGE_NETS=$(EDGE_POWER_SIM)/nets.tsv \
	  EDGE_ACTIVITY=$< EDGE_OUT=$(@D) openroad -no_splash -threads 1 -exit scripts/edge_power_sta.tcl > $(@D)/sta.log 2>&1; \
	  status=$$?; grep "^edge_power_sta" $(@D)/sta.log; \
	  test $$status -eq 0 && grep -q "^edge_power_sta: PASS" $(@D)/sta.log

# The same run again, binned, with the group gates' outputs marked
$(EDGE_POWER_BUILD)/%/bins.tsv: $(EDGE_POWER_BUILD)/%/energy.tsv
	$(call edge_power_run,$(@D)/bins,+test=$(EDGE_POWER_TEST_$*) $(EDGE_POWER_BINS_$*) \
	  +edge_power_from_ns=$(call EDGE_POWER_FROM,$(@D)/window.txt) +edge_power_to_ns=$(call EDGE_POWER_TO,$(@D)/window.txt) \
	  +edge_power_energy=$< +edge_power_bins=$@ +edge_power_edges=$(@D)/edges.tsv \
	  +edge_power_marker_nets=$$(cat $(EDGE_POWER_SIM)/gates.txt) +edge_power_markers=$(@D)/markers.tsv)

# Capture frames of the shift run, with the shift table, over the whole run
$(EDGE_POWER_BUILD)/capture/bins.tsv: $(EDGE_POWER_BUILD)/shift/energy.tsv
	$(call edge_power_run,$(@D)/bins,+test=shift $(EDGE_POWER_BINS_shift) \
	  +edge_power_energy=$< +edge_power_bins=$@ +edge_power_edges=$(@D)/edges.tsv \
	  +edge_power_marker_nets=$$(cat $(EDGE_POWER_SIM)/gates.txt) +edge_power_markers=$(@D)/markers.tsv)

# Arrivals after each edge, one mode and one corner a session
$(EDGE_POWER_BUILD)/spread/spread_%.tsv: $(EDGE_POWER_ODB) $(EDGE_POWER_SPEF) scripts/edge_spread.tcl
	mkdir -p $(@D)
	EDGE_ODB=$(EDGE_POWER_ODB) EDGE_SPEF=$(EDGE_POWER_SPEF) EDGE_MODE=$(word 1,$(subst _, ,$*)) \
	  EDGE_CORNER=$(word 2,$(subst _, ,$*)) EDGE_OUT=$(@D) \
	  openroad -no_splash -threads 1 -exit scripts/edge_spread.tcl > $(@D)/spread_$*.log 2>&1; \
	  status=$$?; grep "^edge_spread" $(@D)/spread_$*.log; \
	  test $$status -eq 0 && grep -q "^edge_spread: PASS" $(@D)/spread_$*.log

# Tables, plots and the sign-off window variants. The variants hold the
# worst windows' times, which follow the database, so they are rewritten
# here and committed.
EDGE_POWER_LABEL = make edge-power on $(EDGE_POWER_ODB) (sha256 $$(sha256sum $(EDGE_POWER_ODB) | cut -c1-8))
define edge_power_report
	$(PYTHON) scripts/edge_power.py --out $(1) --doc $(2) --variants $(3) --label "$(EDGE_POWER_LABEL)" \
	  --generator "make edge-power (scripts/edge_power.py) from the database of sha256 $$(sha256sum $(EDGE_POWER_ODB) | cut -c1-8)" \
	  --shift-bins $(EDGE_POWER_BUILD)/shift/bins.tsv --shift-edges $(EDGE_POWER_BUILD)/shift/edges.tsv \
	  --shift-markers $(4) --shift-power $(EDGE_POWER_BUILD)/shift/power.tsv \
	  --shift-instances $(EDGE_POWER_BUILD)/shift/instances.tsv --shift-window $$(cat $(EDGE_POWER_BUILD)/shift/window.txt) \
	  --capture-bins $(EDGE_POWER_BUILD)/capture/bins.tsv --capture-markers $(EDGE_POWER_BUILD)/capture/markers.tsv \
	  --func-bins $(EDGE_POWER_BUILD)/func/bins.tsv --func-power $(EDGE_POWER_BUILD)/func/power.tsv \
	  --func-instances $(EDGE_POWER_BUILD)/func/instances.tsv --func-window $$(cat $(EDGE_POWER_BUILD)/func/window.txt) \
	  --chains $(EDGE_POWER_RESULTS)/scan_chains.json --spread $(EDGE_POWER_SPREAD) --arrivals $(EDGE_POWER_BUILD)/spread/arrivals_shift_TT.tsv \
	  --signoff-shift $(5) --signoff-func $(EDGE_POWER_SIGNOFF_FUNC)
endef

EDGE_POWER_INPUTS = $(EDGE_POWER_BUILD)/shift/bins.tsv $(EDGE_POWER_BUILD)/func/bins.tsv \
  $(EDGE_POWER_BUILD)/capture/bins.tsv $(EDGE_POWER_SPREAD)

edge-power: deps-check $(EDGE_POWER_INPUTS)
	$(call edge_power_report,$(EDGE_POWER_BUILD),doc,signoff,$(EDGE_POWER_BUILD)/shift/markers.tsv,$(EDGE_POWER_SIGNOFF_SHIFT))

# The report must refuse a whole window that misses sign-off's power and a
# shift edge that fires two groups
EDGE_POWER_REFUSES := $(EDGE_POWER_BUILD)/refuses
edge-power-refuses: deps-check $(EDGE_POWER_INPUTS)
	mkdir -p $(EDGE_POWER_REFUSES)/variants
	cp signoff/ce_solver.shift.toml signoff/ce_solver.func.toml $(EDGE_POWER_REFUSES)/variants/
	$(PYTHON) -c 'import json; report = json.load(open("$(EDGE_POWER_SIGNOFF_SHIFT)")); \
	  report["figures"]["power_mw"] *= 1.05; json.dump(report, open("$(EDGE_POWER_REFUSES)/signoff_shift.json", "w"))'
	awk -F'\t' -v from=$(call EDGE_POWER_FROM,$(EDGE_POWER_BUILD)/shift/window.txt) \
	  '!done && NR > 1 && $$1 > from && $$3 == 1 { print; print $$1 "\t" ($$2 + 1) % 4 "\t1"; done = 1; next } { print }' \
	  $(EDGE_POWER_BUILD)/shift/markers.tsv > $(EDGE_POWER_REFUSES)/markers.tsv
	@for case in power markers; do \
	  if [ $$case = power ]; then markers=$(EDGE_POWER_BUILD)/shift/markers.tsv; report=$(EDGE_POWER_REFUSES)/signoff_shift.json; \
	  else markers=$(EDGE_POWER_REFUSES)/markers.tsv; report=$(EDGE_POWER_SIGNOFF_SHIFT); fi; \
	  if $(call edge_power_report,$(EDGE_POWER_REFUSES),$(EDGE_POWER_REFUSES),$(EDGE_POWER_REFUSES)/variants,$$markers,$$report) \
	      > $(EDGE_POWER_REFUSES)/$$case.log 2>&1; then \
	    echo "edge_power: the bad $$case input passed"; exit 1; \
	  else \
	    grep "FAIL" $(EDGE_POWER_REFUSES)/$$case.log | head -2; echo "edge_power: the bad $$case input is refused, as it must be"; \
	  fi; \
	done

# Sign-off's own power and IR in each window variant, each run a target of
# its own, so that make -j3 runs the three side by side. A run is made again
# when its variant changes (make edge-power writes the variants, naming the
# database); the drop table refuses a run that judged another database than
# the one the windows come from. A run whose IR check fails on its limit
# still gives its figures.
EDGE_POWER_PEAKS := shift_peak capture_peak func_peak
$(EDGE_POWER_BUILD)/signoff_%/report.json: signoff/ce_solver.%.toml
	mkdir -p $(EDGE_POWER_BUILD)
	signoff run $(SIGNOFF_CONFIG) -D variant=$* -D stage=$(EDGE_POWER_STAGE) --only power,ir -j $(EDGE_POWER_THREADS) \
	  --out $(EDGE_POWER_BUILD)/signoff_$* > $(EDGE_POWER_BUILD)/signoff_$*.log 2>&1; \
	  tail -1 $(EDGE_POWER_BUILD)/signoff_$*.log; test -f $@ || { echo "edge_power: FAIL no report from the $* run"; exit 1; }

signoff/ce_solver.%_peak.toml:
	@echo "edge_power: FAIL no $@ (make edge-power writes it)"; exit 1

edge-power-signoff: deps-check $(foreach variant,$(EDGE_POWER_PEAKS),$(EDGE_POWER_BUILD)/signoff_$(variant)/report.json)
	$(PYTHON) scripts/edge_power_drops.py --supply $(IR_SUPPLY) --out $(EDGE_POWER_BUILD)/drops.tsv \
	  --database $$(sha256sum $(EDGE_POWER_ODB) | cut -d' ' -f1) \
	  $(foreach variant,$(EDGE_POWER_PEAKS),$(variant):$(EDGE_POWER_BUILD)/signoff_$(variant))
	@database=$$(sha256sum $(EDGE_POWER_ODB) | cut -c1-8); \
	for variant in $(EDGE_POWER_PEAKS); do \
	  for net in VDD VSS; do \
	    ground=$$([ $$net = VSS ] && echo --ground); \
	    $(PYTHON) scripts/ir_map.py $(EDGE_POWER_BUILD)/signoff_$$variant/ir/$$net.voltage.csv doc/ir_$${variant}_$$net.png \
	      --supply $(IR_SUPPLY) $$ground --title "$$net, $${variant/_/ }, make edge-power-signoff on $$database" \
	      --width $(word 1,$(IR_OUTLINE)) --height $(word 2,$(IR_OUTLINE)) || exit 1; \
	  done; \
	done
