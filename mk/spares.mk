# Spare cells: their check on the placed or final database with a bad twin, and the cluster listing in runs/

# The newer of 6_final.odb and 3_place.odb unless given.
SPARE_ODB ?= $(shell ls -t $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/3_place.odb 2>/dev/null | head -1)
SPARE_RUN ?= run $(FLOW_VARIANT)
SPARE_REPORT = $(FLOW_REPORTS)/llc_spare_cells.txt

.PHONY: spare-check spare-check-bad spare-listing

spare-check:
	python3 scripts/check_spares.py --odb "$(SPARE_ODB)" --config flow/config.mk

# Each fault of the bad database must fail its own item, and the used spare flop must also fail the floorplan
# check's scan item.
spare-check-bad:
	@start=$$SECONDS; out=$(CHECKS_OUT)/spare_check_bad; mkdir -p $$out; \
	if python3 scripts/check_spares.py --odb "$(SPARE_ODB)" --config flow/config.mk \
	     --edit tests/cases/spare_bad.tcl > $$out/check_spares.log 2>&1; then \
	  echo "FAIL spare-check-bad: the bad spares passed"; exit 1; \
	fi; \
	python3 scripts/check_floorplan.py --results $(FLOW_RESULTS) --config flow/config.mk --dont-use "$(FLOW_DONT_USE)" \
	  --edit tests/cases/spare_bad.tcl > $$out/check_floorplan.log 2>&1; \
	missed=""; \
	for item in "check_spares.log:[0-9]+ clusters, each with the planned mix" "check_spares.log:every spare placed" \
	            "check_spares.log:gates and ties dont_touch" "check_spares.log:inputs on their cluster's tie" \
	            "check_spares.log:NAND2x1 .* farthest" "check_floorplan.log:every flop but the synchronizers'"; do \
	  log=$${item%%:*}; pattern=$${item#*:}; \
	  if grep -Eq "^  FAIL  $$pattern" $$out/$$log; then echo "  caught: $$(grep -Em1 "^  FAIL  $$pattern" $$out/$$log | cut -c9-)"; \
	  else missed="$$missed '$$pattern'"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL spare-check-bad: not caught:$$missed, see $$out"; exit 1; fi; \
	echo "PASS spare-check-bad: every fault fails its item ($$((SECONDS - start)) s)"

# The listing is the place stage's report under a header that names the run (SPARE_RUN).
spare-listing:
	test -s $(SPARE_REPORT)
	{ echo "# Spare cell clusters of llc_tag ($(SPARE_RUN))"; \
	  echo "# Generated: written by flow/spare_cells.tcl at placement, copied by make spare-listing"; \
	  echo "# Each cluster is laid out around x, y (database coordinates in um) and then legalized."; \
	  cat $(SPARE_REPORT); } > runs/spare_cells.txt
