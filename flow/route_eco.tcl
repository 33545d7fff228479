# Hold repair on the routed layout

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/bands.tcl
open_stage 10_route
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# Time both corners on the routed wires that the route stage extracted
# Extraction in this session would drop the router's patches from the database.
read_spef -corner ss $flow_dir/10_route.spef
read_spef -corner ff $flow_dir/10_route.spef

# Note every cell and its place before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Repair hold at both corners, with the setup margin of the earlier stages
# Detailed routing can take some 12 ps of hold from a port path that global route left with 5 ps
# (trk0_tdata[6] in the first 666 ps build), and only the routed wires show it.
repair_timing -hold -hold_margin 5 -setup_margin 30 {*}$::repair_options

# Find the new cells
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "route eco: [llength $added] hold buffers added"

if {[llength $added] > 0} {
  # Legalize the new cells, then find the cells that made room for them
  global_route -start_incremental
  join_bands route_eco
  detailed_placement
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  puts "route eco: [llength $moved] cells moved to make room"

  # Route again every net of a new or moved cell
  set nets [dict create]
  foreach inst [concat $added $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $report_dir/10_eco.congestion
  puts "route eco: [dict size $nets] nets routed again"
  set drc_report $report_dir/10_eco.drc
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  lassign [read_violations $drc_report] violations marked
} else {
  set violations 0
}
puts "route eco: $violations violations left"
set count [open $report_dir/10_eco.violations w]
puts $count $violations
close $count

# Save before extraction, which drops the router's patches
save_stage 10_eco 1

# Extract once and annotate both corners from the same SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/10_eco.spef
read_spef -corner ss $flow_dir/10_eco.spef
read_spef -corner ff $flow_dir/10_eco.spef
report_stage 10_eco
