# Hand-off views of the routed block: GDS, LEF abstract, Liberty timing model per corner, netlist, SPEF, SDC per
# mode, and the read-back check of the TT model against flat timing

VIEWS_OUT = $(BUILD)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
VIEWS_CHECK_OUT = $(BUILD)/views_check

.PHONY: views views-check views-check-bad

views: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_OUT)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS_OUT) VIEW_ODB=$(FINAL_RESULTS)/6_final.odb VIEW_SDC=flow/llc_tag.sdc \
	  PLATFORM_DIR=$(PLATFORM_OUT) openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/write_views.tcl \
	    > $(VIEWS_OUT)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_OUT)/views_$$corner.log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=TT VIEW_MODE=$$mode VIEW_OUT=$(VIEWS_OUT) VIEW_ODB=$(FINAL_RESULTS)/6_final.odb VIEW_SDC=flow/llc_tag.sdc \
	  PLATFORM_DIR=$(PLATFORM_OUT) openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/write_views.tcl \
	    > $(VIEWS_OUT)/views_$$mode.log 2>&1 || { tail -20 $(VIEWS_OUT)/views_$$mode.log; exit 1; }; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_OUT)/llc_tag.gds
	ls -l $(VIEWS_OUT)

# TT model in a harness against the flat netlist with its SPEF; the flat side runs first and the model side compares.
VIEWS_CHECK = VIEW_DIR=$(VIEWS_OUT) PLATFORM_DIR=$(PLATFORM_OUT) openroad -exit -no_splash -threads $(FLOW_THREADS) \
	scripts/check_views.tcl

views-check:
	mkdir -p $(VIEWS_CHECK_OUT)
	VIEW_SIDE=flat VIEW_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK) > $(VIEWS_CHECK_OUT)/flat.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_OUT)/flat.log; exit 1; }
	head -5 $(VIEWS_CHECK_OUT)/port_wires_TT.txt
	VIEW_SIDE=model VIEW_CHECK_OUT=$(VIEWS_CHECK_OUT) $(VIEWS_CHECK) > $(VIEWS_CHECK_OUT)/model.log 2>&1; \
	  status=$$?; sed -n '/^port /,$$p' $(VIEWS_CHECK_OUT)/model.log; \
	  [ $$status -eq 0 ] || { grep -m1 Error $(VIEWS_CHECK_OUT)/model.log; exit 1; }

# The check must fail on a model with the setup arc of req_valid 20 ps short, and name that arc.
views-check-bad:
	mkdir -p $(VIEWS_CHECK_OUT)/bad
	python3 tests/cases/views_setup_shortened.py $(VIEWS_OUT)/llc_tag_TT.lib $(VIEWS_CHECK_OUT)/bad/llc_tag_TT.lib
	VIEW_SIDE=flat VIEW_CHECK_OUT=$(VIEWS_CHECK_OUT)/bad $(VIEWS_CHECK) > $(VIEWS_CHECK_OUT)/bad/flat.log 2>&1 \
	  || { tail -20 $(VIEWS_CHECK_OUT)/bad/flat.log; exit 1; }
	! VIEW_SIDE=model VIEW_LIB=$(VIEWS_CHECK_OUT)/bad/llc_tag_TT.lib VIEW_CHECK_OUT=$(VIEWS_CHECK_OUT)/bad $(VIEWS_CHECK) \
	  > $(VIEWS_CHECK_OUT)/bad/model.log 2>&1
	grep -E '^req_valid +setup .* FAIL$$' $(VIEWS_CHECK_OUT)/bad/model.log
