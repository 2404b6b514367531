# Hand-off constraints: the functional SDC with its reference register written out

# Routed design at every corner
# The port budgets count from one register's clock pin, which must lie near
# the mean arrival at both corners, so this session alone loads them together.
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Functional constraints with the tree
set ::clock_tree_built 1
source $::env(HANDOFF_FUNC_SDC)
set at [lsearch -exact $outside -reference_pin]
if {$at < 0} {
  puts "FAIL the port budgets have no reference pin: $outside"
  exit 1
}
set clock [lindex $outside [expr {[lsearch -exact $outside -clock] + 1}]]
set reference [get_full_name [lindex $outside [expr {$at + 1}]]]
puts "reference pin $reference"
set quoted [string map {\\ \\\\ & \\&} $reference]

# Text of the hand-off SDC
set in [open $::env(HANDOFF_FUNC_SDC)]
set text [read $in]
close $in

proc replace {pattern replacement} {
  upvar text text
  if {[regsub -all -line -- $pattern $text $replacement text] != 1} {
    puts "FAIL the functional SDC has no single line like: $pattern"
    exit 1
  }
}

replace {\A#.*$} "# Functional mode of the routed $::env(HANDOFF_CELL), in ps and fF (make handoff)"
replace {^(create_clock .*)$} "\\1\nset_propagated_clock \[all_clocks\]"
replace {^source .*\n} ""
replace {^set outside \[at_mean_arrival .*\]$} \
  "# Reference register, the one nearest the mean arrival at [join $corners { and }]\nset outside \[list -clock $clock -reference_pin \[get_pins {$quoted}\]\]"

# Scan held off
# The layout's own run leaves scan_en free. Hand-off timing is functional, so
# the case analysis stays and the condition goes.
set scan_free {if \{!\[info exists ::env\(LAYOUT_SCAN_FREE\)\]\} \{\n(.*?)\n\}\n}
if {![regexp -- $scan_free $text -> body]} {
  puts "FAIL the functional SDC has no LAYOUT_SCAN_FREE condition"
  exit 1
}
set kept {}
foreach line [split $body \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend kept $line }
}
regsub -- $scan_free $text [string map {\\ \\\\ & \\&} "[join $kept \n]\n"] text

set out [open $::env(HANDOFF_SDC) w]
puts -nonewline $out $text
close $out
