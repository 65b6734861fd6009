# Clock tree, routing and GDS after placement, then the hand-off views, the full sign-off and the project's own
# checks

SIGNOFF_OUT = $(BUILD)/signoff/llc_tag
SIGNOFF_JOBS ?= 12
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be committed after a change that moves them.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS = scan-shift reset-xcheck check-layout spare-check views-check

.PHONY: cts grt route final signoff route-check

# The shift mode's hold repair runs in a session of its own after the tree, and writes the database that global
# routing reads.
SHIFT_REPAIRED = $(FLOW_RESULTS)/4_2_shift_repair.done

cts: place
	$(ORFS) cts
	$(MAKE) --no-print-directory $(SHIFT_REPAIRED)
	cat $(FLOW_REPORTS)/llc_cts.txt

$(SHIFT_REPAIRED): $(FLOW_RESULTS)/4_1_cts.odb flow/shift_repair.tcl flow/llc_tag.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair
	grep 'FLW-0950' $(FLOW_WORK)/logs/asap7/llc_tag/$(FLOW_VARIANT)/4_2_shift_repair.log
	touch $@

# Global routing alone, to judge congestion and timing before detailed routing starts.
grt: cts
	$(ORFS) grt
	cat $(FLOW_REPORTS)/llc_grt.txt

route: grt
	$(ORFS) route

final: route
	$(ORFS) finish
	cat $(FLOW_REPORTS)/llc_final.txt

# Timing and layout alone, for a quick look at a new routed database.
route-check:
	signoff run signoff/llc_tag.toml --only timing,layout --out $(BUILD)/signoff/route_check

# Every check runs even when an earlier one fails, so that one run shows every miss. The views come first, since
# sign-off compares them with the committed ones.
signoff: eco
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(BUILD)/signoff/steps.txt
	@if $(MAKE) --no-print-directory views FLOW_VARIANT=$(ECO_VARIANT); then echo "views passed" >> $(BUILD)/signoff/steps.txt; \
	else echo "views failed" >> $(BUILD)/signoff/steps.txt; fi
	@if signoff run signoff/llc_tag.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); then echo "signoff passed" >> $(BUILD)/signoff/steps.txt; \
	else echo "signoff failed" >> $(BUILD)/signoff/steps.txt; fi
	@for step in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step FLOW_VARIANT=$(ECO_VARIANT); then echo "$$step passed" >> $(BUILD)/signoff/steps.txt; \
	  else echo "$$step failed" >> $(BUILD)/signoff/steps.txt; fi; \
	done
	@cat $(BUILD)/signoff/steps.txt
	@! grep -q ' failed$$' $(BUILD)/signoff/steps.txt

# The routed picture in runs/ is drawn from the final GDS.
.PHONY: routed-picture
routed-picture: eco
	$(PYTHON_EXE) scripts/draw_gds.py $(FINAL_RESULTS)/6_final.gds runs/llc_tag_routed.png --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		--spares $(PICTURE_SPARES)
