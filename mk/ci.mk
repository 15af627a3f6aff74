# CI: the function checks beside the flow through placement

CI_LOGS   = build/ci
CI_GLOBAL = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: ci ci-checks ci-flow global-place

# The function checks run in the background while the flow runs, and the
# build fails if either side fails. Each side is a serial make of its own,
# because under -j ORFS would run the steps that one of its calls names at
# the same time.
ci:
	@mkdir -p $(CI_LOGS)
	@{ time $(MAKE) -j1 ci-checks; } > $(CI_LOGS)/checks.log 2>&1 & checks=$$!; \
	time $(MAKE) -j1 ci-flow; flow=$$?; \
	wait $$checks; status=$$?; \
	cat $(CI_LOGS)/checks.log; \
	echo "ci: flow exit $$flow, function checks exit $$status"; \
	test $$flow -eq 0 && test $$status -eq 0

ci-checks: model-test ci-function loop-latency fourstate

# The early run takes the globally placed database while resizing and
# detailed placement go on beside it. The floorplan check waits for the
# legal placement, because global placement leaves cells in the macro halos.
ci-flow: global-place
	@mkdir -p $(CI_LOGS)
	@{ time signoff run $(SIGNOFF_CONFIG) --early $(CI_GLOBAL) --out build/signoff/early_global; } \
	  > $(CI_LOGS)/early.log 2>&1 & early=$$!; \
	time $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc; place=$$?; \
	wait $$early; status=$$?; \
	cat $(CI_LOGS)/early.log; \
	echo "ci: placement exit $$place, early run exit $$status"; \
	test $$place -eq 0 && test $$status -eq 0
	time $(MAKE) --no-print-directory check-floorplan

# Global placement with the chains stitched, without resizing, detailed
# placement or repair (ORFS steps 3_1 to 3_3). The results folder is only
# known once mk/flow.mk is read, so the rule is a pattern and the stamp is
# expanded a second time.
.SECONDEXPANSION:
global-place: $$(CI_GLOBAL)
%/3_3_place_gp.odb: %/2_floorplan.odb $$(FLOW_STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
