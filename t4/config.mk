# Layout of the four-tap derivative req_engine_t4: the engine's settings on an outline of its own

include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export DESIGN_NAME     = req_engine_t4
export DESIGN_NICKNAME = req_engine_t4

# Floorplan
# The first placement, in the outline of the four-tap estimate, had 17,810
# um2 of cells, taps and memories. At 54% that is a core of 32,981 um2, and
# the largest 2:1 core within it is 4,750 sites by 475 rows (256.50 x 128.25
# um, 32,896 um2, 54.1%), with the engine's 1.08 um margins.
export DIE_AREA   = 0 0 258.66 130.41
export CORE_AREA  = 1.08 1.08 257.58 129.33

export PIN_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Scan pins under the ends of their chains, once the chains are stitched
export SCAN_PINS_AT_CHAINS = 1

# Spare cells
# 8 x 5 clusters of 17 cells over the core, about 1% of the cell count
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_COLUMNS = 8
export SPARE_ROWS    = 5
export SPARE_HALO_X  = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y  = $(MACRO_ROWS_HALO_Y)
