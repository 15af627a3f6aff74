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
# stage, a timing run on the ECO's result whose parasitics the hand-off
# views are built from, then the whole sign-off in the functional variant
# (whose rebuilt check compares those views with the committed ones), power
# and IR in the shift variant and our own layout checks. Every part runs, and
# the target fails if any part failed. SIGNOFF_ARGS=--record renews
# runs/signoff.csv from the whole run.
SIGNOFF_ROUTED = build/signoff/routed
SIGNOFF_ECO    = build/signoff/eco
SIGNOFF_ARGS  ?=
signoff: deps-check gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D stage=$(FLOW_VARIANT) --only slack --out $(SIGNOFF_ROUTED) \
	  || failed="$$failed routed-timing"; \
	$(MAKE) --no-print-directory eco-final ECO_SPEF_DIR=$(SIGNOFF_ROUTED)/parasitics || failed="$$failed eco"; \
	signoff run $(SIGNOFF_CONFIG) --only slack --out $(SIGNOFF_ECO) || failed="$$failed eco-timing"; \
	$(MAKE) --no-print-directory views VIEW_RESULTS=$(ECO_RESULTS) VIEW_SPEF_DIR=$(SIGNOFF_ECO)/parasitics \
	  || failed="$$failed views"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/ce_solver || failed="$$failed signoff"; \
	signoff run $(SIGNOFF_CONFIG) -D variant=shift --only power,ir --out build/signoff/ce_solver-shift \
	  || failed="$$failed signoff-shift"; \
	for target in own-checks scan-check scan-sim ir-maps check-floorplan layout-picture layout-units em-density; do \
	  $(MAKE) --no-print-directory $$target ODB=$(ECO_RESULTS)/6_final.odb CHECK_ODB=$(ECO_RESULTS)/6_final.odb \
	    SPEF_SLOW=build/signoff/ce_solver/parasitics/SS.spef SPEF_FAST=build/signoff/ce_solver/parasitics/FF.spef \
	    SCAN_RESULTS=$(ECO_RESULTS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
