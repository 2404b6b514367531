# Hand-off constraints of one mode: its SDC with the reference register written out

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

# Constraints of the mode with the tree
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)

# Mean arrival with scan_en held high
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so the mean would leave out every register behind a gate. The scan flops'
# SE pins are held in place of the port, and the mean is taken again.
set in [open $::env(HANDOFF_MODE_SDC)]
set source_text [read $in]
close $in
if {[regexp -line {^set_case_analysis 1 \[get_ports scan_en\]$} $source_text]} {
  set enables {}
  foreach pin [get_pins */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend enables $pin }
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 $enables
  if {![regexp -line {^set outside (\[at_mean_arrival .*\])$} $source_text -> call]} {
    puts "FAIL $::env(HANDOFF_MODE_SDC) has no budget reference from at_mean_arrival"
    exit 1
  }
  set outside [eval [string range $call 1 end-1]]
  puts "mean arrival with [llength $enables] scan flop SE pins held in place of scan_en"
}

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
set text $source_text

proc replace {pattern replacement} {
  upvar text text
  if {[regsub -all -line -- $pattern $text $replacement text] != 1} {
    puts "FAIL $::env(HANDOFF_MODE_SDC) has no single line like: $pattern"
    exit 1
  }
}

replace {\A# (.*) of [^,]+,(.*)$} "# \\1 of the routed $::env(HANDOFF_CELL),\\2 (make handoff)"
replace {^(create_clock .*)$} "\\1\nset_propagated_clock \[all_clocks\]"
replace {^source .*\n} ""
replace {^set outside \[at_mean_arrival .*\]$} \
  "# Reference register, the one nearest the mean arrival at [join $corners { and }]\nset outside \[list -clock $clock -reference_pin \[get_pins {$quoted}\]\]"

# Scan enable
# The layout's own run leaves scan_en free. Hand-off timing is that of one
# mode, so a case analysis under that condition stays and the condition goes.
set scan_free {if \{!\[info exists ::env\(LAYOUT_SCAN_FREE\)\]\} \{\n(.*?)\n\}\n}
if {[regexp -- $scan_free $text -> body]} {
  set kept {}
  foreach line [split $body \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend kept $line }
  }
  regsub -- $scan_free $text [string map {\\ \\\\ & \\&} "[join $kept \n]\n"] text
}
if {[regexp -all -line {^set_case_analysis [01] \[get_ports scan_en\]$} $text] != 1} {
  puts "FAIL the hand-off SDC does not hold scan_en by one case analysis"
  exit 1
}

set out [open $::env(HANDOFF_SDC) w]
puts -nonewline $out $text
close $out
