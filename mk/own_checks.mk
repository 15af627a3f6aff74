# Layout checks of our own: clock skew per domain and scan group at each
# corner, hold buffer area and SLVT share, clock slew limits

OWN_BUILD   := build/own_checks
OWN_THREADS ?= 4
OWN_MODES   := func shift
OWN_CORNERS := slow fast
SKEW_LIMIT_PS       ?= 80
HOLD_AREA_LIMIT_PCT ?= 8
SLVT_LIMIT_PCT      ?= 25

# The final database and the sign-off run's parasitics by default. Another
# make file gives ODB a default of its own, so only an ODB from the command
# line or the environment is taken, and a database given that way is not
# matched with sign-off's parasitics unless SPEF_SLOW and SPEF_FAST say so.
ODB_GIVEN = $(filter command line environment override,$(origin ODB))
OWN_ODB   = $(if $(ODB_GIVEN),$(ODB),$(FLOW_RESULTS)/6_final.odb)
# SPEF_RUN names another sign-off run whose parasitics are read instead (make
# signoff gives the ECO timing run). They are taken only if that run judged
# the same database, by the sha256 that its report.json keeps of each input.
SPEF_RUN  ?=
SPEF_SLOW ?= $(if $(SPEF_RUN),$(SPEF_RUN)/parasitics/SS.spef,$(if $(ODB_GIVEN),,$(wildcard build/signoff/ce_solver/parasitics/SS.spef)))
SPEF_FAST ?= $(if $(SPEF_RUN),$(SPEF_RUN)/parasitics/FF.spef,$(if $(ODB_GIVEN),,$(wildcard build/signoff/ce_solver/parasitics/FF.spef)))
OWN_LIBS_slow = SLOW_LIB_FILES
OWN_LIBS_fast = FAST_LIB_FILES
OWN_SPEF_slow = $(SPEF_SLOW)
OWN_SPEF_fast = $(SPEF_FAST)

OWN_SKEW = $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),own-skew-$(mode)-$(corner)))

.PHONY: own-checks own-cells own-clock-slew own-parasitics $(OWN_SKEW)

# Every check runs, so that one miss does not hide another. With
# OWN_THREADS=1, make -j4 runs the four skew sessions side by side.
own-checks:
	@$(MAKE) --no-print-directory -k $(OWN_SKEW) own-cells own-clock-slew; status=$$?; \
	  echo; cat $(OWN_BUILD)/skew_*.tsv 2>/dev/null | awk 'NR == 1 || $$1 != "mode"' | column -t; \
	  echo; cat $(OWN_BUILD)/cells.tsv 2>/dev/null | column -t; \
	  if [ $$status -eq 0 ]; then echo "own checks: pass"; else echo "own checks: FAIL"; fi; \
	  exit $$status

# One corner and one mode a session, the Liberty list from the flow's settings
OWN_MODE   = $(word 1,$(subst -, ,$*))
OWN_CORNER = $(word 2,$(subst -, ,$*))
$(OWN_SKEW): own-skew-%: $(if $(SPEF_RUN),own-parasitics)
	@mkdir -p $(OWN_BUILD)
	@rm -f $(OWN_BUILD)/skew_$*.tsv
	@start=$$SECONDS; \
	  libs=$$($(ORFS) print-$(OWN_LIBS_$(OWN_CORNER)) | sed -n 's/^[A-Z_]*LIB_FILES: //p'); \
	  MODE=$(OWN_MODE) CORNER=$(OWN_CORNER) ODB=$(OWN_ODB) SPEF=$(OWN_SPEF_$(OWN_CORNER)) LIBS="$$libs" \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) REPORT=$(OWN_BUILD)/skew_$*.tsv \
	    openroad -no_splash -threads $(OWN_THREADS) -exit scripts/clock_skew.tcl > $(OWN_BUILD)/skew_$*.log 2>&1; \
	  status=$$?; \
	  grep -E '^(skew:|FAIL|Error|\[ERROR)|^[a-z0-9]+ +[a-z_0-9]+ +[0-9]+ sinks|^ {10}( *[0-9]+ [a-z]+ pins|earliest|tree ends)' $(OWN_BUILD)/skew_$*.log; \
	  echo "skew: $(OWN_MODE) at $(OWN_CORNER) took $$((SECONDS - start)) s, exit $$status ($(OWN_BUILD)/skew_$*.log)"; \
	  exit $$status

# Same database as the parasitics' run
own-parasitics:
	@judged=$$($(PYTHON) -c 'import json, os, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  print({os.path.normpath(name): hash for name, hash in inputs.items()}.get(os.path.normpath(sys.argv[2]), ""))' \
	  $(SPEF_RUN)/report.json $(OWN_ODB)); \
	read=$$(sha256sum < $(OWN_ODB) | cut -c1-64); \
	if [ -n "$$judged" ] && [ "$$judged" = "$$read" ]; then \
	  echo "parasitics: $(SPEF_RUN) judged $(OWN_ODB) (sha256 $${read:0:8})"; \
	else \
	  judged=$${judged:0:8}; \
	  echo "parasitics: FAIL $(SPEF_RUN) judged $(OWN_ODB) as $${judged:-nothing}, and it is $${read:0:8}"; exit 1; \
	fi

own-cells:
	@mkdir -p $(OWN_BUILD)
	@rm -f $(OWN_BUILD)/cells.tsv
	@ODB=$(OWN_ODB) REPORT=$(OWN_BUILD)/cells.tsv HOLD_AREA_LIMIT_PCT=$(HOLD_AREA_LIMIT_PCT) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  openroad -no_splash -threads $(OWN_THREADS) -exit scripts/cell_share.tcl > $(OWN_BUILD)/cells.log 2>&1; \
	  status=$$?; \
	  grep -E '^(cells:|FAIL|Error|\[ERROR)' $(OWN_BUILD)/cells.log; \
	  exit $$status

# Clock slew is ours to measure only where a mode's SDC limits it on clock
# paths. None does, so this fails as soon as one starts to, until a script
# measures it.
OWN_SDC ?= $(wildcard constraints/*.sdc)
own-clock-slew:
	@sdc="$(OWN_SDC)"; test -n "$$sdc" || { echo "clock slew: no SDC under constraints/"; exit 1; }; \
	if grep -n 'set_max_transition.*-clock_path' $$sdc; then \
	  echo "clock slew: an SDC limits clock-path slew, and no script of ours measures it"; exit 1; \
	else \
	  echo "clock slew: no SDC sets set_max_transition -clock_path, so clock slew is not limited here and not checked"; \
	fi
