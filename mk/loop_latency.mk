# Loop latency of the solver: lane's last partial product to alpha at the
# update unit, measured in simulation on the unit cases.

LOOP_DIR := build/solver/loop_latency
LOOP_RTL := rtl/solver_core.sv rtl/sequencer.sv rtl/mv_engine.sv rtl/mv_lane.sv \
            rtl/mult_pipe.sv rtl/reduce_scalar.sv rtl/seed_table.sv rtl/vec_update.sv rtl/tap_out.sv \
            rtl/leading_zeros.sv
LOOP_LIMIT ?= 16

.PHONY: loop-latency solver-unit

$(LOOP_DIR)/loop_latency_tb: $(LOOP_RTL) tests/solver/solver_tb.sv tests/loop_latency/loop_latency_tb.sv
	mkdir -p $(LOOP_DIR)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module loop_latency_tb \
	  -Mdir $(LOOP_DIR) -o loop_latency_tb $(LOOP_RTL) tests/solver/solver_tb.sv \
	  tests/loop_latency/loop_latency_tb.sv > $(LOOP_DIR)/build.log

loop-latency: $(LOOP_DIR)/loop_latency_tb
	for c in sizes workload threshold_pairs; do \
	  $(LOOP_DIR)/loop_latency_tb +case=tests/solver/cases/$$c.hex +limit=$(LOOP_LIMIT) \
	    > $(LOOP_DIR)/$$c.log 2>&1; \
	  grep -E "FIGURE loop|LOOP" $(LOOP_DIR)/$$c.log; \
	  grep -q "LOOP PASS" $(LOOP_DIR)/$$c.log || exit 1; \
	  grep -q "BENCH PASS" $(LOOP_DIR)/$$c.log || exit 1; \
	done

# Unit testbench of the solver core against the model's cases
solver-unit: $(LOOP_DIR)/loop_latency_tb
	for c in sizes warm high_snr threshold_one threshold_pairs n_change warm_threshold breakdown exponents random workload; do \
	  for ready in 100 40; do \
	    $(LOOP_DIR)/loop_latency_tb +case=tests/solver/cases/$$c.hex +ready=$$ready > $(LOOP_DIR)/unit.log 2>&1; \
	    printf "%-16s ready %3s%%: " $$c $$ready; tail -n 20 $(LOOP_DIR)/unit.log | grep -E "BENCH (PASS|FAIL)" | tail -1; \
	    grep -q "BENCH PASS" $(LOOP_DIR)/unit.log || exit 1; \
	  done; \
	done
