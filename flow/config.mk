# ----------------------------------------------------------------------
# config.mk : ORFS design configuration of bbrx
# ----------------------------------------------------------------------

export DESIGN_NAME     = bbrx
export DESIGN_NICKNAME = bbrx
export PLATFORM        = ihp-sg13g2

BBRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BBRX_FLOW := $(BBRX_ROOT)/flow

# ======================================================================
# Sources
# ======================================================================

DESIGN_JSON   := $(BBRX_ROOT)/design.json
DESIGN_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export VERILOG_FILES     ?= $(addprefix $(BBRX_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(BBRX_ROOT)/flow/synth_memories.tcl
export SDC_FILE          ?= $(BBRX_ROOT)/constraints/bbrx_func.sdc

# SDC_FILE is erased after synthesis, so the tree hook reads this one.
export BBRX_SDC ?= $(SDC_FILE)

# ======================================================================
# Kit SRAMs and corners
# ======================================================================

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where setup binds.
export LIB_FILES = $(SLOW_LIB_FILES)

# ======================================================================
# Synthesis
# ======================================================================

# The area script maps for delay on this kit and gave the faster logic.
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 0

# ======================================================================
# Floorplan
# ======================================================================

# Core size follows from the synthesized area in core_size.tcl.
export FLOORPLAN_UTILIZATION ?= 53
export FLOORPLAN_ASPECT       = 4
export FLOORPLAN_MARGIN_X     = 10.08
export FLOORPLAN_MARGIN_Y     = 11.34
export PRE_FLOORPLAN_TCL      = $(BBRX_FLOW)/core_size.tcl
# RTL freeze (specification, Section 8.1) fixed the core; later RTL
# changes keep it.
export BBRX_FROZEN_CORE       = 4289.28 1054.62

# Pins are placed here, so the flow's own pin placement is skipped.
export FOOTPRINT_TCL         = $(BBRX_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

export MAKE_TRACKS   = $(BBRX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BBRX_FLOW)/fastroute.tcl

# ABC buffers are removed before the core is sized and never counted.
export REMOVE_ABC_BUFFERS = 1

export MACRO_CHANNEL       = 40
export MACRO_PLACEMENT_TCL = $(BBRX_FLOW)/macros.tcl
export TAPCELL_TCL         = $(BBRX_FLOW)/rows.tcl
export PDN_TCL             = $(BBRX_FLOW)/pdn.tcl

# Flops become scan flops here, ahead of the power grid.
export POST_FLOORPLAN_TCL = $(BBRX_FLOW)/scan_replace.tcl

# ======================================================================
# Placement
# ======================================================================

export PLACE_DENSITY = 0.60

# Scan chains are stitched once the flops have places, and the scan
# enable gets its buffer tree in design repair.
export POST_GLOBAL_PLACE_TCL = $(BBRX_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(BBRX_FLOW)/pre_resize.tcl

# ======================================================================
# Clock tree, routing and finishing
# ======================================================================

# Later stages keep their settings apart, so that a change there keeps
# the synthesized and placed databases.
include $(BBRX_FLOW)/config_cts.mk
include $(BBRX_FLOW)/config_route.mk

# ======================================================================
# Routing
# ======================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
