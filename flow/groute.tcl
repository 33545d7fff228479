# Global route

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 8_cts

# Route signals on M1 to M7 and clocks on M4 to M7; M8 and M9 carry the supply mesh alone
set_routing_layers -signal M1-M7 -clock M4-M7

# Cut capacity where the congestion map of the first route was full
# M1 holds the cells' pins under the rails, and M2 their access, so both keep most tracks free.
set_global_routing_layer_adjustment M1 0.80
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_report_file $report_dir/9_groute.congestion -allow_congestion -verbose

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
