# Memories, pins, scan flops and unit regions

source [file dirname [info script]]/macros.tcl

# Pins
# Every signal pin of the engine stands where the abstract of release 1.0 has
# it, because the top routes to those pins (frozen_pins.tcl). That release
# placed clk at the south-west corner, where the top's spine ends, rst_n and
# the scan pins on the south edge in the order of the chains, in_* on the west
# edge, out_* on the east edge and err_* on the north edge over the capture
# memory's channel, each bus in index order. A derivative on its own outline
# places its pins by the same rule (pins.tcl). Placed pins stay fixed through
# the flow's own pin placement after global placement.
source $::env(PIN_PLACEMENT_TCL)

source [file dirname [info script]]/scan_swap.tcl

source [file dirname [info script]]/regions.tcl
