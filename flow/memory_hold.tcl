# Hold margin at the memories before routing
# Before routing, the estimates read hold at the memories' input pins up to
# 19 ps better than the routed extraction at FF, against 4 ps for 99% of the
# flop inputs. The repairs before routing therefore see a larger hold
# uncertainty at the memories' clock pins, which comes off again before the
# stage writes its constraints.

proc memory_clock_pins {} {
  get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock"
}

proc set_memory_hold_margin {} {
  set_clock_uncertainty -hold $::env(MEMORY_HOLD_UNCERTAINTY) [memory_clock_pins]
}

proc clear_memory_hold_margin {} {
  unset_clock_uncertainty -hold [memory_clock_pins]
}
