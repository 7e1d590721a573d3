export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = quay_nms
export DESIGN_NICKNAME = quay_nms
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# MACROS
MACRO_NAMES = fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# LVT comes first, so flops, ties and clock buffers are LVT. SLVT is left to timing repair.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# DIE_AREA and CORE_AREA come from flow/size_die.tcl, which sizes the L from the synthesized netlist.
-include $(WORK_HOME)/die.mk
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MAX_ROUTING_LAYER = M7
# Synthesis buffers are removed at floorplan and timing is repaired once the cells have places.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# The router's markers of run signoff-1 gathered on scan_en and where M2 and M3 signal wires meet the supply
# vias; routability-driven placement spreads the cells where global routing sees those layers full.
export GPL_ROUTABILITY_DRIVEN = 1
# Scan chains are stitched by location once global placement has placed the flops.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/release_channels.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/connect_supplies.tcl

# TIMING REPAIR
# Repair sees placement parasitics only. For the 300 worst endpoints of run signoff-1 the routed SS slack was
# 14 ps (median) and 61 ps (90th percentile) below the estimate after the tree (runs/loss-1.rst). Hold keeps a
# smaller margin, because nearly every scan step is a hold endpoint and 9,132 hold buffers already stood in the
# routed pass 2; its few misses with long wires go to the ECO stage. These margins are the flow's own.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 15
export TNS_END_PERCENT = 50
export SKIP_REPORT_METRICS = 1
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/connect_supplies.tcl

# GLOBAL ROUTE
# The flow's own repair at global route re-routed the dirty nets after every buffer, one thread at a time, and
# did not end within 20 minutes when thousands of endpoints failed. Timing is repaired after the tree, and the
# few misses left then are repaired with global-route parasitics in flow/grt_repair.tcl.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/grt_repair.tcl
export GRT_REPAIR_MARGIN = 5

# DETAILED ROUTE
# The router gets the whole machine (ROUTE_CORES in flow.mk) and runs until it converges. The platform has no
# antenna rules, so the repair loop after routing is skipped; its check still runs once.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# CLOCK TREE
# The tree step's own repair runs before the SDC can see the tree, so repair comes after it in cts_post.tcl.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree builder treats the 88 clock gates as macro sinks and by default clusters them four at a time over up
# to 168 um, so gates far apart share one branch and their registers arrive up to 55 ps before the ungated ones.
# Pairs within 30 um cut the register skew from 128 to 106 ps at placement (slow corner).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 2 -macro_clustering_max_diameter 30
export QUAY_SDC = $(PROJECT_ROOT)/constraints/flow.sdc

# STRIP VARIANT
# The strip starts from the base's database after the tree (flow/strip_floorplan.tcl) and keeps its scan chains,
# so neither stitching step runs again.
ifeq ($(FLOW_VARIANT),strip)
export POST_GLOBAL_PLACE_TCL =
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/strip_cts_post.tcl
# The strip's router held at 10 markers from about its seventh iteration to its seventeenth in runs strip-2 and
# strip-4: shorts of one net with the notch's routing obstruction at y = 101.25 um, and M4 spacing beside the
# pins of the two list macros (runs/strip-4.rst). It stops after 12 iterations with those markers listed.
export DETAILED_ROUTE_END_ITERATION = 12
endif
