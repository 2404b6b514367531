# Global route setup

source [file dirname [info script]]/route_pin_vias.tcl
source [file dirname [info script]]/memory_hold.tcl

# Clock trunk on M5 to M7
set_routing_layers -clock M5-M7

# Capacity above the cell pins
# M5 to M7 carry no cell pins, so they keep less in reserve for pin access
# than the platform's 0.25 on every layer. With 0.25, one M6 edge at the
# east side of the working memory A, where the adaptation logic under the
# response memory reaches the working memories' channel, stayed one track
# over (runs/route_overflow.rst). M6 is the only horizontal layer over a
# memory, and the adaptation unit's nets between its two channels cross
# working memory A on it; with 0.15 on M6 one gcell at that memory's east
# edge still stayed one track over once the unit regions and the frozen pins
# were in, so M6 keeps 0.10 (runs/unit_regions.rst).
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

block_memory_pin_vias

# Repair after global routing
set_memory_hold_margin
