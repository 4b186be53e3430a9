# Burex-MVU build
#
# Each stage runs only when the content of its inputs has changed
# (flow/common/stamp.py), so a fresh checkout over a kept build/ rebuilds
# nothing that is still valid.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
STAMP := $(PYTHON) $(PROJECT_ROOT)/flow/common/stamp.py

.PHONY: help
help:
	@echo "make libs             LVT and RVT library set in build/platform/asap7"
	@echo "make tile-synth       synthesize mvu_tile"
	@echo "make tile-floorplan   outline, memories, pins, grid and scan flops"
	@echo "make tile-place       global placement, scan chains, detailed placement"
	@echo "make tile-early       signoff --early on the placed tile"
	@echo "make tile-cts         clock tree, memory clocks and timing repair"
	@echo "make tile-route       global and detailed routing"
	@echo "make tile-final       fill, final report and GDS"
	@echo "make tile-abstract    LEF and slow, typical and fast Liberty of the tile (ABSTRACT_STAGE=final or place)"
	@echo "make tile-picture     picture of the placed tile"
	@echo "make top-picture      floorplan picture of the routed top (RUN_DB, PICTURE)"
	@echo "make tile-check       floorplan and scan targets of the placed tile"
	@echo "make floorplan-check  the same for the tile, and for the top once it is placed"
	@echo "make floorplan-check-selftest  the floorplan check on damaged copies"
	@echo "make top-abstract     LEF and slow, typical and fast Liberty of the routed top after its ECO"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"
	@echo "make signoff          both levels to GDS, the signoff command and the project's own checks"

# Library set

LIBS := $(BUILD)/platform/asap7
LIBS_STAMP := $(BUILD)/platform/asap7.stamp

# ROUTER_EOL=1 (an experiment, off by default) gives the router the end-of-line
# rule of flow/router_eol.py on M1 to M3, in a copy of the technology LEF.
# Give it a build folder of its own (BUILD=...): every stage is redone.
LIBS_COMMAND := $(PYTHON) $(PROJECT_ROOT)/flow/setup_libs.py --kit $(FLOW_HOME)/platforms/asap7 --out $(LIBS)
LIBS_EXTRA_FILES :=
LIBS_EXTRA_SETTINGS :=
ifneq ($(ROUTER_EOL),)
LIBS_EXTRA_FILES := $(PROJECT_ROOT)/flow/router_eol.py
LIBS_EXTRA_SETTINGS := --setting ROUTER_EOL=$(ROUTER_EOL)
LIBS_COMMAND := sh -c '$(LIBS_COMMAND) && $(PYTHON) $(PROJECT_ROOT)/flow/router_eol.py --kit $(FLOW_HOME)/platforms/asap7 --libs $(LIBS)'
endif

.PHONY: libs
libs:
	@$(STAMP) --name libs --stamp $(LIBS_STAMP) \
	  --files $(PROJECT_ROOT)/flow/setup_libs.py $(FLOW_HOME)/platforms/asap7/config.mk $(LIBS_EXTRA_FILES) \
	  --setting FLOW_HOME=$(FLOW_HOME) $(LIBS_EXTRA_SETTINGS) \
	  --outputs $(LIBS)/config.mk \
	  -- $(LIBS_COMMAND)

# Tile (mvu_tile)

include $(PROJECT_ROOT)/flow/mvu_tile/rtl.mk

TILE := $(BUILD)/mvu_tile
TILE_FLOW := $(PROJECT_ROOT)/flow/mvu_tile
TILE_CONFIG := $(TILE_FLOW)/config.mk
TILE_RESULTS := $(TILE)/results/asap7/mvu_tile/base
TILE_ORFS := $(MAKE) --no-print-directory -C $(TILE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE) FLOW_HOME=$(FLOW_HOME)
TILE_SETTINGS := $(TILE_CONFIG) $(TILE_FLOW)/rtl.mk
TILE_OVERRIDES = --setting "overrides=$(strip $(filter-out ABSTRACT_STAGE=%,$(MAKEOVERRIDES)))"
TILE_COUNTS = $(OPENROAD) -python -exit $(PROJECT_ROOT)/flow/common/db_counts.py

.PHONY: tile-synth tile-floorplan tile-place tile-early tile-abstract tile-picture
.PHONY: do-tile-synth do-tile-floorplan do-tile-place do-tile-abstract

tile-synth: libs
	@mkdir -p $(TILE)
	@$(STAMP) --name tile-synth --stamp $(TILE)/synth.stamp --after $(LIBS_STAMP) \
	  $(TILE_OVERRIDES) --files $(TILE_SETTINGS) $(TILE_FLOW)/func.sdc $(TILE_FLOW)/flow.sdc $(addprefix $(PROJECT_ROOT)/,$(TILE_RTL)) \
	  --outputs $(TILE_RESULTS)/1_synth.odb \
	  -- $(MAKE) --no-print-directory do-tile-synth

do-tile-synth:
	rm -f $(TILE_RESULTS)/clock_period.txt
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(TILE_COUNTS) $(TILE_RESULTS)/1_synth.odb synthesized | grep '^synthesized ' > $(TILE)/COUNTS
	awk '{ for (i = 2; i <= NF; i++) { split($$i, pair, "="); value[pair[1]] = pair[2] } } \
	  END { printf "estimate cells=%d cell_area=%d (1.2 times synthesized, for scan, buffers and repair)\n", \
	  1.2 * value["cells"], 1.2 * value["cell_area"] + 0.073 * value["flops"] }' $(TILE)/COUNTS >> $(TILE)/COUNTS
	cat $(TILE)/COUNTS

tile-floorplan: tile-synth
	@$(STAMP) --name tile-floorplan --stamp $(TILE)/floorplan.stamp --after $(TILE)/synth.stamp \
	  $(TILE_OVERRIDES) --files $(TILE_SETTINGS) $(TILE_FLOW)/floorplan.py $(TILE_FLOW)/pdn.tcl \
	    $(TILE_FLOW)/post_floorplan.tcl $(PROJECT_ROOT)/flow/common/scan.tcl \
	  --outputs $(TILE_RESULTS)/2_floorplan.odb \
	  -- $(MAKE) --no-print-directory do-tile-floorplan

do-tile-floorplan:
	$(OPENROAD) -python -exit $(TILE_FLOW)/floorplan.py $(TILE_RESULTS)/1_synth.odb $(TILE)/floorplan
	$(TILE_ORFS) do-floorplan

tile-place: tile-floorplan
	@$(STAMP) --name tile-place --stamp $(TILE)/place.stamp --after $(TILE)/floorplan.stamp \
	  $(TILE_OVERRIDES) --files $(TILE_SETTINGS) $(TILE_FLOW)/post_global_place.tcl $(PROJECT_ROOT)/flow/common/scan.tcl \
	  --outputs $(TILE_RESULTS)/3_place.odb \
	  -- $(MAKE) --no-print-directory do-tile-place

do-tile-place:
	$(TILE_ORFS) do-place
	$(TILE_COUNTS) $(TILE_RESULTS)/3_place.odb placed | grep '^placed ' > $(TILE)/COUNTS.placed
	grep -v '^placed ' $(TILE)/COUNTS > $(TILE)/COUNTS.new; cat $(TILE)/COUNTS.placed >> $(TILE)/COUNTS.new
	mv $(TILE)/COUNTS.new $(TILE)/COUNTS; rm $(TILE)/COUNTS.placed
	cat $(TILE)/COUNTS

tile-early: tile-place
	cd $(PROJECT_ROOT) && signoff run signoff/mvu_tile.toml -j 8 --early $(TILE_RESULTS)/3_place.odb --out $(TILE)/early

# Tile from the clock tree to GDS. These stages read backend.mk, which
# includes config.mk and adds the settings of the later stages.

TILE_BACKEND_CONFIG := $(TILE_FLOW)/backend.mk
TILE_BACKEND_ORFS := $(MAKE) --no-print-directory -C $(TILE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_BACKEND_CONFIG) WORK_HOME=$(TILE) FLOW_HOME=$(FLOW_HOME)
TILE_BACKEND_SETTINGS := $(TILE_SETTINGS) $(TILE_BACKEND_CONFIG)

.PHONY: tile-cts tile-route tile-final do-tile-cts do-tile-route do-tile-final

tile-cts: tile-place
	@$(STAMP) --name tile-cts --stamp $(TILE)/cts.stamp --after $(TILE)/place.stamp \
	  $(TILE_OVERRIDES) --files $(TILE_BACKEND_SETTINGS) $(TILE_FLOW)/flow.sdc $(TILE_FLOW)/pre_cts.tcl \
	    $(TILE_FLOW)/post_cts.tcl $(TILE_FLOW)/memory_clocks.tcl \
	  --outputs $(TILE_RESULTS)/4_cts.odb \
	  -- $(MAKE) --no-print-directory do-tile-cts

do-tile-cts:
	$(TILE_BACKEND_ORFS) do-cts

tile-route: tile-cts
	@$(STAMP) --name tile-route --stamp $(TILE)/route.stamp --after $(TILE)/cts.stamp \
	  $(TILE_OVERRIDES) --files $(TILE_BACKEND_SETTINGS) \
	  --outputs $(TILE_RESULTS)/5_route.odb \
	  -- $(MAKE) --no-print-directory do-tile-route

do-tile-route:
	$(TILE_BACKEND_ORFS) do-route

tile-final: tile-route
	@$(STAMP) --name tile-final --stamp $(TILE)/final.stamp --after $(TILE)/route.stamp \
	  $(TILE_OVERRIDES) --files $(TILE_BACKEND_SETTINGS) \
	  --outputs $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds \
	  -- $(MAKE) --no-print-directory do-tile-final

do-tile-final:
	$(TILE_BACKEND_ORFS) do-finish do-gds

# The abstract is written from the routed tile (ABSTRACT_STAGE=final), or
# from the placed one (ABSTRACT_STAGE=place), which lets the top be
# synthesized without routing the tile first.
ABSTRACT_STAGE ?= final
ABSTRACT_DB_place := $(TILE_RESULTS)/3_place.odb
ABSTRACT_DB_final := $(TILE_RESULTS)/6_final.odb
ABSTRACT_SPEF_final := $(TILE_RESULTS)/6_final.spef

tile-abstract: $(if $(filter place,$(ABSTRACT_STAGE)),tile-place,tile-final)
	@$(STAMP) --name tile-abstract --stamp $(TILE)/abstract.stamp \
	  --after $(TILE)/$(if $(filter place,$(ABSTRACT_STAGE)),place,final).stamp \
	  $(TILE_OVERRIDES) --setting ABSTRACT_STAGE=$(ABSTRACT_STAGE) --files $(TILE_SETTINGS) $(TILE_FLOW)/func.sdc \
	    $(PROJECT_ROOT)/flow/common/abstract.tcl \
	  --outputs $(TILE)/abstract/mvu_tile.lef $(TILE)/abstract/mvu_tile_slow.lib $(TILE)/abstract/mvu_tile_typical.lib \
	  $(TILE)/abstract/mvu_tile_fast.lib \
	  -- $(MAKE) --no-print-directory do-tile-abstract

do-tile-abstract:
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(ABSTRACT_DB_$(ABSTRACT_STAGE)) ABSTRACT_SPEF=$(ABSTRACT_SPEF_$(ABSTRACT_STAGE)) \
	    ABSTRACT_DIR=$(TILE)/abstract ABSTRACT_SDC=$(TILE_FLOW)/func.sdc \
	    $(TILE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

tile-picture: tile-place
	PICTURE_DB=$(TILE_RESULTS)/3_place.odb PICTURE_OUT=$(TILE)/place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit $(PROJECT_ROOT)/flow/common/picture.tcl

# Floorplan picture of the routed top: its tiles with their memories, the
# top's memories and logic, and the mid channel. The databases are read in
# OpenROAD and the picture is drawn with KLayout's Python.
RUN_DB ?= $(BUILD)/mvu_top/results/asap7/mvu_top/eco/6_final.odb
TILE_DB ?= $(TILE_RESULTS)/6_final.odb
PICTURE ?= $(BUILD)/picture/top_floorplan.png
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: top-picture
top-picture:
	@mkdir -p $(BUILD)/picture
	$(OPENROAD) -python -exit $(PROJECT_ROOT)/flow/common/floorplan_picture.py extract --odb $(RUN_DB) \
	  --tile-odb $(TILE_DB) --out $(BUILD)/picture/$(basename $(notdir $(PICTURE))).json
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/flow/common/floorplan_picture.py draw \
	  --geometry $(BUILD)/picture/$(basename $(notdir $(PICTURE))).json --out $(PICTURE)

# Floorplan and scan targets

CHECK_FLOORPLAN := $(OPENROAD) -python -exit $(PROJECT_ROOT)/scripts/check_floorplan.py

.PHONY: tile-check floorplan-check floorplan-check-selftest

tile-check: tile-place
	$(CHECK_FLOORPLAN) tile

floorplan-check:
	$(CHECK_FLOORPLAN)

floorplan-check-selftest: tile-place
	$(OPENROAD) -python -exit $(PROJECT_ROOT)/tests/check_floorplan_selftest.py

# Top level (mvu_top): its targets are in flow/mvu_top/top.mk

-include $(PROJECT_ROOT)/flow/mvu_top/top.mk

# Top abstract, for the chip: one session for each corner, from the routed
# top after its ECO. flow/mvu_top/abstract.tcl runs flow/common/abstract.tcl
# and then times the clock ports' clock tree path arcs over every sink, the
# tiles' own insertion included.

.PHONY: top-abstract do-top-abstract

top-abstract: top-eco
	@$(STAMP) --name top-abstract --stamp $(TOP)/abstract.stamp --after $(TOP)/eco.stamp \
	  --files $(TOP_SETTINGS) $(PROJECT_ROOT)/flow/common/abstract.tcl $(TOP_FLOW)/abstract.tcl \
	  --outputs $(TOP)/abstract/mvu_top.lef $(TOP)/abstract/mvu_top_slow.lib $(TOP)/abstract/mvu_top_typical.lib \
	  $(TOP)/abstract/mvu_top_fast.lib \
	  -- $(MAKE) --no-print-directory do-top-abstract

do-top-abstract:
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(TOP_ECO_RESULTS)/6_final.odb ABSTRACT_SPEF=$(TOP_ECO_RESULTS)/6_final.spef \
	    ABSTRACT_DIR=$(TOP)/abstract ABSTRACT_SDC=$(TOP_FLOW)/func.sdc \
	    $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

# Hand-off views and sign-off of both levels

HANDOFF := $(BUILD)/handoff

# RUN names the run in the hand-off manifest (default: git describe). Keep
# it out of the sub-makes and the tile's stamps, which count every setting
# given on the command line and would rebuild the tile for a new name.
MAKEOVERRIDES := $(filter-out RUN=%,$(MAKEOVERRIDES))
unexport RUN

.PHONY: handoff signoff

# The views are copied from the runs that sign-off and flat timing judged.
# scripts/handoff.py fails on a missing view, or on reports made on another
# layout, so run make signoff before it.
handoff: tile-abstract top-abstract
	$(PYTHON) $(PROJECT_ROOT)/scripts/handoff.py --out $(HANDOFF) $(if $(RUN),--run $(RUN))

# The script builds the top (make top-eco) while the tile's sign-off runs
signoff: tile-abstract
	$(PROJECT_ROOT)/scripts/signoff.sh
