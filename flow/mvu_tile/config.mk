# Tile flow settings (ORFS)

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TILE_DIR)/../..)
include $(TILE_DIR)/rtl.mk

# Design
export DESIGN_NAME = mvu_tile
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(TILE_RTL))
export SDC_FILE = $(TILE_DIR)/flow.sdc
export TILE_SDC = $(TILE_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export NUM_CORES = 8

# Weight memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# Corners: synthesis at the slow one, repair at both
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical views, read only for the tile's typical abstract
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis. The kit's adder map puts the carry-save trees on FAx1 cells,
# the smallest full adder. Yosys's own generic ABC pass is skipped
# (-noabc) because it folds the Kogge-Stone carry-propagate adders into
# majority chains that the adder map then turns into ripple adders.
# Synthesis is flat: kept Booth modules hide the constant addend and sign
# bits, which left 1,776 constant adder inputs and 28% more area.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# DFFHQx4 has no scan twin: flops map to DFFHQN, swapped for SDFH later
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_*

# Floorplan: outline, pins and memories come from floorplan.py
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export PDN_TCL = $(TILE_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_DIR)/post_floorplan.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TILE_DIR)/post_global_place.tcl

# Routing layers: M7 and up belong to the top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
