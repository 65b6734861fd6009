# Hand-off views of the routed block: GDS, LEF abstract, Liberty timing model per corner, netlist, SPEF, SDC

VIEWS_OUT = $(BUILD)/views
VIEW_CORNERS = SS TT FF

.PHONY: views

views: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_OUT)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_OUT=$(VIEWS_OUT) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SDC=flow/llc_tag.sdc \
	  PLATFORM_DIR=$(PLATFORM_OUT) openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/write_views.tcl \
	    > $(VIEWS_OUT)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS_OUT)/views_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_OUT)/llc_tag.gds
	ls -l $(VIEWS_OUT)
