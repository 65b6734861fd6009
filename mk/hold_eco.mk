# ECO on the routed database: hold repair where a mode misses hold, SLVT swaps where func misses setup, then the
# flow's final report and GDS, and a report of both modes on the patched design

# The ECO writes a flow variant of its own beside the one it patches.
ECO_VARIANT ?= eco
ECO_RESULTS = $(dir $(FLOW_RESULTS))$(ECO_VARIANT)
ECO_LOGS = $(subst /results/,/logs/,$(ECO_RESULTS))
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT)
ECO_DONE = $(ECO_RESULTS)/6_eco.done

# Sign-off, the project's checks, the views and the pictures read the ECO's database.
FINAL_RESULTS = $(ECO_RESULTS)

# Hold buffers after the RVT swaps: 0 leaves what the swaps did not mend to sign-off, with a warning. Their
# incremental detailed route takes the tree's rule off the nets that keep their wires and routes again the nets whose
# wires the flow's router cut on a pin (flow/eco_route.tcl); on the design of run r3, 18 buffers routed clean in one
# session in 7 min 36 s at 6 threads (runs/hold_eco_reroute.rst).
ECO_HOLD_BUFFERS ?= 1
# Hold margin in ps on extracted parasitics; the delay cell mends endpoints that repair_timing leaves.
ECO_HOLD_MARGIN ?= 5
ECO_DELAY_CELL ?= BUFx2_ASAP7_75t_L
# Buffer for the far pins of a net over its slew limit after routing.
ECO_SLEW_CELL ?= BUFx4f_ASAP7_75t_L
ECO_REPAIR_ARGS ?=
ECO_SETUP_MARGIN ?= 2
ECO_SESSION = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/hold_eco.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_SLEW_CELL=$(ECO_SLEW_CELL) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)"
# A writing session that stops on DRT-1231 leaves its unrouted checkpoint and the pins without access point, and up
# to two routing sessions of their own follow from the checkpoint (flow/eco_route.tcl). Arguments: log stem, mode,
# input database, parasitics, output database.
ECO_ROUTE = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl
eco_write = { $(ECO_SESSION) RUN_LOG_NAME_STEM=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) ECO_SPEF=$(4) ECO_OUTPUT=$(5) || \
	{ test -s $(basename $(5))-noaccess.txt && $(ECO_ROUTE) RUN_LOG_NAME_STEM=$(1)_route2 ECO_MODE=$(2) ECO_OUTPUT=$(5); } || \
	{ test -s $(basename $(5))-noaccess.txt && $(ECO_ROUTE) RUN_LOG_NAME_STEM=$(1)_route3 ECO_MODE=$(2) ECO_OUTPUT=$(5); }; }
ECO_SWAP = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SWAP_KIND=setup

# Hold and removal misses of one mode by RVT swaps alone, on the final database of the flow, without rerouting, for
# a look outside the ECO stage, which runs the same swaps as its first hold step.
ECO_HOLD_SWAP_MODE ?= shift
# A mode whose hold WNS lies below ECO_HOLD_SWAP_MARGIN (ps) at either corner has its paths below it swapped.
ECO_HOLD_SWAP_MARGIN ?= 2
ECO_HOLD_SWAP = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_HOLD_SWAP_MARGIN=$(ECO_HOLD_SWAP_MARGIN) ECO_SWAP_KIND=hold
# Exit status 0 when a timing report (FLW-0970) shows hold WNS below the margin.
below_hold_margin = awk -v margin=$(ECO_HOLD_SWAP_MARGIN) '/FLW-0970\]/ { for (i = 1; i < NF - 1; i++) \
	if ($$i == "hold" && $$(i + 1) == "WNS" && $$(i + 2) + 0 < margin) found = 1 } END { exit !found }'
.PHONY: eco-hold-swap
eco-hold-swap:
	mkdir -p $(ECO_RESULTS)
	$(ECO_HOLD_SWAP) ECO_MODE=$(ECO_HOLD_SWAP_MODE) RUN_LOG_NAME_STEM=6_eco_hold_swap \
	  ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
	  ECO_OUTPUT=$(ECO_RESULTS)/6_eco_hold_swap.odb

.PHONY: eco

eco: final
	$(MAKE) --no-print-directory $(ECO_DONE)
	grep -h 'FLW-097[07]\|FLW-098[0-3]\|FLW-099[12]' $(addprefix $(ECO_LOGS)/6_eco_,check_shift.log check_func.log \
	  check_swapped_shift.log check_swapped_func.log swap.log report_shift.log report_func.log)

# The stage first times both modes on the routed database. A mode that misses hold there has the LVT cells on its
# failing hold and removal paths swapped to their RVT twins (flow/vt_swap.tcl), which changes no placement or wire,
# and both modes are timed again on the same parasitics. Only a hold miss that is left, or a pin over its slew limit
# at the slow corner, brings in the buffer repair, whose sessions first buffer the far pins of such a net
# (unless ECO_HOLD_BUFFERS=0): shift, then func, each in a session of its own, the func session on parasitics that a session in between extracted from
# the shift session's database, because a session that extracts must not write the database. The incremental
# router still visits the whole block in its first pass, 3 min 28 s at 12 threads on run r3's database. Setup misses in func then get
# SLVT twins on their paths (flow/vt_swap.tcl), which changes no placement or wire. The flow's final report and GDS
# follow, and a report of both modes on the result. Each session prints its figures as FLW-0970 and FLW-0980, and
# the stage fails on an error in any session and when a report has not given both corners of its mode. Timing that
# is still missed is warned about (FLW-0977) and left to sign-off.
$(ECO_DONE): $(FLOW_RESULTS)/6_final.odb flow/hold_eco.tcl flow/eco_route.tcl flow/vt_swap.tcl flow/llc_tag.sdc
	@test "$(ECO_VARIANT)" != "$(FLOW_VARIANT)" || { echo "ECO_VARIANT must differ from FLOW_VARIANT"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	ln -sf $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/2_1_floorplan.odb $(ECO_RESULTS)/
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	rm -f $@ $(ECO_RESULTS)/6_eco_* $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.*
	for mode in shift func; do \
	  $(ECO_SESSION) RUN_LOG_NAME_STEM=6_eco_check_$$mode ECO_MODE=$$mode ECO_INPUT=$(FLOW_RESULTS)/6_final.odb \
	    ECO_SPEF=$(FLOW_RESULTS)/6_final.spef || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_swapped.odb
	for mode in shift func; do \
	  if $(below_hold_margin) $(ECO_LOGS)/6_eco_check_$$mode.log; then \
	    $(ECO_HOLD_SWAP) ECO_MODE=$$mode RUN_LOG_NAME_STEM=6_eco_hold_swap_$$mode \
	      ECO_INPUT=$(ECO_RESULTS)/6_eco_swapped.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
	      ECO_OUTPUT=$(ECO_RESULTS)/6_eco_swapped.odb || exit 1; \
	  fi; \
	done
	for mode in shift func; do \
	  $(ECO_SESSION) RUN_LOG_NAME_STEM=6_eco_check_swapped_$$mode ECO_MODE=$$mode \
	    ECO_INPUT=$(ECO_RESULTS)/6_eco_swapped.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef || exit 1; \
	done
	if [ "$(ECO_HOLD_BUFFERS)" = 1 ] && grep -q 'FLW-0970\] .* hold WNS -\|FLW-0991\] .*: [1-9][0-9]* pins over' \
	    $(ECO_LOGS)/6_eco_check_swapped_shift.log $(ECO_LOGS)/6_eco_check_swapped_func.log; then \
	  $(call eco_write,6_eco_shift,shift,$(ECO_RESULTS)/6_eco_swapped.odb,$(FLOW_RESULTS)/6_final.spef,$(ECO_RESULTS)/6_eco_shift.odb) && \
	  $(ECO_SESSION) RUN_LOG_NAME_STEM=6_eco_shift_extract ECO_MODE=func ECO_INPUT=$(ECO_RESULTS)/6_eco_shift.odb \
	    ECO_SPEF=$(ECO_RESULTS)/6_eco_shift.spef ECO_EXTRACT=1 && \
	  $(call eco_write,6_eco_func,func,$(ECO_RESULTS)/6_eco_shift.odb,$(ECO_RESULTS)/6_eco_shift.spef,$(ECO_RESULTS)/6_eco_hold.odb) && \
	  $(ECO_SESSION) RUN_LOG_NAME_STEM=6_eco_hold_extract ECO_MODE=func ECO_INPUT=$(ECO_RESULTS)/6_eco_hold.odb \
	    ECO_SPEF=$(ECO_RESULTS)/6_eco_hold.spef ECO_EXTRACT=1 || exit 1; \
	else \
	  grep -q 'FLW-0970\] .* hold WNS -' $(ECO_LOGS)/6_eco_check_swapped_shift.log \
	    $(ECO_LOGS)/6_eco_check_swapped_func.log && echo "WARNING: hold misses left after the RVT swaps, no buffer repair"; \
	  echo "buffer repair skipped"; \
	  ln -sf $(ECO_RESULTS)/6_eco_swapped.odb $(ECO_RESULTS)/6_eco_hold.odb; \
	  ln -sf $(FLOW_RESULTS)/6_final.spef $(ECO_RESULTS)/6_eco_hold.spef; \
	fi
	$(ECO_SWAP) RUN_LOG_NAME_STEM=6_eco_swap ECO_INPUT=$(ECO_RESULTS)/6_eco_hold.odb \
	  ECO_SPEF=$(ECO_RESULTS)/6_eco_hold.spef ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds
	for mode in shift func; do \
	  $(ECO_SESSION) RUN_LOG_NAME_STEM=6_eco_report_$$mode ECO_MODE=$$mode ECO_INPUT=$(ECO_RESULTS)/6_final.odb \
	    ECO_SPEF=$(ECO_RESULTS)/6_final.spef || exit 1; \
	done
	@for mode in shift func; do \
	  for corner in slow fast; do \
	    grep -q "FLW-0970\] $$mode routed $$corner: setup WNS .* hold WNS " $(ECO_LOGS)/6_eco_report_$$mode.log \
	      || { echo "no $$mode figures at $$corner in 6_eco_report_$$mode.log"; exit 1; }; \
	  done; \
	done
	touch $@
