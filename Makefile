# ce_solver build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ce_solver.toml
export TMPDIR := /tmp

.PHONY: all test ci-function ci-flow model-test cases signoff clean deps deps-check

all: test

include $(sort $(wildcard mk/*.mk))

# Reference model and its cases
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/test_assembly.py

cases:
	$(PYTHON) model/make_cases.py

# What CI runs on every landing
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

test: ci

# Python packages of the model, the pictures and the IR maps
deps:
	$(PYTHON) -m pip install --disable-pip-version-check --quiet -r requirements.txt

deps-check:
	@$(PYTHON) -c "import numpy, matplotlib" || { echo "Python packages missing: run make deps"; exit 1; }

# Every result from a clean checkout to GDS, a timing run on the routed
# database whose parasitics the ECO repairs against, the ECO and its final
# stage, and a timing run on the ECO's result. Two branches then run side by
# side: the hand-off views from that run's parasitics and the whole sign-off
# in the functional variant (whose rebuilt check compares those views with
# the committed ones), and beside them power and IR in the shift variant and
# our own checks on the final database, with the ECO timing run's parasitics
# where they need any. The IR maps and current densities read both variants'
# IR runs, so they come last. Every part after GDS runs, and the target fails
# if any part failed. SIGNOFF_ARGS=--record renews runs/signoff.csv from the
# whole run.
SIGNOFF_ROUTED = build/signoff/routed
SIGNOFF_ECO    = build/signoff/eco
SIGNOFF_ARGS  ?=

# At most 14 threads at a time. The views and then the whole run take twelve,
# and the shift variant and the checks beside them two, because the whole run
# is on the critical path. A -j in SIGNOFF_ARGS replaces the twelve. No record
# gives the peak memory of these runs, and the routes (36.9 GB in release 1.1)
# have ended before they start.
SIGNOFF_CORES       = 14
SIGNOFF_WHOLE_CORES = 12
SIGNOFF_CHECK_CORES = 2

# Schedule of each make signoff
SIGNOFF_SCHEDULE   = build/signoff/schedule.tsv

# Shift branch output
SIGNOFF_CHECKS_LOG = build/signoff/checks.log

# A dry run still runs this recipe, because the recipe calls make. It then
# writes neither file.
SIGNOFF_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_FINAL   = ODB=$(ECO_RESULTS)/6_final.odb CHECK_ODB=$(ECO_RESULTS)/6_final.odb SCAN_RESULTS=$(ECO_RESULTS)

signoff: deps-check
	@failed=$$(mktemp); begin=$$(date +%s); \
	schedule=$(if $(SIGNOFF_DRY_RUN),/dev/null,$(SIGNOFF_SCHEDULE)); \
	checks_log=$(if $(SIGNOFF_DRY_RUN),$$(mktemp),$(SIGNOFF_CHECKS_LOG)); \
	mkdir -p $$(dirname $$checks_log); \
	test -s $$schedule || printf 'step\tstart\tend\tminutes\n' >> $$schedule; \
	row() { printf '%s\t%s\t%s\t%s\n' $$1 "$$(date -d @$$2 '+%F %T')" "$$(date -d @$$3 '+%F %T')" \
	  $$(awk -v s=$$2 -v e=$$3 'BEGIN { printf "%.1f", (e - s) / 60 }') >> $$schedule; }; \
	step() { local name=$$1 start=$$(date +%s) status; shift; \
	  $(MAKE) -j1 --no-print-directory "$$@"; status=$$?; \
	  row $$name $$start $$(date +%s); \
	  test $$status -eq 0 || echo $$name >> $$failed; return $$status; }; \
	finish() { row total $$begin $$(date +%s); status=0; \
	  if [ -s $$failed ]; then echo "make signoff: failed: $$(paste -sd ' ' $$failed)"; status=1; fi; \
	  rm -f $$failed $(if $(SIGNOFF_DRY_RUN),$$checks_log); exit $$status; }; \
	\
	for stage in synth floorplan place cts grt route gds; do step $$stage $$stage || finish; done; \
	\
	step routed-timing signoff-routed-timing; \
	step eco eco-final ECO_SPEF_DIR=$(SIGNOFF_ROUTED)/parasitics; \
	step eco-timing signoff-eco-timing; \
	\
	{ step views views VIEW_RESULTS=$(ECO_RESULTS) VIEW_SPEF_DIR=$(SIGNOFF_ECO)/parasitics; \
	  step signoff signoff-whole; } & whole=$$!; \
	{ step signoff-shift signoff-shift; \
	  for target in own-checks scan-check scan-sim check-floorplan layout-picture layout-units; do \
	    step $$target $$target $(SIGNOFF_FINAL) SPEF_RUN=$(SIGNOFF_ECO) \
	      OWN_THREADS=$(SIGNOFF_CHECK_CORES) SCAN_SIM_JOBS=$(SIGNOFF_CHECK_CORES); \
	  done; } > $$checks_log 2>&1 & checks=$$!; \
	wait $$whole; wait $$checks; \
	cat $$checks_log; \
	\
	for target in ir-maps em-density; do step $$target $$target $(SIGNOFF_FINAL); done; \
	finish

# Sign-off runs, each a target of its own so that make -n signoff prints them
# instead of running them
.PHONY: signoff-routed-timing signoff-eco-timing signoff-whole signoff-shift signoff-schedule
signoff-routed-timing:
	signoff run $(SIGNOFF_CONFIG) -D stage=$(FLOW_VARIANT) --only slack -j $(SIGNOFF_CORES) --out $(SIGNOFF_ROUTED)

signoff-eco-timing:
	signoff run $(SIGNOFF_CONFIG) --only slack -j $(SIGNOFF_CORES) --out $(SIGNOFF_ECO)

signoff-whole:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_ARGS) --out build/signoff/ce_solver

signoff-shift:
	signoff run $(SIGNOFF_CONFIG) -D variant=shift --only power,ir -j $(SIGNOFF_CHECK_CORES) --out build/signoff/ce_solver-shift

signoff-schedule:
	@column -t -s $$'\t' $(SIGNOFF_SCHEDULE)

clean:
	rm -rf build/*
