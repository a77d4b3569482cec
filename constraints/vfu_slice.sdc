source /opt/signoff/sdc.tcl

# SIGNOFF_MODE is func or shift at sign-off. The flow sets none and times func
# with the scan controls free, so that shift paths also get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set core_period [expr {$mode eq "shift" ? 10000.0 : 1176.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan controls
if {$mode eq "func"} {
  # functional use holds both scan controls low
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  # Shifting holds scan_mode high. scan_en is left free, so that this mode
  # times it as data, at the shift period, into every scan flop's select and
  # every clock gate's test enable.
  set_case_analysis 1 [get_ports scan_mode]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the banks have a typical view only, so they take twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drive and load
# views for the top are written without the driver, which would enter every arc
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# operation word and load data from the top
set boundary_budget [expr {$mode eq "shift" ? 0.5 * $core_period : 700.0}]
set top_inputs [get_ports {rst_n op_* wr_data[*]}]
set_input_delay {*}$outside -max $boundary_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs

# store data to the top
set_output_delay {*}$outside -max $boundary_budget [get_ports {rd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd_data[*]}]

# scan
set scan_budget [expr {0.3 * $core_period}]
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
