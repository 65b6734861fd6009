# Landing checks: bench, coverage, mutants and goals through signoff, the flow through placement, early
# sign-off on the placed database and the floorplan check. CI calls 'make ci' on a clean checkout.

CI_OUT = $(BUILD)/ci
CI_PLACED = $(FLOW_RESULTS)/3_place.odb
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants,goals

.PHONY: ci ci-function ci-flow ci-early ci-floorplan

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps.txt
	@for step in ci-function ci-flow ci-early ci-floorplan; do \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step passed" >> $(CI_OUT)/steps.txt; \
	  else echo "$$step failed" >> $(CI_OUT)/steps.txt; fi; \
	done
	@cat $(CI_OUT)/steps.txt
	@echo "$$(grep -c ' passed$$' $(CI_OUT)/steps.txt) passed, $$(grep -c ' failed$$' $(CI_OUT)/steps.txt) failed"
	@! grep -q ' failed$$' $(CI_OUT)/steps.txt

ci-function: platform
	signoff run signoff/llc_tag.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_OUT)/function

ci-flow: check-platform check-platform-bad place

ci-early:
	signoff run signoff/llc_tag.toml --early $(CI_PLACED)

ci-floorplan:
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk --dont-use "$(FLOW_DONT_USE)"
