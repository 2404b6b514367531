# Hold of the routed block as the top times it, against the block alone, at one corner

foreach library $::env(TOP_HOLD_LIBS) {
  read_liberty $library
}
proc require_file {file} {
  if {![file readable $file]} {
    puts "FAIL top hold: $file is missing"
    exit 1
  }
}
require_file $::env(TOP_HOLD_NETLIST)
set cell $::env(TOP_HOLD_CELL)
set out_dir $::env(TOP_HOLD_DIR)
file mkdir $out_dir

# Clock spine of the top
# The top's clock port drives a chain of buffers up to the block's clk pin,
# each with a trunk wire as a load. All of it is common to launch and capture.
set spine_cell [expr {[info exists ::env(TOP_HOLD_SPINE_CELL)] ? $::env(TOP_HOLD_SPINE_CELL) : "BUFx12_ASAP7_75t_SL"}]
set spine_stages [expr {[info exists ::env(TOP_HOLD_SPINE_STAGES)] ? $::env(TOP_HOLD_SPINE_STAGES) : 4}]
set spine_load [expr {[info exists ::env(TOP_HOLD_SPINE_LOAD)] ? $::env(TOP_HOLD_SPINE_LOAD) : 20}]

# Wrapper with the block's own ports
set in [open $::env(TOP_HOLD_NETLIST)]
set header ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    append header "$line\n"
  } elseif {$header ne "" && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $in
set ports {}
foreach {-> name} [regexp -all -inline {(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;} $header] {
  lappend ports $name
}
if {"clk" ni $ports} {
  puts "FAIL top hold: the netlist of $cell has no clk port"
  exit 1
}
require_file $::env(TOP_HOLD_SPEF)
require_file $::env(TOP_HOLD_SDC)
set wrapper $out_dir/top_[pid].v
set out [open $wrapper w]
puts $out "module ${cell}_top ([join $ports {, }]);"
puts -nonewline $out $header
set source clk
for {set stage 0} {$stage < $spine_stages} {incr stage} {
  puts $out " wire spine_$stage;"
  puts $out " $spine_cell spine_buffer_$stage (.A($source), .Y(spine_$stage));"
  set source spine_$stage
}
set connections [lmap port $ports {expr {$port eq "clk" ? ".clk($source)" : ".$port\($port\)"}}]
puts $out " $cell u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $::env(TOP_HOLD_NETLIST)
read_verilog $wrapper
file delete $wrapper

# Worst hold slack of every endpoint
proc hold_slacks {prefix} {
  set slacks {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [get_property $path endpoint]]
    if {$prefix ne ""} {
      if {![string match $prefix* $name]} continue
      set name [string range $name [string length $prefix] end]
    }
    # Paths from the block's input ports count from their budgets, which the
    # top sets anew, so they are told apart from those between registers.
    set start [get_full_name [get_property $path startpoint]]
    dict set slacks $name [list [get_property $path slack] [expr {[string first / $start] < 0 ? "port" : "register"}]]
  }
  return $slacks
}

proc constraints {} {
  set ::clock_tree_built 1
  source $::env(TOP_HOLD_SDC)
  set_propagated_clock [all_clocks]
}

# Block alone
link_design $cell
read_spef $::env(TOP_HOLD_SPEF)
constraints
set alone [hold_slacks ""]

# Block in the top, with and without reconvergence pessimism removal
link_design ${cell}_top
read_spef -path u_block $::env(TOP_HOLD_SPEF)
constraints
for {set stage 0} {$stage < $spine_stages} {incr stage} {
  set_load $spine_load [get_nets spine_$stage]
}
sta::set_crpr_enabled 1
set top [hold_slacks u_block/]
sta::set_crpr_enabled 0
set top_pessimistic [hold_slacks u_block/]
sta::set_crpr_enabled 1

# Endpoints compared
set out [open $out_dir/top_hold_$::env(TOP_HOLD_CORNER).tsv w]
puts $out "endpoint\tstart\talone\ttop\ttop_without_crpr"
set compared 0
foreach kind {register port} {
  set differences($kind) {}
  set pessimistic($kind) {}
}
dict for {name item} $alone {
  if {![dict exists $top $name]} continue
  lassign $item slack kind
  lassign [dict get $top $name] in_top top_kind
  if {$top_kind eq "port"} {
    set kind port
  }
  set without [lindex [dict get $top_pessimistic $name] 0]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f" $name $kind $slack $in_top $without]
  lappend differences($kind) [list [expr {$in_top - $slack}] $name]
  lappend pessimistic($kind) [expr {$without - $slack}]
  incr compared
}
close $out
if {$compared < [dict size $alone] / 2 || ![llength $differences(register)]} {
  puts "FAIL top hold: only $compared of [dict size $alone] endpoints found in the top"
  exit 1
}

proc quantile {values share} {
  set ordered [lsort -real $values]
  return [lindex $ordered [expr {min([llength $ordered] - 1, int($share * [llength $ordered]))}]]
}
set corner $::env(TOP_HOLD_CORNER)
set top_worst [tcl::mathfunc::min {*}[lmap item [dict values $top] {lindex $item 0}]]
set alone_worst [tcl::mathfunc::min {*}[lmap item [dict values $alone] {lindex $item 0}]]
puts [format "top hold %s: %d endpoints, worst hold %.2f ps alone and %.2f ps in the top" \
  $corner $compared $alone_worst $top_worst]
foreach {kind label} {register "from registers" port "from input ports"} {
  if {![llength $differences($kind)]} continue
  set ranked [lsort -real -index 0 $differences($kind)]
  set values [lmap item $ranked {lindex $item 0}]
  lassign [lindex $ranked 0] worst worst_name
  puts [format "top hold %s %s: %d endpoints, top less alone: least %.2f ps (%s), 0.1%% %.2f, 1%% %.2f, median %.2f, most %.2f" \
    $corner $label [llength $values] $worst $worst_name [quantile $values 0.001] [quantile $values 0.01] \
    [quantile $values 0.5] [lindex $values end]]
  puts [format "top hold %s %s: without CRPR in the top: least %.2f ps, 1%% %.2f, median %.2f" \
    $corner $label [quantile $pessimistic($kind) 0] [quantile $pessimistic($kind) 0.01] [quantile $pessimistic($kind) 0.5]]
}
