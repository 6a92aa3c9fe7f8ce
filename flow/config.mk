export DESIGN_NAME = ovar_dlr
export DESIGN_NICKNAME = ovar_dlr
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export FLOW_VARIANT ?= base

# SOURCES
# The flow's constraints add to the functional ones, which sign-off reads alone.
ifeq ($(origin VERILOG_FILES),undefined)
  VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
endif
export VERILOG_FILES
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export OVAR_SDC = $(PROJECT_DIR)/constraints/func.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
# The flow reads copies of the SRAM views with their bus limits repeated on
# the pins (flow/sram_libs.py), because OpenSTA drops limits given on a bus.
SRAM_LIB_COPIES = $(PROJECT_DIR)/build/flow/sram_libs
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_COPIES)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_COPIES)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_LIB_COPIES)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Repair and placement see both corners, synthesis maps against the slow one.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# OUTLINE
# The core holds the SRAMs and the placed cells, with tree and hold repair, at
# about 1.5:1. The narrow outline keeps the width and loses a north band that
# brings the same cells to 55%. Both share the origin and the die margin.
# CELL_AREA is the routed cell area of run r11. At exactly 50% the die would be
# 5.809 mm2, over the 5.8 mm2 goal, so the base is sized for 50.2%.
export CELL_AREA = 1566308
export MACRO_AREA = 1287150
export CORE_LLX = 10.08
export CORE_LLY = 11.34
export CORE_MARGIN = 10.08
OUTLINE := $(shell python3 -c "import math; \
used = $(CELL_AREA) + $(MACRO_AREA); \
area = used / 0.502; \
width = round(math.sqrt(1.5 * area) / 0.48) * 0.48; \
base = round(area / width / 3.78) * 3.78; \
narrow = round(used / 0.55 / width / 3.78) * 3.78; \
print('%.2f %.2f %.2f' % (width, base, narrow))")
export CORE_WIDTH = $(word 1,$(OUTLINE))
export CORE_HEIGHT_BASE = $(word 2,$(OUTLINE))
export CORE_HEIGHT_NARROW = $(word 3,$(OUTLINE))
ifeq ($(FLOW_VARIANT),narrow)
  export CORE_HEIGHT = $(CORE_HEIGHT_NARROW)
else
  export CORE_HEIGHT = $(CORE_HEIGHT_BASE)
endif
CORE_URX := $(shell echo "$(CORE_LLX) + $(CORE_WIDTH)" | bc)
CORE_URY := $(shell echo "$(CORE_LLY) + $(CORE_HEIGHT)" | bc)
export CORE_AREA = $(CORE_LLX) $(CORE_LLY) $(CORE_URX) $(CORE_URY)
export DIE_AREA = 0 0 $(shell echo "$(CORE_URX) + $(CORE_MARGIN)" | bc) $(shell echo "$(CORE_URY) + $(CORE_MARGIN)" | bc)

# PARASITICS
# Layer and via values fitted to sign-off's extraction, per corner (run r11).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# MACRO HALOS AND ZONES
# The south band keeps rows under both columns for the clock trunk.
export HALO_PIN_FACE = 35
export HALO_BACK = 10
export HALO_END = 10
export CHANNEL = 130
export WEST_STRIP = 140
export EAST_STRIP = 150
export SOUTH_BAND = 40
export MACRO_PLACE_HALO = $(HALO_END) $(HALO_BACK)

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so leaf clusters take at
# most 8 sinks. Timing is repaired in POST_CTS_TCL, after the constraints are
# read again against the built tree.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# TIMING REPAIR
# A small hold margin at both corners. The setup margin is kept because the
# global route reads setup worse than the placed estimate.
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
# Plain fill cells only. Releases 1.0 and 1.1 left the kit's decap cells out
# of this fill on a claim that they break M1.b, which no run record of theirs
# shows. The fill stage of release 1.2 tries them on its layouts, and its run
# record gives the outcome.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
