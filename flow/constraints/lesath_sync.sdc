# times in ps, loads in fF. SIGNOFF_MODE selects func or shift. The flow reads
# the file with no mode, which times func with scan enable left free so that
# hold repair sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 976.5625
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# test controls
# functional mode holds scan and test mode off. Shift holds test mode on, so the
# reset pins reach the flops through the synchronizer bypass, and leaves scan
# enable free to time its own paths into the scan muxes and clock gates. The
# flow also leaves scan enable free, so that hold repair sees the shift paths.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode_n]
} else {
  set_case_analysis 0 [get_ports test_mode_n]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en_n]
}

# drivers, loads and derates
# hand-off timing views are written without a driving cell, since the
# timing model would otherwise count it into every arc from the clock port.
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM Liberty is a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ddc samples, west
set_input_delay {*}$core -max 440 [get_ports {ddc_valid ddc_i[*] ddc_q[*]}]
set_input_delay {*}$core -min 0 [get_ports {ddc_valid ddc_i[*] ddc_q[*]}]

# fft samples, cells and coefficients, plc and ncp, east
set_output_delay {*}$core -max 390 [get_ports {fft_*}]
set_output_delay {*}$core -min 0 [get_ports {fft_*}]
set_input_delay {*}$core -max 490 [get_ports {cell_*}]
set_input_delay {*}$core -min 0 [get_ports {cell_*}]
set_output_delay {*}$core -max 390 [get_ports {plc_* ncp_*}]
set_output_delay {*}$core -min 0 [get_ports {plc_* ncp_*}]

# timestamp and instance id, north in and south out
set_input_delay {*}$core -max 490 [get_ports {ts_n[*] id_n[*]}]
set_input_delay {*}$core -min 0 [get_ports {ts_n[*] id_n[*]}]
set_output_delay {*}$core -max 490 [get_ports {ts_s[*] id_s[*]}]
set_output_delay {*}$core -min 0 [get_ports {ts_s[*] id_s[*]}]

# apb request and response feedthroughs
set request_in [get_ports {apb_psel_n[*] apb_penable_n apb_pwrite_n apb_paddr_n[*] apb_pwdata_n[*] apb_pstrb_n[*] apb_pprot_n[*]}]
set request_out [get_ports {apb_psel_s[*] apb_penable_s apb_pwrite_s apb_paddr_s[*] apb_pwdata_s[*] apb_pstrb_s[*] apb_pprot_s[*]}]
set response_in [get_ports {apb_prdata_s[*] apb_pready_s apb_pslverr_s}]
set response_out [get_ports {apb_prdata_n[*] apb_pready_n apb_pslverr_n}]
set_input_delay {*}$apb -max 4000 [concat $request_in $response_in]
set_input_delay {*}$apb -min 0 [concat $request_in $response_in]
set_output_delay {*}$apb -max 4000 [concat $request_out $response_out]
set_output_delay {*}$apb -min 0 [concat $request_out $response_out]

# a read of the bottom instance crosses four request and four response hops,
# so each arc through an instance is held to 150 ps for the stack to compose.
# the timer counts both 4 ns port delays and the 300 ps setup uncertainty into
# a bound between ports, so the bound is the arc plus all three. Once the tree
# is built, the input delay also counts from its reference register's pclk
# arrival while the output delay's bound does not, so that arrival is added.
proc reference_arrival {words} {
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    return 0.0
  }
  return [get_property [lindex $words [expr {$index + 1}]] arrival_max_rise]
}
set apb_arc [expr {4000 + 150 + 4000 + 300 + [reference_arrival $apb]}]
set_max_delay $apb_arc -from $request_in -to $request_out
set_max_delay $apb_arc -from $response_in -to $response_out

# scan chains, eight on clk and the last on pclk
set core_scan_in [get_ports {scan_si_n[0] scan_si_n[1] scan_si_n[2] scan_si_n[3] scan_si_n[4] scan_si_n[5] scan_si_n[6] scan_si_n[7]}]
set core_scan_out [get_ports {scan_so_s[0] scan_so_s[1] scan_so_s[2] scan_so_s[3] scan_so_s[4] scan_so_s[5] scan_so_s[6] scan_so_s[7]}]
set_input_delay {*}$core -max 490 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 490 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 490 [get_ports {scan_si_n[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_si_n[8]}]
set_output_delay {*}$apb -max 490 [get_ports {scan_so_s[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_so_s[8]}]
set test_inputs [get_ports {scan_en_n test_mode_n}]
set test_outputs [get_ports {scan_en_s test_mode_s}]
set_input_delay {*}$core -max 490 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$apb -max 490 -add_delay $test_inputs
set_input_delay {*}$apb -min 0 -add_delay $test_inputs
set_output_delay {*}$core -max 490 $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# the flow leaves scan enable free only so that hold repair sees the shift
# paths. At the functional periods its setup checks pair edges of clk and pclk
# that lie apart by a fraction of a period and never meet in shift, where both
# clocks run at 10 ns; so setup alone is cut here and judged in shift. Its hold
# checks keep the same zero-offset edge pairing as in shift (both clocks have an
# edge at time zero), so they stay, and hold repair fixes the shift paths.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en_n]
}

# resets
# each reset pin reaches the D pin of its synchronizer's first stage, and in
# test mode also, through the synchronizer's bypass, the reset logic of every
# register in its domain.
# - shift holds test mode on, so both routes are timed like any scan input:
#   490 ps of setup budget, a zero minimum delay and a hold check.
# - func holds test mode off, where the pins are asynchronous to both clocks
#   and reach only the first stages, which resolve metastability; they are
#   bounded to one clk period with no hold check. The zero input delays only
#   keep the first stages from counting as unconstrained.
# - the flow times the first stages as func does for setup and as shift does
#   for hold (a zero minimum delay), so that every stage from placement on
#   repairs the hold that shift's sign-off checks there. The bypass routes
#   stay under the flow's case analysis on test mode; shift sign-off times them.
if {$mode eq "shift"} {
  set_input_delay {*}$core -max 490 [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$apb -max 490 [get_ports presetn]
  set_input_delay {*}$apb -min 0 [get_ports presetn]
} else {
  set_input_delay {*}$core 0 [get_ports rst_n]
  set_input_delay {*}$apb 0 [get_ports presetn]
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
  if {$mode eq "func"} {
    set_false_path -hold -from [get_ports {rst_n presetn}]
  }
}

# clock domain crossings
# the bridge's request level and the words it qualifies cross into clk, and
# the register file's acknowledge, idle and up levels and its read words cross
# into pclk. Each is synchronized or held stable before it is used, so each is
# bounded to one clk period and has no hold check.
set to_core [get_cells {u_regs/u_slave/request*}]
set to_apb [get_cells {u_regs/u_file/core_acknowledge* u_regs/u_file/core_idle* u_regs/u_file/core_up*
  u_regs/u_file/core_read_data* u_regs/u_file/core_error*}]
set_max_delay $clk_period -ignore_clock_latency -from $to_core -to [get_clocks clk]
set_false_path -hold -from $to_core -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from $to_apb -to [get_clocks pclk]
set_false_path -hold -from $to_apb -to [get_clocks pclk]

# the instance ID is a static strap that selects the bridge's own psel bit,
# so its path into pclk is bounded to one cycle of the bridge that reads it.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports {id_n[*]}] -to [get_clocks pclk]
set_false_path -hold -from [get_ports {id_n[*]}] -to [get_clocks pclk]
