# isb_core: the hardened partition with all logic and the eight buffer banks

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CORE_FLOW_DIR := $(PROJECT_DIR)/flow/isb_core

export DESIGN_NAME = isb_core
export DESIGN_NICKNAME = isb_core
export PLATFORM = ihp-sg13g2

# runs repeat exactly only at a fixed thread count
export NUM_CORES = 4

# sources and constraints
export VERILOG_FILES = $(filter-out %/isb_chip.v,$(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(CORE_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 11428

# SRAM views at every corner. The Liberty files are run-time copies (flow.mk) with
# A_DOUT's 64 fF limit in pF, the library's unit.
SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(WORK_HOME)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib

# The stock flow repairs one corner, so both are loaded in every stage. Synthesis maps with
# the slow corner, which is the one that binds setup.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan: the outline follows from the synthesized area (outline.tcl writes outline.mk)
-include $(WORK_HOME)/outline.mk
export PLACE_SITE = CoreSite
export MAKE_TRACKS = $(CORE_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(CORE_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CORE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(CORE_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(CORE_FLOW_DIR)/pins.tcl
export PDN_TCL = $(CORE_FLOW_DIR)/pdn.tcl

# Each stage's metrics report costs half a minute or more at this size; the checks after
# global and detailed placement and the timing report cover what CI needs.
export SKIP_REPORT_METRICS = 1

# placement
export PLACE_DENSITY = 0.60
# Timing-driven placement weights its nets at the placer's default overflows, each time
# from a virtual repair that is undone afterwards. Keeping the repair of the last pass (the
# placer's default) stopped on an STA assertion in Rebuffer::fullyRebuffer
# (RequiredCmp::requiredsSave, signal 6) at the second pass on this netlist, with one or
# both corners loaded; a single kept pass at 64% placed without it but left the design
# congested (runs/isb_core-grt-4.rst). On the RTL with the register read taken in its
# third cycle, the second virtual pass (at 20% overflow, or at 30%) stopped on the same
# assertion in three runs, so the nets are weighted once, at 64%.
export GLOBAL_PLACEMENT_ARGS = -keep_resize_below_overflow 0 -timing_driven_net_reweight_overflow 64
export HOLD_SLACK_MARGIN = 0.05
# The middle of the central gap takes no cell (macros.tcl), and a repair buffer that
# lands there is moved to the nearest channel, up to 630 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 1000}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CORE_FLOW_DIR)/scan_chains.tcl
export POST_GLOBAL_PLACE_TCL = $(CORE_FLOW_DIR)/place_checks.tcl
export PRE_DETAIL_PLACE_TCL = $(CORE_FLOW_DIR)/io_cells.tcl
export POST_DETAIL_PLACE_TCL = $(CORE_FLOW_DIR)/legal_checks.tcl

# clock tree
# The kit's Liberty limits every output to a fanout of 8, clock buffers too. CTS_ARGS
# replaces the flow's own arguments, so clustering and buffer distance are given there:
# clusters of 8 sinks within 60 um. The registers spread over 2.4 mm, and buffers every
# 100 um made trunks of 17 stages (5.3 ns at the slow corner), so they stand 200 um
# apart. Timing repair on a tree with non-default rules can stop with ODB-0445, so it
# gets none. The clock gates get their buffers ahead of the tree (pre_cts.tcl), and
# cts.tcl splits a tree buffer that still drives more than 8.
export PRE_CTS_TCL = $(CORE_FLOW_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 -apply_ndr none

# Timing is repaired in cts.tcl, after the constraints are read again on the built tree.
# The flow unsets SDC_FILE before this stage, so the hook gets the path under its own name.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CORE_FLOW_DIR)/cts.tcl
export CORE_SDC_FILE = $(CORE_FLOW_DIR)/flow.sdc

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Global route does no repair: its legalization moves cells no farther than the default,
# and a buffer in the closed middle of the central gap needs more. The ECO repairs on
# sign-off's parasitics of the routed block instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(CORE_FLOW_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(CORE_FLOW_DIR)/grt.tcl


# detailed route and the final stages
include $(CORE_FLOW_DIR)/route.mk
