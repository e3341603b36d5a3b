# isb_chip: the pad ring around the isb_core partition

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export CHIP_FLOW_DIR := $(PROJECT_DIR)/flow/isb_chip
export CORE_VIEWS := $(PROJECT_DIR)/build/isb_core/views

export DESIGN_NAME = isb_chip
export DESIGN_NICKNAME = isb_chip
export PLATFORM = ihp-sg13g2

# runs repeat exactly only at a fixed thread count
export NUM_CORES = 4

# sources and constraints; isb_core is a black box here
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/*.v)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = isb_core
export SDC_FILE = $(CHIP_FLOW_DIR)/func.sdc
export SYNTH_CANONICALIZE_TCL = $(CHIP_FLOW_DIR)/synth_canonicalize.tcl
export ABC_CLOCK_PERIOD_IN_PS = 11428

# Pads stay as instantiated, never as buffers, and the ports get no buffers of their own.
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# isb_core views, from its placed database until it is routed. The SRAM's Liberty lets
# synthesis read isb_core's RTL, which its front end elaborates even as a black box.
SRAM = RM_IHPSG13_1P_2048x64_c2_bm_bist
export ADDITIONAL_LEFS = $(wildcard $(CORE_VIEWS)/isb_core.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(wildcard $(CORE_VIEWS)/isb_core_slow.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(wildcard $(CORE_VIEWS)/isb_core_fast.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# floorplan: isb_core's outline, ringed by 45 um for the core ring, the pads, the bond
# pads and the seal ring (outline.tcl writes outline.mk)
-include $(WORK_HOME)/outline.mk
export PLACE_SITE = CoreSite
export FOOTPRINT_TCL = $(CHIP_FLOW_DIR)/pads.tcl
export MACRO_PLACEMENT_TCL = $(CHIP_FLOW_DIR)/core_macro.tcl
export MACRO_PLACE_HALO = 0 0
export PDN_TCL = $(CHIP_FLOW_DIR)/pdn.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
