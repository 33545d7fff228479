# Spare-cell groups for a metal-only ECO
#
# The plan's floorplan section derives the group, the count and the pitch. Each group is one
# set of the cells below, put in the free sites nearest a planned point after detailed
# placement and before the clock tree, so that placement, and the slack measured on it, are
# unchanged. Every input of a group is tied to the group's own tie-low cell, every output is
# left open, and the flops' clock pins are tied too, so that the tree builder sees no spare.
# The spares are placed after the scan chains are stitched, which keeps them off the chains.

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 7_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# One group: two scan flops of the design's own kind, the gates of a small compare, select
# or count step, a 2:1 select as AND-OR (the kit has no multiplexer cell; with one of the
# inverters on the select it is a 2:1 multiplexer), and a buffer. All are RVT, the kit's
# lowest-leakage flavour, and of unit drive, which the flow's cell filter admits.
set group_cells {
  ff0  SDFHx1_ASAP7_75t_R
  ff1  SDFHx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor  NOR2x1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  aoi  AOI21x1_ASAP7_75t_R
  oai  OAI21x1_ASAP7_75t_R
  xor  XOR2x1_ASAP7_75t_R
  mux  AO22x1_ASAP7_75t_R
  buf  BUFx2_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R

# Planned points: a 12 x 9 grid over the core, so that every point of the core lies within
# half a diagonal (12.3 um) of a point; points in the keep-out move out of it
set columns 12
set rows 9
# Clearance of a spare cell from a bank's outline and from the keep-out
set bank_clearance 1.0
set keepout_clearance 1.0
# Largest distance from a planned point to a spare cell of its group, and the wider one
# tried where the rows near a point are full
set search_radius 10.0
set wide_search_radius 14.0

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set die [$block getDieArea]
set keepout_box {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$keepout_box eq ""} {
  error "spares: no keep-out blockage found"
}

# Areas where no spare may stand: the keep-out and the banks, each with its clearance
set barred {}
lassign $keepout_box kx1 ky1 kx2 ky2
set clear [expr {round($keepout_clearance * $dbu)}]
lappend barred [list [expr {$kx1 - $clear}] [expr {$ky1 - $clear}] $kx2 $ky2]
set clear [expr {round($bank_clearance * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend barred [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
      [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
}
proc barred_at {x1 y1 x2 y2} {
  global barred
  foreach box $barred {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# Rows by their lower edge, each with its sorted list of occupied spans
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_at [$box yMin] $row
  dict set occupied [$box yMin] {}
}
set row_height [[lindex [dict values $row_at] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - ([$box yMin] - $core_lly) % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $occupied $y]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach y [dict keys $occupied] {
  dict set occupied $y [lsort -integer -index 0 [dict get $occupied $y]]
}

# The free span of a row nearest to x that holds a cell of the given width: the cell's left
# edge, or "" where the row has no such span within the search radius
proc nearest_in_row {y x0 width radius} {
  global occupied row_at dbu
  set row [dict get $row_at $y]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set best ""
  set best_cost 0
  set left [$box xMin]
  foreach span [concat [dict get $occupied $y] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span span_start span_end
    set right [expr {min($span_start, [$box xMax])}]
    if {$right - $left >= $width} {
      # Try the place nearest x0 that the span and the site grid allow, then the places flush
      # with a band's edge, since a cell may not stand partly inside a band
      set wanted [list [expr {$x0 - $width / 2}]]
      foreach edge $::band_edges {
        lappend wanted $edge [expr {$edge - $width}]
      }
      foreach x $wanted {
        set x [expr {max($left, min($x, $right - $width))}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        if {$x + $width > $right} {
          set x [expr {$origin + (($right - $width - $origin) / $site) * $site}]
        }
        if {$x < $left || [barred_at $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
            || [straddles_band $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $x0)}]
        if {$best eq "" || $cost < $best_cost} {
          set best $x
          set best_cost $cost
        }
      }
    }
    set left [expr {max($left, $span_end)}]
  }
  if {$best ne "" && $best_cost > $radius * $dbu} {
    return ""
  }
  return $best
}

proc occupy {y x1 x2} {
  global occupied
  dict set occupied $y [lsort -integer -index 0 [concat [dict get $occupied $y] [list [list $x1 $x2]]]]
}

# The lane band that a point stands in, for the spares to join its group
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

# Left and right edges of the lane bands
set band_edges {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend band_edges [$boundary xMin] [$boundary xMax]
  }
}
set band_edges [lsort -integer -unique $band_edges]

# Tell whether a cell would stand partly inside a lane band, which the legalizer rejects
# The legalizer takes a cell as inside a band only when one rectangle of the band holds it whole.
proc straddles_band {x1 y1 x2 y2} {
  foreach region [[ord::get_db_block] getRegions] {
    set overlaps 0
    set inside 0
    foreach boundary [$region getBoundaries] {
      if {$x1 < [$boundary xMax] && $x2 > [$boundary xMin] && $y1 < [$boundary yMax] && $y2 > [$boundary yMin]} {
        set overlaps 1
      }
      if {$x1 >= [$boundary xMin] && $x2 <= [$boundary xMax] && $y1 >= [$boundary yMin] && $y2 <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {$overlaps && !$inside} {
      return 1
    }
  }
  return 0
}

# Put one cell in the free sites nearest the point, on the rows within the search radius,
# outside the barred areas; returns the cell's lower-left corner
proc place_near {inst x0 y0} {
  global occupied row_at row_height search_radius wide_search_radius dbu
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  foreach radius [list $search_radius $wide_search_radius] {
    set best_cost 0
    foreach y [dict keys $row_at] {
      set dy [expr {abs($y + $row_height / 2 - $y0)}]
      if {$dy > $radius * $dbu} {
        continue
      }
      set x [nearest_in_row $y $x0 $width $radius]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $x0) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "spares: no free sites for [$inst getName] within $wide_search_radius um"
  }
  lassign $best x y
  set orient [[dict get $row_at $y] getOrient]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  occupy $y $x [expr {$x + $width}]
  return $best
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set groups 0
set cells 0
set dropped 0
set moved 0
set points {}
set pitch_x [expr {($core_urx - $core_llx) / double($columns)}]
set pitch_y [expr {($core_ury - $core_lly) / double($rows)}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {round($core_llx + ($column + 0.5) * $pitch_x)}]
    set y0 [expr {round($core_lly + ($row + 0.5) * $pitch_y)}]
    # A point in the keep-out moves out across its nearer edge, unless a point already
    # stands within half a pitch of where it would go
    if {$x0 >= $kx1 && $y0 >= $ky1} {
      set inset [expr {round(3.0 * $dbu)}]
      if {$x0 - $kx1 <= $y0 - $ky1} {
        set x0 [expr {$kx1 - $inset}]
      } else {
        set y0 [expr {$ky1 - $inset}]
      }
      set crowded 0
      foreach point $points {
        if {abs([lindex $point 0] - $x0) < $pitch_x / 2 && abs([lindex $point 1] - $y0) < $pitch_y / 2} {
          set crowded 1
        }
      }
      if {$crowded} {
        incr dropped
        continue
      }
      incr moved
    }
    lappend points [list $x0 $y0]
    set prefix [format "spare_c%02dr%02d" $column $row]
    # The tie cell first, then the group, each as near the point as the free sites allow
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
    place_near $tie $x0 $y0
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind master_name} $group_cells {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      place_near $inst $x0 $y0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend members $inst
    }
    # Join each cell to the band that it stands in, so that the legalizer takes it as its own
    # A cell can stand up to the search radius from its point, across the edge of the point's band.
    foreach inst $members {
      [$inst findITerm VDD] connect $vdd
      [$inst findITerm VSS] connect $vss
      $inst setDoNotTouch 1
      set box [$inst getBBox]
      set region [region_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$region ne "NULL"} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
    $tie_net setDoNotTouch 1
    incr groups
    incr cells [llength $members]
  }
}

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] \
      && [[$inst getMaster] getType] eq "CORE"} {
    incr placed
  }
}
puts [format "spares: %d groups of %d cells (%d points moved out of the keep-out, %d dropped), %d cells, %.2f%% of %d placed cells" \
  $groups [expr {[llength $group_cells] / 2 + 1}] $moved $dropped $cells [expr {100.0 * $cells / $placed}] $placed]
puts [format "spares: pitch %.2f x %.2f um" [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
check_placement -verbose

save_stage 7_spares 1
