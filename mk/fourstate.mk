# Four-state simulation of ce_solver in Icarus: no control output is unknown after reset

FOURSTATE_DIR := build/fourstate
FOURSTATE_SOURCES := $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv) $(wildcard models/macros/*.v)

.PHONY: fourstate

# The second run skips the core reset and must fail, so the check is seen
# to catch an unknown control output.
fourstate:
	mkdir -p $(FOURSTATE_DIR)
	iverilog -g2012 -s ce_solver_fourstate_tb -o $(FOURSTATE_DIR)/ce_solver.vvp \
	  tests/fourstate/ce_solver_fourstate_tb.sv $(FOURSTATE_SOURCES) > $(FOURSTATE_DIR)/build.log 2>&1 \
	  || { cat $(FOURSTATE_DIR)/build.log; false; }
	vvp -n $(FOURSTATE_DIR)/ce_solver.vvp > $(FOURSTATE_DIR)/run.log
	grep "^FOURSTATE" $(FOURSTATE_DIR)/run.log | tail -1
	grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/run.log
	vvp -n $(FOURSTATE_DIR)/ce_solver.vvp +skip_reset > $(FOURSTATE_DIR)/skip_reset.log
	grep -q "^FOURSTATE FAIL" $(FOURSTATE_DIR)/skip_reset.log
