# Global route

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/bands.tcl
open_stage 8_shift_hold

# Route signals on M1 to M7 and clocks on M4 to M7, and leave M8 and M9 to the supply mesh
set_routing_layers -signal M1-M7 -clock M4-M7

# Keep tracks free for pin access on the lower layers
# M1 holds the cells' pins under the rails, and M2 their access, so both keep most tracks free.
# The congestion map's only full edges were at the mouths of the east banks' pins and in
# lane 3 below the keep-out, and the upper layers' reserve is set low enough to clear them.
set_global_routing_layer_adjustment M1 0.80
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

file delete $report_dir/9_groute_first.congestion $report_dir/9_groute.congestion
global_route -congestion_report_file $report_dir/9_groute_first.congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 9_groute_first

# Repair setup and hold on the routed wires, then route the changes again
# Setup is repaired 40 ps past zero, for the routed margin of 35 ps (5% of the period) with
# room for detailed routing, which took 6 ps from the global route's estimate in run r14.
# Repair that resized every cell for a margin took the SLVT share to 26.5% (run r15), so the
# layout tool's hook limits it to the cells of paths inside the margin.
global_route -start_incremental
repair_design_all 10
repair_timing -setup -setup_margin 40 {*}$::repair_options {*}$::groute_setup_options

# Repair hold from the scan and APB input pins with more in hand
# Sign-off counts the port budgets from the register nearest the mean clock arrival at all
# three corners, which sat 13 ps earlier at SS than the flow's choice from two (run r12), and
# the first flop of a chain stands right behind its pin. An earlier minimum input delay,
# added in this session only, makes hold repair keep that in hand on these paths. The track
# and result inputs are left out: their 355 and 285 ps budgets leave no setup for the
# buffers (a track input missed setup by 0.8 ps with them, run r13).
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set_input_delay -min -15 {*}[at_mean_arrival clk] -add_delay $core_inputs
set_input_delay -min -15 {*}[at_mean_arrival pclk] -add_delay $apb_inputs
repair_timing -hold -hold_margin 5 -setup_margin 35 {*}$::repair_options
buffer_input_pins
join_bands groute
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/9_groute.congestion -allow_congestion

# Count the congested edges: over their tracks, and into the reserve that the adjustments keep
# The router writes its congestion report only where some edge is congested.
set over 0
set reserve 0
if {[file exists $report_dir/9_groute.congestion]} {
  set report [open $report_dir/9_groute.congestion]
  foreach line [split [read $report] \n] {
    if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
      if {$usage > $capacity} {
        incr over
      } else {
        incr reserve
      }
    }
  }
  close $report
}
set overflow [open $report_dir/9_groute.overflow w]
puts $overflow "edges over capacity $over"
puts $overflow "edges into the reserve $reserve"
close $overflow
puts "groute: $over edges over capacity, $reserve into the reserve"

# Check antennas on the global routes, and repair any
set antennas [check_antennas -report_file $report_dir/9_groute.antenna]
puts "groute: $antennas antenna violations"
if {$antennas > 0} {
  repair_antennas -ratio_margin 10
  set antennas [check_antennas -report_file $report_dir/9_groute.antenna]
  puts "groute: $antennas antenna violations after repair"
}

estimate_parasitics -global_routing
report_stage 9_groute
save_stage 9_groute
