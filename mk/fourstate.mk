# Four-state simulation of ce_solver in Icarus: no control output is unknown
# after reset, and scan_out is 0 in scan mode

FOURSTATE_DIR := build/fourstate
FOURSTATE_SOURCES := $(wildcard rtl/*.sv) $(wildcard rtl/models/*.sv) $(wildcard models/macros/*.v)

# The copy of the top without the constant that drives the unstitched
# chains' outputs, whose scan_out is unknown in scan mode
FOURSTATE_UNDRIVEN := $(FOURSTATE_DIR)/undriven
FOURSTATE_CONSTANT := ^  assign scan_chain_out = '0;$$

.PHONY: fourstate

# The second run skips the core reset and must fail, so the check is seen
# to catch an unknown control output. The third runs the top without the
# constant on its chain outputs and must fail on scan_out in scan mode.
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
	test "$$(grep -c "$(FOURSTATE_CONSTANT)" rtl/ce_solver.sv)" = 1 \
	  || { echo "fourstate: rtl/ce_solver.sv has no single constant on scan_chain_out to remove"; false; }
	mkdir -p $(FOURSTATE_UNDRIVEN)
	sed "/$(FOURSTATE_CONSTANT)/d" rtl/ce_solver.sv > $(FOURSTATE_UNDRIVEN)/ce_solver.sv
	iverilog -g2012 -s ce_solver_fourstate_tb -o $(FOURSTATE_UNDRIVEN)/ce_solver.vvp \
	  tests/fourstate/ce_solver_fourstate_tb.sv $(filter-out rtl/ce_solver.sv,$(FOURSTATE_SOURCES)) \
	  $(FOURSTATE_UNDRIVEN)/ce_solver.sv > $(FOURSTATE_UNDRIVEN)/build.log 2>&1 \
	  || { cat $(FOURSTATE_UNDRIVEN)/build.log; false; }
	vvp -n $(FOURSTATE_UNDRIVEN)/ce_solver.vvp > $(FOURSTATE_UNDRIVEN)/run.log
	grep "^FOURSTATE" $(FOURSTATE_UNDRIVEN)/run.log | tail -1
	grep -q "^FOURSTATE FAIL scan_out not 0" $(FOURSTATE_UNDRIVEN)/run.log
