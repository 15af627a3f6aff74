# IR drop maps of each rail in each mode, from the sign-off runs' voltage files

IR_RUNS   = func:build/signoff/ce_solver shift:build/signoff/ce_solver-shift
IR_SUPPLY = 0.7
IR_OUTLINE = $(shell sed -nE 's/^export OUTLINE_(WIDTH|HEIGHT) *\??= *//p' $(FLOW_CONFIG))

.PHONY: ir-maps
ir-maps:
	@for entry in $(IR_RUNS); do \
	  mode=$${entry%%:*}; folder=$${entry#*:}; \
	  for net in VDD VSS; do \
	    ground=$$([ $$net = VSS ] && echo --ground); \
	    $(PYTHON) scripts/ir_map.py $$folder/ir/$$net.voltage.csv doc/ir_$${mode}_$$net.png \
	      --supply $(IR_SUPPLY) $$ground --title "$$net, $$mode mode" \
	      --width $(word 1,$(IR_OUTLINE)) --height $(word 2,$(IR_OUTLINE)) || exit 1; \
	  done; \
	done
