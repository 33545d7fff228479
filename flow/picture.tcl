# Layout picture

# Draw in the window-less GUI, and leave it on every outcome, since an error would keep it open
if {[catch {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x28.lef
  read_def $::env(FLOW_DIR)/final.def
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]

  # Colour the cells by unit, with alternate colours on neighbouring lane bands
  # Names keep the DEF's escaped brackets, which the patterns match with a doubled backslash.
  set units {
    0 {{g_lane\\[0\\]*} {g_lane\\[2\\]*} {g_lane\\[4\\]*}}
    1 {{g_lane\\[1\\]*} {g_lane\\[3\\]*} {g_lane\\[5\\]*}}
    2 {u_accum.* u_reduce_m* u_proto.* u_seq.*}
    3 {g_bank*}
    4 {u_merger.* u_link0.* u_link1.*}
    5 {u_out.*}
    6 {u_apb.* u_cfg_cdc.* u_apb_reset.* u_core_reset.*}
  }
  foreach {group patterns} $units {
    foreach pattern $patterns {
      set count [select -type Inst -name $pattern -highlight $group]
      puts "picture: $pattern, $count cells in colour $group"
      if {$count == 0} {
        error "no cell matches $pattern"
      }
    }
  }

  # Mark the spare-cell groups, each with a label at its centre
  set count [select -type Inst -name spare_* -highlight 7]
  puts "picture: spare_*, $count cells in colour 7"
  if {$count == 0} {
    error "no spare cell"
  }
  set centres {}
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_c\d+r\d+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      dict lappend centres $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  dict for {group points} $centres {
    set xs [lmap {x y} $points {set x}]
    set ys [lmap {x y} $points {set y}]
    set x [expr {[tcl::mathfunc::max {*}$xs] / 2.0 + [tcl::mathfunc::min {*}$xs] / 2.0}]
    set y [expr {[tcl::mathfunc::max {*}$ys] / 2.0 + [tcl::mathfunc::min {*}$ys] / 2.0}]
    add_label -position [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -anchor center -color white -size 10 "+"
  }

  # Leave out the routing, fill and taps, and keep the banks' pin layers and the blockages
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Misc/Scale bar" visible false

  # Name the lane bands, the spine and the keep-out where the layout puts them
  proc label_at {box text {colour black}} {
    global dbu
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color $colour -size 14 $text
  }
  set die [$block getDieArea]
  set spine_west 0
  set spine_east [$die xMax]
  foreach region [$block getRegions] {
    if {![regexp {^lane_(\d)$} [$region getName] -> lane]} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    label_at $box "lane $lane"
    if {$lane < 3} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
  add_label -position [list [expr {($spine_west + $spine_east) / 2.0 / $dbu}] [expr {[$die yMax] * 0.92 / $dbu}]] \
    -anchor center -color black -size 14 "spine"
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] == [$die xMax] && [[$blockage getBBox] yMax] == [$die yMax]} {
      label_at [$blockage getBBox] "keep-out" white
    }
  }

  # Name each interface beside the middle of its pins, outside the edge they stand on
  set spans {}
  foreach term [$block getBTerms] {
    switch -glob -- [$term getName] {
      trk0_* { set group trk0 }
      trk1_* { set group trk1 }
      res_* { set group result }
      apb_* - clk - pclk - rst_n - presetn - test_mode { set group "APB, clocks" }
      default { continue }
    }
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      dict lappend spans $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set gap 0.8
  set die_x [expr {[$die xMax] / double($dbu)}]
  dict for {group coordinates} $spans {
    set xs [lmap {x1 y1 x2 y2} $coordinates {expr {($x1 + $x2) / 2.0 / $dbu}}]
    set ys [lmap {x1 y1 x2 y2} $coordinates {expr {($y1 + $y2) / 2.0 / $dbu}}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    if {$x < $gap} {
      add_label -position [list [expr {-$gap}] $y] -anchor "right center" -color white -size 11 $group
    } elseif {$x > $die_x - $gap} {
      add_label -position [list [expr {$die_x + $gap}] $y] -anchor "left center" -color white -size 11 $group
    } else {
      add_label -position [list $x [expr {-$gap}]] -anchor "top center" -color white -size 11 $group
    }
  }
  add_label -position [list [expr {$die_x * 0.1}] [expr {-$gap}]] -anchor "top center" -color white -size 11 "scan"
  add_label -position [list [expr {$die_x * 0.9}] [expr {-$gap}]] -anchor "top center" -color white -size 11 "scan"

  # Leave room on the west, east and south for the interface names
  gui::fit
  save_image -area [list -16.0 -8.0 [expr {$die_x + 16.0}] [expr {[$die yMax] / double($dbu) + 2.0}]] \
    -width 800 $::env(PICTURE)
  puts "picture: written to $::env(PICTURE)"
} message]} {
  puts "picture: $message"
  exit 1
}
exit
