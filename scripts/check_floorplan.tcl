# Floorplan and scan check

# Read the stage and the DEF or abstract LEF to check; a miss exits 1, and a check that cannot run exits 2
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed lef}} {
  puts "check: unknown stage $stage"
  exit 2
}
set input_file [expr {$stage eq "lef" ? $::env(CHECK_LEF) : $::env(CHECK_DEF)}]
set flow_scripts [expr {[info exists ::env(CHECK_FLOW_SCRIPTS)] ? $::env(CHECK_FLOW_SCRIPTS) : "flow"}]
set platform $::env(PLATFORM_DIR)
if {![file exists $input_file]} {
  puts "check: no file $input_file"
  exit 2
}

# Targets
set outline_width 225.18
set outline_height 150.12
set starting_utilization_max 0.70
set placed_utilization_max 0.75
set keepout 30.0
set clock_window 0.10
set chain_count 16
set pclk_chain 15
set top_signal_layer M7

set passed 0
set failed 0
proc result {ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $text"
  } else {
    incr failed
    puts "FAIL  $text"
  }
}

# Read the kit's views and the DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef

# Abstract: outline, keep-out, obstructions and pins of the block's LEF
if {$stage eq "lef"} {
  if {[catch {read_lef $input_file} message]} {
    puts "check: cannot read $input_file: $message"
    exit 2
  }
  set master [[ord::get_db] findMaster inverurie_vtx]
  if {$master eq "NULL"} {
    puts "check: $input_file has no macro inverurie_vtx"
    exit 2
  }
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  puts "check: lef, outline [format %.2f $width] x [format %.2f $height] um"
  result [expr {abs($width / $height - 1.5) < 0.01}] "outline is 3:2 ([format %.3f [expr {$width / $height}]])"

  # Sort the obstructions and supply pin shapes by layer
  set keepout_x [expr {[$master getWidth] - round($keepout * $dbu)}]
  set keepout_y [expr {[$master getHeight] - round($keepout * $dbu)}]
  set obstructions {}
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set supply {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  proc inside {point rects} {
    lassign $point x y
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        return 1
      }
    }
    return 0
  }

  # Keep-out: no obstruction on M1 to M7, and on M8 and M9 only within the supply pins
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set pins [expr {[dict exists $supply $layer] ? [dict get $supply $layer] : {}}]
    set intruding {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      set x1 [expr {max($x1, $keepout_x)}]
      set y1 [expr {max($y1, $keepout_y)}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }
      set covered 0
      foreach pin [expr {$layer in {M8 M9} ? $pins : {}}] {
        lassign $pin px1 py1 px2 py2
        if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend intruding [lmap value [list $x1 $y1 $x2 $y2] {expr {$value / double($dbu)}}]
      }
    }
    if {$layer in {M8 M9}} {
      result [expr {[llength $intruding] == 0}] "keep-out obstructed on $layer only by the supply pins ([lrange $intruding 0 2])"
    } else {
      result [expr {[llength $intruding] == 0}] "keep-out free of obstructions on $layer ([lrange $intruding 0 2])"
    }

    # Sample the outline outside the keep-out on a 1 um grid, which must be obstructed throughout
    set open 0
    for {set x [expr {$dbu / 2}]} {$x < [$master getWidth]} {incr x $dbu} {
      for {set y [expr {$dbu / 2}]} {$y < [$master getHeight]} {incr y $dbu} {
        if {$x > $keepout_x && $y > $keepout_y} {
          continue
        }
        if {![inside [list $x $y] $rects]} {
          incr open
        }
      }
    }
    result [expr {$open == 0}] "outline outside the keep-out obstructed on $layer ($open open points)"
  }
  foreach layer {M8 M9} {
    result [dict exists $supply $layer] "supply pins on $layer"
  }

  # Pins by interface and edge
  proc pin_side {term} {
    global master
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box xMin] <= 0} { return west }
        if {[$box xMax] >= [$master getWidth]} { return east }
        if {[$box yMin] <= 0} { return south }
        if {[$box yMax] >= [$master getHeight]} { return north }
      }
    }
    return none
  }
  set misplaced {}
  set high_pins {}
  set keepout_pins {}
  set signal_pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$term getName]
    switch -glob -- $name {
      trk* { set want west }
      res_* { set want east }
      default { set want south }
    }
    set side [pin_side $term]
    if {$side ne $want} {
      lappend misplaced "$name ($side)"
    }
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
          lappend high_pins $name
        }
        if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
          lappend keepout_pins $name
        }
      }
    }
  }
  puts "check: $signal_pins signal pins"
  result [expr {$signal_pins > 0 && [llength $misplaced] == 0}] "track pins west, result pins east, the rest south ([llength $misplaced] off: [lrange $misplaced 0 4])"
  result [expr {[llength $high_pins] == 0}] "signal pins on $top_signal_layer or below ([lrange $high_pins 0 4])"
  result [expr {[llength $keepout_pins] == 0}] "no pin in the keep-out ([lrange $keepout_pins 0 4])"
  set clock_term [$master findMTerm clk]
  set clock_box [lindex [[lindex [$clock_term getMPins] 0] getGeometry] 0]
  set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - [$master getWidth] / 2.0) / [$master getWidth]}]
  result [expr {[pin_side $clock_term] eq "south" && $clock_offset <= $clock_window}] \
    "clk at the south centre ([format %.1f [expr {100 * $clock_offset}]]% of the width off)"

  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
if {[catch {read_def $input_file} message]} {
  puts "check: cannot read $input_file: $message"
  exit 2
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
puts "check: $stage, die [format %.2f $width] x [format %.2f $height] um"

# Outline: 3:2, as frozen with the RTL
result [expr {abs($width / $height - 1.5) < 0.01}] "die is 3:2 ([format %.3f [expr {$width / $height}]])"
result [expr {abs($width - $outline_width) < 0.005 && abs($height - $outline_height) < 0.005}] \
  "die is the frozen outline of $outline_width x $outline_height um"

# Utilization over the whole core, keep-out included, as sign-off counts it
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$used / $core_area}]
# The outline was sized at 63% for the netlist of the RTL freeze. Later RTL starts higher in
# the same outline, and is held below 70% so that the placed design stays within 75%.
if {$stage eq "floorplan"} {
  result [expr {$utilization <= $starting_utilization_max}] \
    "starting utilization [format %.1f [expr {100 * $utilization}]]% at most [expr {100 * $starting_utilization_max}]%"
} else {
  result [expr {$utilization <= $placed_utilization_max}] \
    "placed utilization [format %.1f [expr {100 * $utilization}]]% at most [expr {100 * $placed_utilization_max}]%"
}

# Keep-out: no cell, a placement blockage and routing blockages on M1 to M7
set keepout_llx [expr {[$die xMax] - round($keepout * $dbu)}]
set keepout_lly [expr {[$die yMax] - round($keepout * $dbu)}]
proc overlaps_keepout {box} {
  global keepout_llx keepout_lly
  return [expr {[$box xMax] > $keepout_llx && [$box yMax] > $keepout_lly}]
}
proc covers_keepout {box} {
  global keepout_llx keepout_lly die
  return [expr {[$box xMin] <= $keepout_llx && [$box yMin] <= $keepout_lly && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]}]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
result [expr {[llength $intruders] == 0}] "keep-out holds no cell ([llength $intruders] found: [lrange $intruders 0 4])"
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers_keepout [$blockage getBBox]]} {
    set placement_blocked 1
  }
}
result $placement_blocked "keep-out has a placement blockage"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers_keepout $box] && [$box getTechLayer] ne "NULL"} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  result [expr {$layer in $blocked_layers}] "keep-out has a routing blockage on $layer"
}

# Pins by interface and edge
proc pin_side {term} {
  global die
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
  }
  return none
}
set misplaced {}
set high_pins {}
set keepout_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[string match VDD* $name] || [string match VSS* $name]} {
    continue
  }
  switch -glob -- $name {
    trk* { set want west }
    res_* { set want east }
    default { set want south }
  }
  set side [pin_side $term]
  if {$side ne $want} {
    lappend misplaced "$name ($side)"
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
        lappend high_pins $name
      }
      if {[overlaps_keepout $box]} {
        lappend keepout_pins $name
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "track pins west, result pins east, the rest south ([llength $misplaced] off: [lrange $misplaced 0 4])"
result [expr {[llength $high_pins] == 0}] "signal pins on $top_signal_layer or below ([lrange $high_pins 0 4])"
result [expr {[llength $keepout_pins] == 0}] "no pin in the keep-out ([lrange $keepout_pins 0 4])"
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
result [expr {[pin_side [$block findBTerm clk]] eq "south" && $clock_offset <= $clock_window}] \
  "clk at the south centre ([format %.1f [expr {100 * $clock_offset}]]% of the width off)"

# Banks: at the outer end of their lane, pins facing it, on the row grid
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  incr banks
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    result 0 "bank number of $name"
    continue
  }
  set lane [expr {$bank % 6}]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west [expr {$centre < ([$die xMin] + [$die xMax]) / 2.0}]
  set want_west [expr {$lane < 3}]
  set want_orient [expr {$lane < 3 ? "MY" : "R0"}]
  set orient [$inst getOrient]
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  result [expr {$west == $want_west && $orient eq $want_orient && $on_grid && $inside && [$inst isFixed]}] \
    "bank $bank of lane $lane on the [expr {$want_west ? "west" : "east"}] edge, $want_orient, fixed on the grid (got $orient)"
}
result [expr {$banks == 12}] "twelve banks ($banks)"

# Routing layers: every setting in the flow stops at M7
set settings 0
set wrong {}
foreach script [glob -nocomplain $flow_scripts/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {line low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} $text] {
    incr settings
    if {$high ne $top_signal_layer || [string range $low 1 end] < 1} {
      lappend wrong "$script: $low-$high"
    }
  }
  foreach {line low high} [regexp -all -inline {set_routing_layers[^\n]*-clock\s+(M\d)-(M\d)} $text] {
    if {[string range $high 1 end] > [string range $top_signal_layer 1 end]} {
      lappend wrong "$script: clock $low-$high"
    }
  }
}
result [expr {$settings > 0 && [llength $wrong] == 0}] "flow routes signals on M1 to $top_signal_layer ($settings settings; [join $wrong {, }])"
set high_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  # Decode the wire: each segment and via names its layer (a via its lower one)
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
      lappend high_wires [$net getName]
      break
    }
  }
}
result [expr {[llength $high_wires] == 0}] "no signal wire above $top_signal_layer ([lrange $high_wires 0 4])"

if {$stage eq "placed"} {
  # Scan chains, traced back from each scan output through buffers
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return $term
      }
    }
    return NULL
  }
  proc through_buffers {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
        return $driver
      }
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
        return $driver
      }
      set input [[$driver getInst] findITerm A]
      set net [$input getNet]
    }
    return NULL
  }
  # Remember each clock net's source, since thousands of flops share one net
  proc clock_of {inst} {
    global clock_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      return none
    }
    set key [$net getName]
    if {![info exists clock_of_net($key)]} {
      set clock_of_net($key) [trace_clock $net]
    }
    return $clock_of_net($key)
  }
  proc trace_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      if {$net eq "NULL"} {
        return none
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return none
      }
      if {[string match *dbBTerm* $driver]} {
        return [$driver getName]
      }
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$cell findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        return none
      }
    }
    return none
  }

  set in_chain {}
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set term [$block findBTerm "scan_out\[$chain\]"]
    set clocks {}
    set length 0
    set ok 1
    set note ""
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    set last_flop ""
    while {1} {
      if {$net eq "NULL"} {
        set ok 0
        set note "open net"
        break
      }
      set driver [through_buffers $net]
      if {$driver eq "NULL"} {
        set ok 0
        set note "no driver"
        break
      }
      if {[string match *dbBTerm* $driver]} {
        if {[$driver getName] ne "scan_in\[$chain\]"} {
          set ok 0
          set note "starts at [$driver getName]"
        }
        break
      }
      set flop [$driver getInst]
      if {![string match SDFH* [[$flop getMaster] getName]] || [$driver getMTerm] eq "NULL" || [[$driver getMTerm] getName] ne "QN"} {
        set ok 0
        set note "driven by [$flop getName]"
        break
      }
      set name [string map {\\ ""} [$flop getName]]
      if {$last_flop eq ""} {
        set last_flop $name
      }
      if {[dict exists $in_chain $name]} {
        set ok 0
        set note "$name stands twice"
        break
      }
      dict set in_chain $name $chain
      dict set clocks [clock_of $flop] 1
      incr length
      set net [[$flop findITerm SI] getNet]
    }
    set want [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
    result [expr {$ok && [dict keys $clocks] eq [list $want]}] \
      "chain $chain: $length flops from scan_in to scan_out, clocks [dict keys $clocks] (want $want) $note"
    result [expr {$last_flop ne "" && ![regexp {\.u_sync[^.]*\.stage\[0\]} $last_flop]}] \
      "chain $chain does not end on a synchronizer's first stage ($last_flop)"
    if {$chain != $pclk_chain} {
      lappend lengths $length
    }
  }
  # Spare flops stand outside the chains until an ECO uses one
  set scan_flops 0
  set spare_in_chain {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_* $name]} {
      if {[dict exists $in_chain $name]} {
        lappend spare_in_chain $name
      }
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set scan_flops [expr {$scan_flops + [llength $spare_in_chain]}]
  set plain_flops 0
  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
      incr plain_flops
    }
  }
  result [expr {[dict size $in_chain] == $scan_flops && $plain_flops == 0}] \
    "every flop is a scan flop in a chain ([dict size $in_chain] of $scan_flops stitched, $plain_flops plain)"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr {$longest <= 1.05 * $shortest}] "clk chains balanced within 5% ($shortest to $longest)"

  # Spare-cell groups: count and mix, reach, keep-out and banks, tied inputs, open outputs,
  # clock pins off the tree and flops off the chains
  set group_mix {
    ff0 SDFHx1_ASAP7_75t_R ff1 SDFHx1_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R
    inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R aoi AOI21x1_ASAP7_75t_R oai OAI21x1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R
  }
  set spare_share_min 0.008
  set spare_share_max 0.015
  set spare_reach_max 15.0
  set groups {}
  set logic_cells {}
  set spare_cells 0
  set bad_mix {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(spare_c\d+r\d+)_(\w+)$} $name -> group kind]} {
      incr spare_cells
      if {![dict exists $group_mix $kind] || [dict get $group_mix $kind] ne $master} {
        lappend bad_mix $name
      }
      dict lappend groups $group $inst
      continue
    }
    if {[string match spare_* $name]} {
      lappend bad_mix $name
      continue
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    lappend logic_cells $inst
  }
  set kinds [expr {[llength $group_mix] / 2}]
  dict for {group members} $groups {
    if {[llength $members] != $kinds} {
      lappend bad_mix "$group ([llength $members] cells)"
    }
  }
  set share [expr {[llength $logic_cells] ? double($spare_cells) / [llength $logic_cells] : 0.0}]
  result [expr {[dict size $groups] > 0 && [llength $bad_mix] == 0}] \
    "spares: [dict size $groups] groups of the planned $kinds cells ([llength $bad_mix] off: [lrange $bad_mix 0 3])"
  result [expr {$share >= $spare_share_min && $share <= $spare_share_max}] \
    [format "spares: %d cells, %.2f%% of %d logic cells (%.1f%% to %.1f%%)" $spare_cells [expr {100 * $share}] \
      [llength $logic_cells] [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]

  # Reach: each logic cell's distance to the centre of the nearest group, on a bucket grid
  set centres {}
  dict for {group members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend centres [list $group [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  }
  set farthest 0.0
  set farthest_cell none
  if {[llength $centres] > 0} {
    foreach inst $logic_cells {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set nearest -1
      foreach centre $centres {
        set d [expr {hypot([lindex $centre 1] - $x, [lindex $centre 2] - $y)}]
        if {$nearest < 0 || $d < $nearest} {
          set nearest $d
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [string map {\\ ""} [$inst getName]]
      }
    }
  }
  result [expr {[llength $centres] > 0 && [um $farthest] <= $spare_reach_max}] \
    [format "spares: every logic cell within %.1f um of a group (farthest %.1f um, %s)" \
      $spare_reach_max [um $farthest] $farthest_cell]

  # Place: out of the keep-out and off the banks
  set misplaced {}
  set bank_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend bank_boxes [$inst getBBox]
    }
  }
  dict for {group members} $groups {
    foreach inst $members {
      set box [$inst getBBox]
      if {![$inst isPlaced] || [overlaps_keepout $box]} {
        lappend misplaced [$inst getName]
        continue
      }
      foreach bank $bank_boxes {
        if {[$box xMin] < [$bank xMax] && [$box xMax] > [$bank xMin] && [$box yMin] < [$bank yMax] && [$box yMax] > [$bank yMin]} {
          lappend misplaced [$inst getName]
        }
      }
    }
  }
  result [expr {[llength $misplaced] == 0}] "spares: none in the keep-out or on a bank ([lrange $misplaced 0 3])"

  # Wiring: inputs on the group's tie cell, outputs open, clock pins off every clock net;
  # a spare that an ECO has taken (its flop in a chain, or its output in use) is left out
  set untied {}
  set driving {}
  set clocked {}
  set used {}
  dict for {group members} $groups {
    set tie_net NULL
    foreach inst $members {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        set tie_net [[$inst findITerm L] getNet]
      }
    }
    foreach inst $members {
      set name [string map {\\ ""} [$inst getName]]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        continue
      }
      set output_used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set output_used 1
        }
      }
      if {$output_used || $name in $spare_in_chain} {
        lappend used $name
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$tie_net eq "NULL" || $net ne $tie_net} {
          lappend untied "$name/[$mterm getName]"
          if {[$mterm getName] eq "CLK" && $net ne "NULL" && [clock_of $inst] ne "none"} {
            lappend clocked $name
          }
        }
      }
    }
  }
  result [expr {[llength $untied] == 0}] \
    "spares: every input of an unused spare on its group's tie cell ([llength $untied] off: [lrange $untied 0 3])"
  result [expr {[llength $clocked] == 0}] \
    "spares: no unused spare flop on a clock ([llength $clocked] found: [lrange $clocked 0 3])"
  # The spares that an ECO takes, one name a line (CHECK_SPARES_TAKEN); none in the base layout
  set taken {}
  if {[info exists ::env(CHECK_SPARES_TAKEN)]} {
    set channel [open $::env(CHECK_SPARES_TAKEN)]
    foreach line [split [read $channel] "\n"] {
      if {[string trim $line] ne ""} {
        lappend taken [string trim $line]
      }
    }
    close $channel
    if {[llength $taken] == 0} {
      result 0 "spares: the list of spares taken, $::env(CHECK_SPARES_TAKEN), is empty"
    }
  }
  set used [lsort $used]
  set taken [lsort $taken]
  result [expr {$used eq $taken}] \
    "spares: the spares in use are those taken ([llength $used] in use, [llength $taken] taken; in use: [lrange $used 0 5])"
  set taken_flops [lsort [lsearch -all -inline $taken *_ff*]]
  result [expr {[lsort $spare_in_chain] eq $taken_flops}] \
    "spares: the spare flops in chains are the flops taken ([llength $spare_in_chain] in chains: $spare_in_chain)"
  puts "check: spares in use: [llength $used] ([join $used {, }])"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
