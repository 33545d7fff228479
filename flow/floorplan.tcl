# Floorplan

source $::env(FLOW_SCRIPTS)/kit.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design inverurie_vtx
read_sdc $sdc_file
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.270

# Sum the netlist's area, each flop counted at the size of its scan twin
set cell_area 0.0
set macro_area 0.0
set scan_extra 0.0
set lane_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set extra [expr {([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $extra}]
    set area [expr {$area + $extra}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    if {![dict exists $lane_area $lane]} {
      dict set lane_area $lane 0.0
    }
    dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
  }
}
set cell_area [expr {$cell_area - $scan_extra}]

# Fix the outline that was frozen with the RTL
# The die was sized once from the netlist of run r06 at 63% utilization, as the plan derives.
set width 225.18
set height 150.12
set margin 2.16

# Estimate the taps: one every 50 um in each row, plus one at each end
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set core_width [expr {$width - 2 * $margin}]
set rows [expr {($height - 2 * $margin) / $row_height}]
set tap_area_total [expr {$rows * (ceil($core_width / 50.0) + 2) * $tap_area}]
set utilization [expr {($cell_area + $scan_extra + $macro_area + $tap_area_total) / ($core_width * ($height - 2 * $margin))}]

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: cells %.1f um2 (+%.1f for scan), macros %.1f um2, taps about %.1f um2" \
  $cell_area $scan_extra $macro_area $tap_area_total]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" $width $height \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] [expr {100.0 * $utilization}]]

# Signals stay on M2 to M7, below the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep-out for the process and temperature monitor
set keepout 30.0
set keepout_llx [expr {$width - $keepout}]
set keepout_lly [expr {$height - $keepout}]
proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}
odb::dbBlockage_create $block [to_dbu $keepout_llx] [to_dbu $keepout_lly] [to_dbu $width] [to_dbu $height]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer [to_dbu $keepout_llx] [to_dbu $keepout_lly] [to_dbu $width] [to_dbu $height]
}

# Cut the rows back out of the keep-out, so that no tap, rail or cell lands there
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [to_dbu $keepout_lly] || [$box xMax] <= [to_dbu $keepout_llx]} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set origin_x [$box xMin]
  set origin_y [$box yMin]
  set sites [expr {([to_dbu $keepout_llx] - $origin_x) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
  }
}

# Place the banks at the outer ends of their lanes
# Bank b serves lane b mod 6 in slot b / 6. Lanes 0 to 2 are bands from north to south on
# the west of the spine, lanes 3 to 5 the same on the east. The pins on the macro's left
# edge face the lane, so the west banks are mirrored (MY). The two banks of a lane stand
# one above the other in the middle of its band, or just below the keep-out.
set bank_width 14.63
set bank_height 6.0
set bank_gap 2.16
set band_height [expr {($core_ury - $core_lly) / 3.0}]
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
# Put the banks on the 2.16 um grid where rows (0.27 um) and M4 tracks (0.048 um) meet
# The banks' M4 pins are 0.024 um wide, and off the tracks the router finds no way into them.
set bank_grid 2.16
set bank_step [expr {ceil(($bank_height + $bank_gap) / $bank_grid - 1e-6) * $bank_grid}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "floorplan: cannot tell the bank of [$inst getName]"
  }
  set lane [expr {$bank % 6}]
  set slot [expr {$bank / 6}]
  set band [expr {$lane % 3}]
  set band_top [expr {$core_ury - $band * $band_height}]
  set stack_top [expr {$band_top - ($band_height - 2 * $bank_height - $bank_gap) / 2.0}]
  if {$lane < 3} {
    set x $core_llx
    set orient MY
  } else {
    set x [expr {$core_llx + [snap [expr {$core_urx - $bank_width - $core_llx}] $site_width]}]
    set orient R0
    set stack_top [expr {min($stack_top, $keepout_lly - $bank_gap)}]
  }
  set y [expr {$core_lly + [snap [expr {$stack_top - $bank_height - $core_lly}] $bank_grid] - $slot * $bank_step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Fence each lane into its band
# The lanes take bands between an outer strip, which holds the banks with the merger on the
# west and the output assembler on the east, and the central spine, which is left free for
# the accumulators, reduction roots, prototype unit, sequencer, APB and crossing. The bands
# are exclusive, so that the placer and the legalizer agree on who may stand there. A band is
# sized for 66% use by its lane. The keep-out cuts into the top east band, so the east
# bands are re-divided to give each lane the same area.
set strip 18.0
set lane_utilization 0.66
set lane_width 0.0
dict for {lane area} $lane_area {
  set lane_width [expr {max($lane_width, $area / ($lane_utilization * $band_height))}]
}
set lane_width [snap $lane_width $site_width]
proc fence {name boxes members} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}
set west_llx [expr {$core_llx + [snap $strip $site_width]}]
set west_urx [expr {$west_llx + $lane_width}]
set east_urx [expr {$core_llx + [snap [expr {$core_urx - $strip - $core_llx}] $site_width]}]
set east_llx [expr {$east_urx - $lane_width}]
set intrusion [expr {max(0.0, $east_urx - $keepout_llx) * ($core_ury - $keepout_lly)}]
set east_height [expr {($lane_width * ($core_ury - $core_lly) - $intrusion) / (3.0 * $lane_width)}]
set east_cut_1 [expr {$core_lly + [snap $east_height $row_height]}]
set east_cut_2 [expr {$core_lly + [snap [expr {2 * $east_height}] $row_height]}]
set band_cut_1 [expr {$core_lly + [snap $band_height $row_height]}]
set band_cut_2 [expr {$core_lly + [snap [expr {2 * $band_height}] $row_height]}]
set lane_boxes [dict create \
  0 [list [list $west_llx $band_cut_2 $west_urx $core_ury]] \
  1 [list [list $west_llx $band_cut_1 $west_urx $band_cut_2]] \
  2 [list [list $west_llx $core_lly $west_urx $band_cut_1]] \
  3 [list [list $east_llx $east_cut_2 $east_urx $keepout_lly] [list $east_llx $keepout_lly [expr {min($east_urx, $keepout_llx)}] $core_ury]] \
  4 [list [list $east_llx $east_cut_1 $east_urx $east_cut_2]] \
  5 [list [list $east_llx $core_lly $east_urx $east_cut_1]]]
set lane_members {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict lappend lane_members $lane $inst
  }
}
dict for {lane members} $lane_members {
  fence lane_$lane [dict get $lane_boxes $lane] $members
}
puts [format "floorplan: lane bands %.2f um wide, spine %.2f um" $lane_width [expr {$east_llx - $west_urx}]]

# Put every pin where release 1.2 has it
# The pins keep release 1.2's places, so that an instance can be swapped in place at the top.
# Those places followed the interface sides of the plan: track links on the west, the result
# link on the east below the keep-out, clk at the south centre, each clk chain's scan pins
# under its strip of the core and the rest along the south edge.
set pin_table [open $::env(FLOW_SCRIPTS)/pins.txt]
set placed_pins {}
foreach line [split [read $pin_table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name layer x y pin_width pin_height
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: pin table names $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_width $pin_height] \
    -force_to_die_boundary
  lappend placed_pins $name
}
close $pin_table
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND} && [$term getName] ni $placed_pins} {
    error "floorplan: pin [$term getName] is not in the pin table"
  }
}
puts "floorplan: [llength $placed_pins] pins placed from the pin table"

report_design_area
save_stage 1_floorplan
