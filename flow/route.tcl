# Detailed route

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 9_groute
set_routing_layers -signal M1-M7 -clock M4-M7

# Count the violations in the router's report, and name the signal nets that they touch
proc read_violations {report_file} {
  set count 0
  set names {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr count
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
    close $report
  }
  return [list $count [lsort -unique $names]]
}

# Route on the global routes' layers and count what the checker leaves
set drc_report $report_dir/10_route.drc
detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
lassign [read_violations $drc_report] violations marked

# Route the marked signal nets afresh, once
# A marker can outlast every round on a net that the router drew into a corner (run r14:
# one M1 corner spacing within one net). Its wire is taken up, and the router draws the
# net again among the wires that stay.
if {$violations > 0} {
  set taken 0
  foreach name $marked {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  puts "route: $violations violations on [llength $marked] nets, $taken signal nets routed again"
  if {$taken > 0} {
    detailed_route -output_drc $drc_report -bottom_routing_layer M1 -top_routing_layer M7 -verbose 1
    lassign [read_violations $drc_report] violations marked
  }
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
