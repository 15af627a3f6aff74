# Scan chains: balance check and shift simulation on the flow's netlist

SCAN_BUILD   := build/scan
SCAN_RESULTS ?= $(FLOW_RESULTS)
SCAN_CHAINS  ?= $(SCAN_RESULTS)/scan_chains.json
SCAN_DB      ?= $(SCAN_RESULTS)/6_final.odb
# The layout's flat netlist, where there is one, for the count of flops off
# the chains (spare flops apart); reported, not judged
SCAN_NETLIST_V ?= $(wildcard $(SCAN_RESULTS)/6_final.v)
SCAN_SIM     := $(SCAN_BUILD)/sim
SCAN_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_MACROS  := models/macros/fakeram_256x64.v models/macros/fakeram7_128x64.v models/macros/fakeregfile_128x64.v

.PHONY: scan-check scan-sim

# The unbalanced description must be refused, or the check proves nothing
scan-check:
	mkdir -p $(SCAN_BUILD)
	$(PYTHON) scripts/check_chains.py $(SCAN_CHAINS) $(if $(SCAN_NETLIST_V),--netlist $(SCAN_NETLIST_V))
	@if $(PYTHON) scripts/check_chains.py tests/scan/unbalanced.json > $(SCAN_BUILD)/unbalanced.log 2>&1; then \
	  cat $(SCAN_BUILD)/unbalanced.log; echo "scan: the unbalanced description passed"; exit 1; \
	else \
	  grep "^scan:" $(SCAN_BUILD)/unbalanced.log; echo "scan: the unbalanced description is refused, as it must be"; \
	fi

# Cell functions from the Liberty views
$(SCAN_SIM)/cells.v:
	mkdir -p $(SCAN_SIM)
	yosys -q -l $(SCAN_SIM)/cells.log -p "$(foreach lib,$(wildcard $(SCAN_LIB)/asap7sc7p5t_*_[LRS]*VT_TT_*.lib*),read_liberty -ignore_miss_func $(lib);) \
	  delete SDF* ICG*; write_verilog -noattr $@"

# The clock gate has no function in the Liberty views and the scan flops need
# the probe, so both come from scan_cells.sv, one module per master in the
# netlist. The flat netlist compiles six times faster without C++
# optimization, and the run is still short.
SCAN_SIM_JOBS ?= 3
scan-sim: $(SCAN_SIM)/cells.v
	mkdir -p $(SCAN_SIM)
	$(PYTHON) scripts/check_chains.py $(SCAN_CHAINS) --table $(SCAN_SIM)/chains.txt --names $(SCAN_SIM)/flops.txt
	SCAN_DB=$(SCAN_DB) SCAN_FLOPS=$(SCAN_SIM)/flops.txt SCAN_NETLIST=$(SCAN_SIM)/netlist.v \
	  openroad -no_init -exit tests/scan/netlist.tcl > $(SCAN_SIM)/netlist.log 2>&1 || { tail $(SCAN_SIM)/netlist.log; exit 1; }
	@grep '^scan:' $(SCAN_SIM)/netlist.log || true
	{ echo '`include "tests/scan/scan_cells.sv"'; \
	  grep -oE '^ *SDF[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $(SCAN_SIM)/netlist.v | sort -u | sed 's/ *\(.*\)/`SCAN_FLOP(\1)/'; \
	  grep -oE '^ *ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' $(SCAN_SIM)/netlist.v | sort -u | sed 's/ *\(.*\)/`SCAN_CLOCK_GATE(\1)/'; \
	} > $(SCAN_SIM)/scan_masters.sv
	verilator --binary --timing -j $(SCAN_SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -I. \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module scan_shift_tb -Mdir $(SCAN_SIM)/obj $(SCAN_SIM)/scan_masters.sv $(SCAN_SIM)/cells.v \
	  $(SCAN_MACROS) $(SCAN_SIM)/netlist.v tests/scan/scan_shift_tb.sv > $(SCAN_SIM)/build.log 2>&1 \
	  || { tail -30 $(SCAN_SIM)/build.log; exit 1; }
	$(SCAN_SIM)/obj/Vscan_shift_tb +table=$(SCAN_SIM)/chains.txt \
	  > $(SCAN_SIM)/shift.log 2>&1; status=$$?; \
	  grep "^scan\|SCAN" $(SCAN_SIM)/shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(SCAN_SIM)/shift.log
