# Hand-off views of the routed block: GDS, LEF abstract, late and early Liberty timing models and SPEF per corner,
# netlist, SDC per mode, and the read-back check of every corner's models against flat timing

VIEWS_OUT = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS_CHECK_OUT = $(BUILD)/views_check
# Run named in the Liberty headers. Sign-off's rebuilt check skips Liberty comments, so views rebuilt under another
# name still equal the committed ones; the LEF and SDC headers name no run, since their comments are compared.
VIEWS_RUN ?= unnamed
# Views committed under views/ and compared with each rebuild by sign-off; GDS, netlist and SPEF stay in the build.
VIEWS_COMMITTED = llc_tag.lef $(foreach corner,$(VIEW_CORNERS),llc_tag_$(corner).lib llc_tag_$(corner)_early.lib) \
	$(foreach mode,$(VIEW_MODES),llc_tag_$(mode).sdc)
VIEWS_UNCOMMITTED = llc_tag.gds llc_tag.v $(foreach corner,$(VIEW_CORNERS),llc_tag_$(corner).spef)

VIEW_SESSION = VIEW_OUT=$(VIEWS_OUT) VIEW_WORK=$(VIEWS_WORK) VIEW_RUN=$(VIEWS_RUN) VIEW_ODB=$(FINAL_RESULTS)/6_final.odb \
	VIEW_SDC=flow/llc_tag.sdc PLATFORM_DIR=$(PLATFORM_OUT) openroad -exit -no_splash -threads $(FLOW_THREADS) \
	scripts/write_views.tcl

.PHONY: views views-update views-check views-check-bad

# The folder is emptied first, so that no view of an earlier database reaches sign-off.
views: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(VIEW_SESSION) > $(VIEWS_WORK)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=TT VIEW_MODE=$$mode $(VIEW_SESSION) > $(VIEWS_WORK)/views_$$mode.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/views_$$mode.log; exit 1; }; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_OUT)/llc_tag.gds
	cd $(VIEWS_OUT) && ls $(VIEWS_COMMITTED) $(VIEWS_UNCOMMITTED) > /dev/null && sha256sum $(VIEWS_UNCOMMITTED) | tee llc_tag.sha256

# Copies the compared views of a release run into views/ and names the run and the uncommitted views' checksums in
# runs/views.txt, for one commit.
views-update:
	@test "$(VIEWS_RUN)" != unnamed || { echo "give VIEWS_RUN, the run that built $(VIEWS_OUT)"; exit 1; }
	@grep -q "from run $(VIEWS_RUN)\.$$" $(VIEWS_OUT)/llc_tag_TT.lib || { echo "$(VIEWS_OUT) is not from run $(VIEWS_RUN)"; exit 1; }
	mkdir -p views
	cp $(addprefix $(VIEWS_OUT)/,$(VIEWS_COMMITTED)) views/
	{ echo "Views under views/ written by make views from run $(VIEWS_RUN)'s routed database (flow variant $(ECO_VARIANT))."; \
	  echo "SHA-256 of the views that stay in $(VIEWS_OUT):"; cat $(VIEWS_OUT)/llc_tag.sha256; } > runs/views.txt
	cat runs/views.txt

# Each corner's late and early models in a harness against the flat netlist with that corner's SPEF; the flat side
# runs first and the model side compares. Every corner runs, and any failure fails the target.
VIEWS_CHECK = VIEW_DIR=$(VIEWS_OUT) VIEW_SDC=flow/llc_tag.sdc PLATFORM_DIR=$(PLATFORM_OUT) \
	openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/check_views.tcl

views-check:
	mkdir -p $(VIEWS_CHECK_OUT)
	failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  VIEW_SIDE=flat VIEW_CORNER=$$corner VIEW_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK) \
	    > $(VIEWS_CHECK_OUT)/flat_$$corner.log 2>&1 || { tail -20 $(VIEWS_CHECK_OUT)/flat_$$corner.log; exit 1; }; \
	  head -3 $(VIEWS_CHECK_OUT)/port_wires_$$corner.txt; \
	  VIEW_SIDE=model VIEW_CORNER=$$corner VIEW_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK) \
	    > $(VIEWS_CHECK_OUT)/model_$$corner.log 2>&1 || failed=1; \
	  grep -E '^Error|FAIL$$|^[a-z_]+: optimism |^views check' $(VIEWS_CHECK_OUT)/model_$$corner.log \
	    || { echo "no verdict in $(VIEWS_CHECK_OUT)/model_$$corner.log"; failed=1; }; \
	done; \
	exit $$failed

# The check must fail at TT on a late model with the setup arc of req_valid 20 ps short, on an early one with the hold
# arc of reg_write 20 ps short, on a late one with the clock-to-output of cmd_set[0] 5% early or 10% late, and on an
# early one with the clock-to-output of reg_ack 5% late, and name the arc each time. The harness reads setup from the
# late model and hold from the early one.
VIEWS_BAD = $(VIEWS_CHECK_OUT)/bad
views_bad_case = python3 tests/cases/$(1) $(VIEWS_OUT)/llc_tag_TT$(2).lib $(VIEWS_BAD)/$(3).lib $(4) && \
	! VIEW_SIDE=model VIEW_CORNER=TT VIEW_$(if $(2),EARLY_)LIB=$(VIEWS_BAD)/$(3).lib VIEW_CHECK_OUT=$(VIEWS_BAD) $(VIEWS_CHECK) \
	  > $(VIEWS_BAD)/$(3).log 2>&1 && \
	grep -E '$(5) .* FAIL$$' $(VIEWS_BAD)/$(3).log

views-check-bad:
	mkdir -p $(VIEWS_BAD)
	VIEW_SIDE=flat VIEW_CORNER=TT VIEW_CHECK_OUT=$(VIEWS_BAD) $(VIEWS_CHECK) > $(VIEWS_BAD)/flat.log 2>&1 \
	  || { tail -20 $(VIEWS_BAD)/flat.log; exit 1; }
	$(call views_bad_case,views_constraint_shifted.py,,setup_short,req_valid setup -20,^req_valid +setup)
	$(call views_bad_case,views_constraint_shifted.py,_early,hold_short,reg_write hold -20,^reg_write +hold)
	$(call views_bad_case,views_table_scaled.py,,late_early,'cmd_set[0]' 0.95,^cmd_set\[0\] +clock_to_output_max)
	$(call views_bad_case,views_table_scaled.py,,late_late,'cmd_set[0]' 1.10,^cmd_set\[0\] +clock_to_output_max)
	$(call views_bad_case,views_table_scaled.py,_early,early_late,reg_ack 1.05,^reg_ack +clock_to_output_min)
