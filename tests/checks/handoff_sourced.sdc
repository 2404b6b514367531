# Hand-off SDC that still sources the sign-off's procedures and reads the layout's variable

create_clock -name clk -period 1000 [get_ports clk]
if {![info exists ::env(LAYOUT_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 450 [get_ports in_valid]
