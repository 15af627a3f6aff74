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

# Every result from a clean checkout to GDS, then the whole sign-off
signoff: gds scan-check scan-sim
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/ce_solver

clean:
	rm -rf build/*
