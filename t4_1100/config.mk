# Layout of the 1.1 GHz grade: the four-tap derivative's settings, with the
# grade's constraints and the pins of release 1.5

include $(dir $(lastword $(MAKEFILE_LIST)))../t4/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/req_engine_t4_1100_func.sdc

# Pins of the 1.5 abstract, so that either grade fits the same slot. The
# chains are stitched by location as in 1.4 and end at these scan pins.
export PIN_PLACEMENT_TCL   = $(FLOW_DIR)/frozen_pins_t4.tcl
export SCAN_PINS_AT_CHAINS = 0
