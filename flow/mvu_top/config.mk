# Top implementation settings

export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/mvu_top

export DESIGN_NAME = mvu_top
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/mvu_top
export NUM_CORES = 4

# Hardened tile and memories
TILE_ABSTRACT ?= $(PROJECT_ROOT)/build/mvu_tile/abstract
TILE_GDS ?= $(PROJECT_ROOT)/build/mvu_tile/results/asap7/mvu_tile/base/6_final.gds
TOP_MEMORIES = fakeram7_128x64 fakeram_256x64 fakeregfile_64x64
MEMORY_LIBS = $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(TILE_ABSTRACT)/mvu_tile.lef \
                         $(foreach memory,$(TOP_MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(TILE_ABSTRACT)/mvu_tile_slow.lib $(MEMORY_LIBS)
export ADDITIONAL_GDS = $(TILE_GDS)
export TILE_MASTER = mvu_tile

# The memories have no layout of their own
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# Leave the tile's RTL out: the tile and the memories are black boxes from
# their Liberty views. Given the RTL as well, slang's black box of mvu_tile
# carries its genvars as parameters, which Yosys then rejects.
export VERILOG_FILES ?= $(filter-out %/mvu_tile.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER = WC
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_*

# Leave adders to ABC. The stock map builds them from FAx1 and HAxp5 ripple
# chains, which made the loop pipeline's adds the longest paths. The "area"
# script is the one that maps with ABC's delay-driven map command.
export ADDER_MAP_FILE =
export ABC_AREA = 1

# Floorplan, written by floorplan.py from the synthesized top
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 0.54
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Scan: flops swapped after floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl

# Routing layers: M8 and M9 carry power only. Clock nets use M4 to M7; the
# trunk is on M6 along the mid channel. M4 has M5's width and pitch, and
# leaves reach the registers' pins with one via stack less than from M5
# (runs/drt_load_r7_top.rst).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# Global routing adjustments by layer (pre_global_route.tcl), in place of the
# platform's 0.25 on every layer: less of M2 and M3, where detailed
# routing met most of its violations, more of M6 and M7
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.4 M4 0.25 M5 0.2 M6 0.15 M7 0.15

# Placement
export PLACE_DENSITY = 0.60
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/post_detail_place.tcl

# Corners: repair at both. The memories have a typical view only, which the
# SDC derates.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/mvu_tile_fast.lib $(MEMORY_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_ABSTRACT)/mvu_tile_typical.lib $(MEMORY_LIBS)
# Hold margin: 15 ps at global route left -0.9 ps after detailed routing
# (run route_r5_top); sign-off wants +5 ps at the top and in flat timing.
export HOLD_SLACK_MARGIN = 20
# Scan links keep 15 ps (repair.tcl): the shift mode's hold target is
# +10 ps, and a link between two flip-flops on one leaf reads about +20 ps
# unbuffered.
export SCAN_HOLD_SLACK_MARGIN = 15
# Setup margin of repair at the clock tree and global route. The loop's
# shared arithmetic left +2 ps after the tree and 0 ps at global route at
# no margin (run area_r10_top), where sign-off wants +30 ps at the top and
# the routed wires gave back about 12 ps in run route_r9_top.
export SETUP_SLACK_MARGIN = 25
# Slew and capacitance margins for design repair: the routed top broke the
# 320-ps limit on two flop outputs that repair on estimated wires had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clock tree: trunk and taps by clock_tree.tcl, balance and repair by
# post_cts.tcl, which sources TOP_SDC again once the tree is built
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(TOP_FLOW_DIR)/flow.sdc
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 100
export CLOCK_BRANCH_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx6f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L
export CLOCK_MEMORY_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_TREE_CELLS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_PAD_CELL = BUFx4_ASAP7_75t_L
export CLOCK_PAD_ROUNDS = 6
# Clock gates one to a 4.32-um slot (8 rows), leaf sinks within 60 um
export CLOCK_GATE_PITCH = 4.32
export CLOCK_LEAF_SPAN_UM = 60
# Registers of one clock gate within 100 um, else the gate is copied (clock_tree.tcl)
export CLOCK_GATE_SPAN_UM = 100
# Gates on one net within a 10-um square that ask for the same number of
# balance pads share one chain of pads
export CLOCK_PAD_SHARE_UM = 10

# The top's registers are balanced to the tiles' internal registers, at the
# insertion that the tile's slow view gives times the late derate of
# func.sdc, as flat timing reads it (clock_report.tcl). Set
# TILE_INSERTION_PS (ps, taken as it stands) only for a view that has no
# clock tree.
export TILE_SLOW_LIB = $(TILE_ABSTRACT)/mvu_tile_slow.lib
export TILE_INSERTION_PS ?=

# Routing and final report
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_global_route.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/post_final_report.tcl
