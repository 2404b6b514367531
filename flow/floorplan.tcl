# Memories, pins, scan flops and unit regions

source [file dirname [info script]]/macros.tcl

# Pins
# Every signal pin stands where the abstract of release 1.0 has it, because
# the top routes to those pins. That release placed clk at the south-west
# corner, where the top's spine ends, rst_n and the scan pins on the south
# edge in the order of the chains, in_* on the west edge, out_* on the east
# edge and err_* on the north edge over the capture memory's channel, each
# bus in index order. Placed pins stay fixed through the flow's own pin
# placement after global placement.
source [file dirname [info script]]/frozen_pins.tcl

source [file dirname [info script]]/scan_swap.tcl

source [file dirname [info script]]/regions.tcl
