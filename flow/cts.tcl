# Clock tree setup

# Trunk wires are estimated on M5, where they will be routed
set_wire_rc -clock -layer M5

# Memories off the clock net
# The tree builder would give the memories a macro tree of their own, clocked
# well ahead of the flops. Their clock pins come off here, and post_cts.tcl
# hangs them on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "[llength $::memory_clock_pins] memory clock pins taken off the tree"
