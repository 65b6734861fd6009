# Landing checks: bench, coverage, mutants and goals through signoff, the workload at each queue depth, the
# four-state reset check, the flow through placement, early sign-off on the placed database, the floorplan check, the
# spare cell check and a scan shift through the placed netlist. CI calls 'make ci' on a clean checkout.

CI_OUT = $(BUILD)/ci
CI_PLACED = $(FLOW_RESULTS)/3_place.odb
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
CI_GOAL_CHECKS = bench,placement,goals

.PHONY: ci ci-function ci-reset ci-flow ci-early ci-goals ci-floorplan ci-spares ci-scan

# The signoff checks and the queue-depth workload runs go beside the flow; their output follows once both are done.
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps.txt $(CI_OUT)/function.log
	@$(MAKE) --no-print-directory platform
	@( for step in ci-function queue-depth queue-depth-bad; do \
	     if $(MAKE) --no-print-directory $$step >> $(CI_OUT)/function.log 2>&1; then echo "$$step passed"; \
	     else echo "$$step failed"; fi; \
	   done > $(CI_OUT)/function.status ) & \
	for step in ci-reset ci-flow ci-early ci-goals ci-floorplan ci-spares ci-scan; do \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step passed" >> $(CI_OUT)/steps.txt; \
	  else echo "$$step failed" >> $(CI_OUT)/steps.txt; fi; \
	done; \
	wait; \
	cat $(CI_OUT)/function.log; \
	cat $(CI_OUT)/function.status >> $(CI_OUT)/steps.txt
	@cat $(CI_OUT)/steps.txt
	@echo "$$(grep -c ' passed$$' $(CI_OUT)/steps.txt) passed, $$(grep -c ' failed$$' $(CI_OUT)/steps.txt) failed"
	@! grep -q ' failed$$' $(CI_OUT)/steps.txt

ci-function: platform
	signoff run signoff/llc_tag.toml --only $(CI_SIGNOFF_CHECKS) -j 6 --out $(CI_OUT)/function

ci-flow: check-platform check-platform-bad place

ci-early:
	signoff run signoff/llc_tag.toml --early $(CI_PLACED)

# The goals include the die area, which the placement check measures on the placed database. The bench runs
# again here for the throughput goals, since the function checks run beside the flow.
ci-goals:
	signoff run signoff/llc_tag.toml --only $(CI_GOAL_CHECKS) -D variant=$(FLOW_VARIANT) -D stage=3_place -j 6 --out $(CI_OUT)/goals

ci-floorplan:
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk --dont-use "$(FLOW_DONT_USE)"

ci-reset: platform reset-xcheck reset-xcheck-bad

ci-spares: spare-check spare-check-bad

ci-scan: scan-shift
