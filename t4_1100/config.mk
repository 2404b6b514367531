# Layout of the 1.1 GHz grade: the four-tap derivative's settings, with the
# grade's constraints and the pins of release 1.5

include $(dir $(lastword $(MAKEFILE_LIST)))../t4/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/req_engine_t4_1100_func.sdc

# Pins of the 1.5 abstract, so that either grade fits the same slot. The
# chains are stitched by location as in 1.4 and end at these scan pins.
export PIN_PLACEMENT_TCL   = $(FLOW_DIR)/frozen_pins_t4.tcl
export SCAN_PINS_AT_CHAINS = 0

# Placement
# Timing-driven placement keeps none of its own resizing, which traded 3,220
# of the cells that synthesis mapped to SLVT back to LVT. The setup repair
# follows the placer's own sizing pass instead.
export GPL_KEEP_OVERFLOW = 0
export POST_RESIZE_TCL   = $(FLOW_DIR)/place_repair.tcl
