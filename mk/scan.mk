# Scan chains: balance check and shift simulation on the flow's netlist

SCAN_BUILD   := build/scan
SCAN_RESULTS ?= build/flow/results/asap7/ce_solver/base
SCAN_CHAINS  ?= $(SCAN_RESULTS)/scan_chains.json
SCAN_DB      ?= $(SCAN_RESULTS)/3_place.odb
SCAN_SIM     := $(SCAN_BUILD)/sim
SCAN_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_MACROS  := models/macros/fakeram_256x64.v models/macros/fakeram7_128x64.v models/macros/fakeregfile_128x64.v

.PHONY: scan-check scan-sim

# The unbalanced description must be refused, or the check proves nothing
scan-check:
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/check_chains.py $(SCAN_CHAINS)
	@if $(PYTHON) scripts/check_chains.py tests/scan/unbalanced.json > $(SCAN_BUILD)/unbalanced.log 2>&1; then \
	  cat $(SCAN_BUILD)/unbalanced.log; echo "scan: the unbalanced description passed"; exit 1; \
	else \
	  grep "^scan:" $(SCAN_BUILD)/unbalanced.log; echo "scan: the unbalanced description is refused, as it must be"; \
	fi

# Netlist without physical cells, and cell functions from the Liberty views.
# The clock gate has no function there and the scan flops need the probe,
# so both come from scan_cells.sv, one module per master in the netlist.
$(SCAN_SIM)/netlist.v: $(SCAN_DB)
	mkdir -p $(SCAN_SIM)
	echo 'read_db $(SCAN_DB); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' > $(SCAN_SIM)/netlist.tcl
	openroad -no_init -exit $(SCAN_SIM)/netlist.tcl > $(SCAN_SIM)/netlist.log 2>&1

$(SCAN_SIM)/cells.v:
	mkdir -p $(SCAN_SIM)
	yosys -q -l $(SCAN_SIM)/cells.log -p "$(foreach lib,$(wildcard $(SCAN_LIB)/asap7sc7p5t_*_[LRS]*VT_TT_*.lib*),read_liberty -ignore_miss_func $(lib);) \
	  delete SDF* ICG*; write_verilog -noattr $@"

$(SCAN_SIM)/scan_masters.sv: $(SCAN_SIM)/netlist.v
	{ echo '`include "tests/scan/scan_cells.sv"'; \
	  grep -oE '^ *SDF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $< | sort -u | sed 's/ *\(.*\)/`SCAN_FLOP(\1)/'; \
	  grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $< | sort -u | sed 's/ *\(.*\)/`SCAN_CLOCK_GATE(\1)/'; } > $@

$(SCAN_SIM)/chains.txt: $(SCAN_CHAINS)
	mkdir -p $(SCAN_SIM)
	$(PYTHON) scripts/check_chains.py $< --table $@ --names $(SCAN_SIM)/flops.txt

# The flat netlist compiles six times faster without C++ optimization, and
# the run is still short
scan-sim: $(SCAN_SIM)/netlist.v $(SCAN_SIM)/cells.v $(SCAN_SIM)/scan_masters.sv $(SCAN_SIM)/chains.txt
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -I. \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module scan_shift_tb -Mdir $(SCAN_SIM)/obj $(SCAN_SIM)/scan_masters.sv $(SCAN_SIM)/cells.v \
	  $(SCAN_MACROS) $(SCAN_SIM)/netlist.v tests/scan/scan_shift_tb.sv > $(SCAN_SIM)/build.log 2>&1 \
	  || { tail -30 $(SCAN_SIM)/build.log; exit 1; }
	$(SCAN_SIM)/obj/Vscan_shift_tb +table=$(SCAN_SIM)/chains.txt +names=$(SCAN_SIM)/flops.txt \
	  > $(SCAN_SIM)/shift.log 2>&1; status=$$?; \
	  grep "^scan\|SCAN" $(SCAN_SIM)/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_SIM)/shift.log
