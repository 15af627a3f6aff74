# Ring stage, TAP, MBIST, clock control and wrappers: lint and unit testbenches

INFRA_BUILD     := build/infra
INFRA_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style
INFRA_CELLS     := rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/AO22x2_ASAP7_75t_R.sv
INFRA_MACROS    := models/macros/fakeram_256x64.v models/macros/fakeram7_128x64.v models/macros/fakeregfile_128x64.v
INFRA_LIB       := $(FLOW_HOME)/platforms/asap7/lib/NLDM

INFRA_RTL := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/clock_control.sv \
             rtl/jtag_tap.sv rtl/mbist.sv rtl/ring_regs.sv rtl/ring_if.sv \
             rtl/sram_256x64.sv rtl/sram_128x64.sv rtl/regfile_128x64.sv
INFRA_TOPS := jtag_tap clock_control ring_if mbist sram_256x64 sram_128x64 regfile_128x64

INFRA_TESTS := jtag_tap clock_control ring_if mbist memory_wrappers
INFRA_FILES_jtag_tap      := tests/infra/jtag_tap_tb.sv tb/jtag_neighbour.sv rtl/jtag_tap.sv
INFRA_FILES_clock_control := tests/infra/clock_control_tb.sv $(INFRA_CELLS) rtl/jtag_tap.sv \
                             rtl/clock_control.sv rtl/clock_mux.sv rtl/clock_gate.sv rtl/sync_2ff.sv
INFRA_FILES_ring_if       := tests/infra/ring_if_tb.sv rtl/ring_if.sv rtl/ring_regs.sv rtl/reset_sync.sv rtl/sync_2ff.sv
INFRA_FILES_mbist         := tests/infra/mbist_tb.sv rtl/mbist.sv rtl/sync_2ff.sv rtl/sram_256x64.sv \
                             rtl/sram_128x64.sv rtl/regfile_128x64.sv $(INFRA_MACROS)
INFRA_FILES_memory_wrappers := tests/infra/memory_wrappers_tb.sv rtl/sram_256x64.sv rtl/sram_128x64.sv \
                               rtl/regfile_128x64.sv $(INFRA_MACROS)

.PHONY: infra-test infra-lint infra-fourstate $(addprefix infra-run-,$(INFRA_TESTS))

infra-test: $(addprefix infra-run-,$(INFRA_TESTS)) infra-fourstate

# A run passes only on its PASS line and a zero exit
$(addprefix infra-run-,$(INFRA_TESTS)): infra-run-%:
	mkdir -p $(INFRA_BUILD)
	$(INFRA_VERILATOR) --top-module $*_tb -Mdir $(INFRA_BUILD)/$* $(INFRA_FILES_$*)
	$(INFRA_BUILD)/$*/V$*_tb > $(INFRA_BUILD)/$*.log 2>&1; status=$$?; \
	  cat $(INFRA_BUILD)/$*.log; \
	  test $$status -eq 0 && grep -q "^$*_tb PASS" $(INFRA_BUILD)/$*.log

infra-lint:
	mkdir -p $(INFRA_BUILD)
	for top in $(INFRA_TOPS); do \
	  verilator --lint-only -Wall tests/infra/lint.vlt $(INFRA_CELLS) $(INFRA_MACROS) $(INFRA_RTL) --top-module $$top || exit 1; \
	done
	for top in $(INFRA_TOPS); do \
	  yosys -q -l $(INFRA_BUILD)/synth_$$top.log -p " \
	    read_liberty -lib $(INFRA_LIB)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib; \
	    read_liberty -lib $(INFRA_LIB)/fakeram_256x64.lib; \
	    read_liberty -lib $(INFRA_LIB)/fakeram7_128x64.lib; \
	    read_liberty -lib $(INFRA_LIB)/fakeregfile_128x64.lib; \
	    read_verilog -sv rtl/models/AO22x2_ASAP7_75t_R.sv; \
	    blackbox AO22x2_ASAP7_75t_R; \
	    read_slang $(INFRA_RTL) --top $$top; \
	    synth -top $$top -flatten; \
	    check -assert; \
	    stat" || exit 1; \
	done

# Icarus, four-state: no control output unknown after the resets
infra-fourstate:
	mkdir -p $(INFRA_BUILD)
	iverilog -g2012 -o $(INFRA_BUILD)/fourstate.vvp tests/infra/fourstate_tb.sv $(INFRA_CELLS) $(INFRA_MACROS) $(INFRA_RTL)
	vvp -n $(INFRA_BUILD)/fourstate.vvp > $(INFRA_BUILD)/fourstate.log 2>&1; status=$$?; \
	  cat $(INFRA_BUILD)/fourstate.log; \
	  test $$status -eq 0 && grep -q "^fourstate_tb PASS" $(INFRA_BUILD)/fourstate.log
