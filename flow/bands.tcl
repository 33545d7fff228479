# Lane bands for cells added after placement

# Give every cell the lane band that it stands in
# New buffers join no group, and the legalizer would drag a lane's resized or reused
# cells back to their own group's band, far from the path that they serve.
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

proc join_bands {stage} {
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
  puts "$stage: $joined cells joined the band they stand in, $left left their own"
}
