# Inverurie-VTX constraints

# Pick the mode: func by default, or shift. Times are in ps and loads in fF, as the kit's libraries.
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "vtx.sdc: unknown mode $mode"
}

# Core clock
# The functional period comes from one variable. The layout is built at the 1.5 GHz grade's 666 ps;
# sign-off judges the same layout at each grade's period, which its configuration passes in
# VTX_CLK_PERIOD_PS (709 for the 1.41 GHz grade, 666 for the 1.5 GHz grade).
set clk_func_period 666
if {[info exists ::env(VTX_CLK_PERIOD_PS)] && $::env(VTX_CLK_PERIOD_PS) ne ""} {
  set clk_func_period $::env(VTX_CLK_PERIOD_PS)
}
if {![string is double -strict $clk_func_period] || $clk_func_period <= 0} {
  error "vtx.sdc: VTX_CLK_PERIOD_PS is not a period: $clk_func_period"
}
if {$mode eq "func"} {
  set clk_period $clk_func_period
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank macro has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# Test controls
if {$mode eq "func"} {
  # Hold the scan enable and test mode off, as functional use keeps both at 0.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold the scan enable and test mode on for the whole of a shift.
  # Test mode only holds the port-closed flags low. The logic reset still comes from the
  # synchronizers' last stage, a scan flop.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Track links
set core [at_mean_arrival clk]
set track_inputs [get_ports {trk0_tdata* trk0_tvalid trk0_tlast trk0_tuser trk1_tdata* trk1_tvalid trk1_tlast trk1_tuser}]
set track_outputs [get_ports {trk0_tready trk1_tready}]
set_input_delay {*}$core -max 355 $track_inputs
set_input_delay {*}$core -min 0 $track_inputs
set_output_delay {*}$core -max 355 $track_outputs
set_output_delay {*}$core -min 0 $track_outputs

# Result link
set result_inputs [get_ports res_tready]
set result_outputs [get_ports {res_tdata* res_tvalid res_tlast res_tuser}]
set_input_delay {*}$core -max 285 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 285 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains: 0 to 14 on clk, 15 on pclk, a fifth of the period outside
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [expr {0.2 * $clk_period}] $clk_scan_in
set_input_delay {*}$core -min 0 $clk_scan_in
set_output_delay {*}$core -max [expr {0.2 * $clk_period}] $clk_scan_out
set_output_delay {*}$core -min 0 $clk_scan_out
set_input_delay {*}$apb -max [expr {0.2 * $pclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max [expr {0.2 * $pclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asynchronous pins into two-flop synchronizers in every mode. Bound each wire
# to the first stage to well inside one capture period, and leave out hold, which has no meaning there.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 2000
set_false_path -hold -from [get_ports presetn]

# Configuration and status crossing
set crossing_bound [expr {min($clk_period, $pclk_period)}]
# The configuration and status handshakes cross between the asynchronous clocks through
# two-flop synchronizers, and the held data is stable for several cycles before it is taken.
# Bound each crossing to one period of the faster clock and drop hold, which has no meaning there.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound and reason from the core back to the APB side.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
