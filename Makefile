# ce_solver build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/ce_solver.toml
export TMPDIR := /tmp

.PHONY: all test ci-function ci-flow model-test cases signoff clean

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

# Every result from a clean checkout to GDS, a timing run on the routed
# database whose parasitics the ECO repairs against, the ECO and its final
# stage, then the whole sign-off in the functional variant, power and IR in
# the shift variant, our own layout checks and the hand-off views on the
# ECO's result. Every part runs, and the target fails if any part failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole run.
SIGNOFF_ROUTED = build/signoff/routed
SIGNOFF_ARGS  ?=
signoff: gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -D stage=$(FLOW_VARIANT) --only slack --out $(SIGNOFF_ROUTED) \
	  || failed="$$failed routed-timing"; \
	$(MAKE) --no-print-directory eco-final ECO_SPEF_DIR=$(SIGNOFF_ROUTED)/parasitics || failed="$$failed eco"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/ce_solver || failed="$$failed signoff"; \
	signoff run $(SIGNOFF_CONFIG) -D variant=shift --only power,ir --out build/signoff/ce_solver-shift \
	  || failed="$$failed signoff-shift"; \
	for target in own-checks scan-check scan-sim ir-maps check-floorplan layout-picture views; do \
	  $(MAKE) --no-print-directory $$target ODB=$(ECO_RESULTS)/6_final.odb CHECK_ODB=$(ECO_RESULTS)/6_final.odb \
	    SPEF_SLOW=build/signoff/ce_solver/parasitics/SS.spef SPEF_FAST=build/signoff/ce_solver/parasitics/FF.spef \
	    SCAN_RESULTS=$(ECO_RESULTS) VIEW_RESULTS=$(ECO_RESULTS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/*
