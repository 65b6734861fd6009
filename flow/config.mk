# ORFS settings for llc_tag on the seven-metal ASAP7 platform

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

export DESIGN_NAME = llc_tag
export DESIGN_NICKNAME = llc_tag
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7_7m

# sources and constraints
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/llc_pkg.sv $(filter-out %/llc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(FLOW_DIR)/llc_tag.sdc
export LLC_SDC = $(FLOW_DIR)/llc_tag.sdc
export LLC_FLOW_DIR = $(FLOW_DIR)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
MACRO_NAMES = fakeram7_256x256 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# synthesis
# Synthesis maps at the slow corner. All three Vt libraries are loaded, since the SDC's port driver is an RVT
# cell, and DONT_USE_CELLS in mk/flow.mk keeps mapping and repair to LVT alone.
# The stock adder map and ABC's own pass inside synth gave slower logic at this clock.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 8192

# corners for repair: slow for setup, fast for hold; the macros have a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The core holds the cells (after scan replacement) and macros at 52%, 3:2 wide.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 2
# ABC's buffers are removed at the floorplan in place of the stock repair pass, which loops on paths that only
# repair after placement can fix; repair_design buffers the netlist again at placement.
export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export LLC_COMPARE_CHANNEL = 20
export LLC_COUNT_CHANNEL = 10
export LLC_PREDICTOR_GAP = 2
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
# Rows stop 2 um above and below a macro, so that no row is left in the 2 um between the tag band and the
# predictors, where the macro grids' halos keep the M5 straps from the rails.
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/feed_pins.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/row_padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
# Spare cells go in after global placement and ahead of the resizer, which leaves their dont_touch gates alone.
export PRE_RESIZE_TCL = $(FLOW_DIR)/spare_cells.tcl
export LLC_SPARE_REACH = 30
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing layers: M1 to M7 only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# clock tree
# Timing repair after the tree runs in cts_repair.tcl, once the SDC has measured the tree's mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS = 1
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0
# Stage figures come from our own reports (llc_cts.txt, llc_grt.txt, llc_final.txt), so the flow's metrics
# report is skipped.
export SKIP_REPORT_METRICS = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_report.tcl

# finishing
# Fill is the LVT filler and decap set alone, so that fill adds no other threshold voltage to the layout.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
	DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
# The predictor's register file has no layout, like the fakerams.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
