# cov_in and cov_assembly unit test against the assembly model

ASSEMBLY_BUILD := build/front/assembly
ASSEMBLY_RTL   := rtl/cov_in.sv rtl/mult_pipe.sv rtl/lag_blend.sv rtl/cov_assembly.sv
ASSEMBLY_CASES := $(sort $(wildcard tests/cases/assembly/*.txt))
ASSEMBLY_SIM   := $(ASSEMBLY_BUILD)/Vtb_assembly

.PHONY: assembly-test assembly-lint assembly-cases

assembly-lint:
	verilator --lint-only -Wall rtl/cov_in.sv
	verilator --lint-only -Wall --top-module cov_assembly rtl/mult_pipe.sv rtl/lag_blend.sv rtl/cov_assembly.sv

assembly-test: assembly-lint $(ASSEMBLY_SIM)
	python3 model/test_assembly.py
	test -n "$(ASSEMBLY_CASES)"
	rm -rf $(ASSEMBLY_BUILD)/cases
	python3 tests/assembly/gen_cases.py --out $(ASSEMBLY_BUILD)/cases
	diff -r -q tests/cases/assembly $(ASSEMBLY_BUILD)/cases
	set -e; for case in $(ASSEMBLY_CASES); do $(ASSEMBLY_SIM) +case=$$case; done
	$(ASSEMBLY_SIM) +case=tests/cases/assembly/directed.txt +valid_percent=100
	# A corrupted expectation must be caught
	sed '0,/^solve /s/^\(solve [0-9]* [0-9a-f]* \)\(.\)/\1f/' tests/cases/assembly/directed.txt \
	  > $(ASSEMBLY_BUILD)/corrupted.txt
	! $(ASSEMBLY_SIM) +case=$(ASSEMBLY_BUILD)/corrupted.txt > $(ASSEMBLY_BUILD)/corrupted.log 2>&1
	grep -q "lag 0 is" $(ASSEMBLY_BUILD)/corrupted.log

$(ASSEMBLY_SIM): $(ASSEMBLY_RTL) tests/assembly/tb_assembly.sv
	mkdir -p $(ASSEMBLY_BUILD)
	verilator --binary --timing -j 2 --timescale 1ns/1ps \
	  --top-module tb_assembly -Mdir $(ASSEMBLY_BUILD) -o Vtb_assembly \
	  $(ASSEMBLY_RTL) tests/assembly/tb_assembly.sv

assembly-cases:
	python3 tests/assembly/gen_cases.py
