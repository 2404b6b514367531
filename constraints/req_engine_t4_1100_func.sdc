# Functional mode of the 1.1 GHz grade req_engine_t4_1100, in ps and fF

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan held off
if {![info exists ::env(LAYOUT_SCAN_FREE)]} {
  # The layout leaves scan_en free, so that it gets a buffer tree and the
  # shift paths get hold repair. Everywhere else functional timing holds it low.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample intake, west edge
set intake [get_ports {in_valid in_kind[*] in_data[*]}]
set_input_delay {*}$outside -max 450 $intake
set_input_delay {*}$outside -min 0 $intake
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Equalized output and status, east edge
set output [get_ports {out_valid out_status out_data[*]}]
set_output_delay {*}$outside -max 450 $output
set_output_delay {*}$outside -min 0 $output

# Error return, north edge
set error [get_ports {err_valid err_data[*]}]
set_input_delay {*}$outside -max 550 $error
set_input_delay {*}$outside -min 0 $error

# Scan ports, south edge
# Shift paths are cut by scan_en here. The budgets only keep the ports timed
# when the layout leaves scan_en free.
set scan [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 450 $scan
set_input_delay {*}$outside -min 0 $scan
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset, south edge
# rst_n is asynchronous and reaches only the two-flop synchronizer. Its
# release is bounded to one period and needs no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
