# Detailed route

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 9_groute
set_routing_layers -signal M1-M7 -clock M4-M7

# Route on the global routes' layers and count what the checker leaves
detailed_route -output_drc $report_dir/10_route.drc -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $report_dir/10_route.drc]} {
  set report [open $report_dir/10_route.drc]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "route: $violations violations left"
set count [open $report_dir/10_route.violations w]
puts $count $violations
close $count

set antennas [check_antennas -report_file $report_dir/10_route.antenna]
puts "route: $antennas antenna violations"

# Save before extraction, which drops the router's patches
save_stage 10_route 1

# Extract once and annotate both corners from the same SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/10_route.spef
read_spef -corner ss $flow_dir/10_route.spef
read_spef -corner ff $flow_dir/10_route.spef
report_stage 10_route
