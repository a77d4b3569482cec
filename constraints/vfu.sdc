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

# apb clock
set apb_period 10000.0
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# scan controls
if {$mode eq "func"} {
  # functional use holds both scan controls low
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  # Shifting holds scan_mode high. scan_en is left free, so that this mode
  # times it as data, at the shift period, into every scan flop's select and
  # every clock gate's test enable, in both clock domains and in the slices.
  set_case_analysis 1 [get_ports scan_mode]
  # The tester holds both resets released while shifting. With scan_mode
  # high they would otherwise reach the apb outputs through the bypass.
  set_case_analysis 1 [get_ports {rst_n presetn}]
} else {
  # the flow keeps the reset bypass off and leaves scan_en free for hold repair
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en only changes at the shift period, so its setup is left to shift
  # mode. Its input delay is on the core clock, whose period here has no
  # common edge with pclk's, so its paths into apb flops are also left to
  # shift mode, where both clocks have the shift period.
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take twice the cells' derate
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# slew
# The cells' Liberty limit of 320 ps, set for the whole design: the slices'
# views carry no limit on their input pins, so without it the flow's repair
# left the operand nets into all four slices at 400 to 870 ps (r12, before
# its timing ECO).
set_max_transition 320 [current_design]

set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]
set shift_share 0.5

# issue
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 530.0}]
set_input_delay {*}$core_outside -max $budget [get_ports {iss_valid iss_op[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {iss_valid iss_op[*]}]
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 470.0}]
set_output_delay {*}$core_outside -max $budget [get_ports iss_ready]
set_output_delay {*}$core_outside -min 0 [get_ports iss_ready]

# load return
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 590.0}]
set_input_delay {*}$core_outside -max $budget [get_ports {ld_valid ld_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ld_valid ld_data[*]}]
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 470.0}]
set_output_delay {*}$core_outside -max $budget [get_ports ld_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ld_ready]

# store data
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 590.0}]
set_input_delay {*}$core_outside -max $budget [get_ports st_ready]
set_input_delay {*}$core_outside -min 0 [get_ports st_ready]
set budget [expr {$mode eq "shift" ? $shift_share * $core_period : 470.0}]
set_output_delay {*}$core_outside -max $budget [get_ports {st_valid st_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {st_valid st_data[*]}]

# apb
set budget [expr {$mode eq "shift" ? $shift_share * $apb_period : 5000.0}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_outside -max $budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan
# Chains 0 to 7 and both controls are on the core clock, chain 8 on pclk.
set budget [expr {0.3 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set budget [expr {0.3 * $apb_period}]
set_input_delay {*}$apb_outside -max $budget [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $budget [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# asynchronous resets
# Both resets are asserted asynchronously and released through two-stage
# synchronizers, so their inputs keep only a bound on the wire.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n presetn}]
# no hold relation exists between an asynchronous reset and either clock
set_false_path -hold -from [get_ports {rst_n presetn}]

# The core half of the count handshake is reset from the apb half's
# synchronized reset, asserted at once and released through two core clock stages,
# so only a bound on the wire is kept, and no hold relation exists.
set handshake_reset [get_cells u_core_handshake_reset/stage*_q*]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to $handshake_reset
set_false_path -hold -from [get_clocks pclk] -to $handshake_reset

# apb handshakes into the core domain
set into_core [get_pins {u_apb/u_request_sync/stage1_q*/D u_apb/u_hold_sync/stage1_q*/D u_apb/count_hold_q*/D}]
# The request and the hold bit end on two-stage synchronizers, and the count
# select on the holding register, which the synchronized request enables while
# the select is stable, so only a bound on the wire is kept.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks pclk] -to $into_core
# the synchronizers and the holding register set no hold relation across the clocks
set_false_path -hold -from [get_clocks pclk] -to $into_core

# core state into the apb domain
set into_apb [get_pins {u_apb/u_core_active_sync/stage1_q*/D u_apb/u_acknowledge_sync/stage1_q*/D u_apb/u_hold_seen_sync/stage1_q*/D u_apb/u_queue_empty_sync/stage1_q*/D u_apb/apb_rdata*/D}]
# Reset, acknowledge, hold and queue state end on two-stage synchronizers, and
# the held count on the read data register (named after apb_rdata, which it
# drives), which the synchronized acknowledge enables while the count is
# stable, so only a bound on the wire is kept.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to $into_apb
# the synchronizers and the read data register set no hold relation across the clocks
set_false_path -hold -from [get_clocks clk] -to $into_apb
