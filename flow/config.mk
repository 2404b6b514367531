# Layout of req_engine on OpenROAD-flow-scripts

export DESIGN_NAME     = req_engine
export DESIGN_NICKNAME = req_engine
export PLATFORM        = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/req_engine.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/req_engine_func.sdc

# Libraries
# LVT is the primary flavour (flops, taps, ties and clock buffers); SLVT is for repair.
export ASAP7_USE_VT = LVT SLVT
MEMORY_NAMES       = fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MEMORY_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORY_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# A 2:1 core of 4,590 sites by 459 rows (247.86 x 123.93 um), 1.08 um inside
# the die. It is sized so that the placed design at TAIL_TAPS 2 (16,614 um2
# of cells, taps and memories, measured by check-floorplan in a 260 x 130 um
# core) fills 54% of it, the specification's utilization at RTL freeze.
export DIE_AREA   = 0 0 250.02 126.09
export CORE_AREA  = 1.08 1.08 248.94 125.01

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan.tcl
export PIN_PLACEMENT_TCL   = $(FLOW_DIR)/frozen_pins.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.08
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Routing layers
# M8 and M9 carry power only.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_report.tcl
export SKIP_REPORT_METRICS    = 1
export SCAN_CHAINS            = 8
export POST_PDN_TCL           = $(FLOW_DIR)/floorplan_def.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/band_release.tcl

# Unit regions
# The floorplan sizes a region for each unit at the placement density. The
# regions hold global placement only.
export UNIT_REGION_DENSITY    = $(PLACE_DENSITY)
