# Global route setup

source [file dirname [info script]]/route_pin_vias.tcl
source [file dirname [info script]]/memory_hold.tcl

# Clock trunk on M5 to M7
set_routing_layers -clock M5-M7

block_memory_pin_vias

# Repair after global routing
set_memory_hold_margin
