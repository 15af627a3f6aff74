# Spare cells (flow/ce_solver/spares.tcl): how far every standard cell is
# from the nearest spare of each kind and from the nearest grid cluster, and
# every memory pin from the nearest spare buffer (scripts/spare_reach.py on a
# dump of scripts/spare_dump.tcl). Report, per-cell and per-pin tables and
# the map go to SPARES_BUILD.
#
# The check must also fail on a bad copy of the same database from which the
# spare clusters of the L's short arm (north of the notch) are deleted, or it
# proves nothing: the target passes only if the real database passes and the
# bad copy fails on the cell-to-cluster limit, with more cells over it than
# the real database has.

SPARES_BUILD ?= build/spares
SPARES_THREADS ?= 1
# Worst cell to grid cluster and worst memory pin to spare buffer, Manhattan,
# centre to centre (um), as the specification's section "Spare cells" states
SPARE_REACH_LIMIT_UM ?= 25
SPARE_PIN_LIMIT_UM   ?= 25

# The final database by default; only an ODB from the command line or the
# environment is taken (see mk/own_checks.mk)
SPARES_ODB_GIVEN = $(filter command line environment override,$(origin ODB))
SPARES_ODB       = $(if $(SPARES_ODB_GIVEN),$(ODB),$(FLOW_RESULTS)/6_final.odb)
SPARES_BAD_ODB   = $(SPARES_BUILD)/bad_short_arm.odb

spare_dump = ODB=$(1) DUMP=$(2) openroad -no_splash -threads $(SPARES_THREADS) -exit scripts/spare_dump.tcl > $(3) 2>&1
spare_reach = $(PYTHON) scripts/spare_reach.py $(1) --out $(2) --limit $(SPARE_REACH_LIMIT_UM) \
  --pin-limit $(SPARE_PIN_LIMIT_UM) --label "$(3)"

.PHONY: spare-reach
spare-reach:
	@mkdir -p $(SPARES_BUILD)/bad
	@rm -f $(SPARES_BUILD)/dump.tsv $(SPARES_BUILD)/reach.tsv $(SPARES_BUILD)/bad/dump.tsv $(SPARES_BUILD)/bad/reach.tsv $(SPARES_BAD_ODB)
	@test -f $(SPARES_ODB) || { echo "spares: FAIL, no database $(SPARES_ODB)"; exit 1; }; \
	status=0; \
	if $(call spare_dump,$(SPARES_ODB),$(SPARES_BUILD)/dump.tsv,$(SPARES_BUILD)/dump.log); then \
	  $(call spare_reach,$(SPARES_BUILD)/dump.tsv,$(SPARES_BUILD),$(SPARES_ODB)) || status=$$?; \
	else \
	  tail -n 5 $(SPARES_BUILD)/dump.log; echo "spares: FAIL, cannot read $(SPARES_ODB) ($(SPARES_BUILD)/dump.log)"; status=2; \
	fi; \
	echo; \
	bad=""; \
	if ODB=$(SPARES_ODB) SPARE_STRIP=1 SPARE_STRIP_ODB=$(SPARES_BAD_ODB) \
	     openroad -no_splash -threads $(SPARES_THREADS) -exit scripts/spare_dump.tcl > $(SPARES_BUILD)/bad/strip.log 2>&1 \
	   && grep '^spares: stripped' $(SPARES_BUILD)/bad/strip.log \
	   && $(call spare_dump,$(SPARES_BAD_ODB),$(SPARES_BUILD)/bad/dump.tsv,$(SPARES_BUILD)/bad/dump.log); then \
	  $(call spare_reach,$(SPARES_BUILD)/bad/dump.tsv,$(SPARES_BUILD)/bad,$(SPARES_BAD_ODB)) > $(SPARES_BUILD)/bad/reach.log 2>&1; \
	  bad_status=$$?; \
	  grep -E '^spares: (FAIL|PASS|cell +grid cluster)' $(SPARES_BUILD)/bad/reach.log | sed 's/^spares:/spares (bad copy):/'; \
	  real_over=$$(awk -F'\t' '$$1 == "cell" && $$2 == "cluster" { print $$12 }' $(SPARES_BUILD)/reach.tsv 2>/dev/null); \
	  bad_over=$$(awk -F'\t' '$$1 == "cell" && $$2 == "cluster" { print $$12 }' $(SPARES_BUILD)/bad/reach.tsv 2>/dev/null); \
	  if [ $$bad_status -eq 1 ] && grep -q '^spares: FAIL, worst cell to grid cluster' $(SPARES_BUILD)/bad/reach.log \
	     && [ "$${bad_over:-0}" -gt "$${real_over:-0}" ]; then \
	    bad=refused; echo "spares: the copy without the short arm's clusters is refused, as it must be ($$bad_over cells over the limit, $${real_over:-no figure} in the database)"; \
	  else \
	    echo "spares: the copy without the short arm's clusters was not refused on the cell limit (exit $$bad_status, $${bad_over:-no figure} cells over, $${real_over:-no figure} in the database)"; \
	  fi; \
	else \
	  tail -n 5 $(SPARES_BUILD)/bad/strip.log $(SPARES_BUILD)/bad/dump.log 2>/dev/null; \
	  echo "spares: the bad copy could not be made or read ($(SPARES_BUILD)/bad)"; \
	fi; \
	if [ $$status -eq 0 ] && [ "$$bad" = refused ]; then echo "spare reach: pass"; \
	else echo "spare reach: FAIL (check exit $$status, bad copy $${bad:-not refused})"; exit 1; fi
