# Detailed placement and repair

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 6_scan_stitch
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the layout tool's own repair options, where it has a hook
set ::repair_options {}
set ::repair_design_options {}
set ::place_opt_config {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

# Buffer long and heavy nets, scan_en included although its ports are under case analysis
estimate_parasitics -placement
repair_design {*}$::repair_design_options

# Give every cell the lane band that it stands in after repair
# New buffers join no group, and repair also reuses a lane's inverters to buffer broadcast
# nets elsewhere. The legalizer would drag both kinds to their own group's band, up to
# 150 um from the path that they were put in for.
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        return $region
      }
    }
  }
  return NULL
}
proc join_bands {} {
  set joined 0
  set left 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      if {$region ne "NULL" && [$group getName] eq [$region getName]} {
        continue
      }
      $group removeInst $inst
      incr left
    }
    if {$region ne "NULL"} {
      [lindex [$region getGroups] 0] addInst $inst
      incr joined
    }
  }
  puts "place: $joined cells joined the band they stand in, $left left their own"
}

# Repair setup against ideal clocks, 10 ps past zero for what legalizing in the bands costs
if {$::place_opt_config ne ""} {
  set_opt_config {*}$::place_opt_config
}
repair_timing -setup -setup_margin 10 {*}$::repair_options
join_bands
detailed_placement
check_placement -verbose

# Clear this stage's repair settings, which the database would carry into the clock tree stage
if {$::place_opt_config ne ""} {
  reset_opt_config {*}[dict keys $::place_opt_config]
}

save_stage 7_place 1
