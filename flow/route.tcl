# Detailed route

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 9_groute

# Keep the router's wires off M1
# M1 holds the cells' pins, and the router's rules do not see the cells' V0 cuts. A jog on
# M1 from an access point to a via on the next M2 track widens the pin around its V0, which
# the deck flags as V0.M1.AUX.3 (six cuts in run r13). From M2 up, vias land on the pins.
set_routing_layers -signal M2-M7 -clock M4-M7

# Extend the banks' unused output pins on M4 towards the lane
# The bank has no layout, so its 36 nm pin shapes stand alone in the GDS, under the deck's
# 44 nm horizontal width of M4 (M4.W.5). A stub of 48 nm beyond the pin edge gives 84 nm
# of metal, enough for the technology LEF's M4 minimum area of 0.002 um2. The stubs are
# drawn ahead of routing, so that the router routes round them and checks them.
set m4 [[ord::get_db_tech] findLayer M4]
set stubs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] == [$outline xMin]} {
      set end [expr {[$pin xMin] - 36}]
    } elseif {[$pin xMax] == [$outline xMax]} {
      set end [expr {[$pin xMax] + 36}]
    } else {
      error "route: [$inst getName]/[[$iterm getMTerm] getName] is not on the bank's edge"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $m4 ROUTED
    $encoder addPoint [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
    $encoder addITerm $iterm
    $encoder addPoint $end $y
    $encoder end
    incr stubs
  }
}
puts "route: $stubs unused bank pins extended on M4"

# Route from M2 and count what the checker leaves
set drc_report $report_dir/10_route.drc
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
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
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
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
