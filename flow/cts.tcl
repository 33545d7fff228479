# Clock tree

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/bands.tcl
open_stage 7_spares 0
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports, so that none meets logic straight from the pin
buffer_ports -inputs -outputs

# Take the banks' clock pins off clk
# The tree builder would put the banks on a macro tree of their own, clocked well apart
# from the lane registers. They are hung on the register tree once it stands.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set pin [$inst findITerm clk]
    lappend bank_pins $pin
    $pin disconnect
  }
}
puts "cts: [llength $bank_pins] bank clock pins taken off clk"

# Build the clock gates from LVT ICGx2
# The wrapper's RVT ICGx1 drove its subtree slowly at SS, which made the gated branches late and the tree 125 ps deeper.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts: $swapped clock gates built from [$gate_master getName]"
detailed_placement

# Build both trees from LVT buffers
# The tree builder's reserve for routing takes up the whole skew bound, so the early branches are padded below.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  {*}$::tree_options

# Find the buffer input above a clock net, empty at a port or a gate
proc tree_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm A] getNet]
}

# Tell whether a clock net reaches the clk port through buffers alone
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set net [tree_parent $net]
    if {$net eq ""} {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# Hang each bank two levels above the leaf of its nearest ungated register, through a buffer of its own
# The bank's inputs need 50 ps of hold at every corner. Taking its clock off ahead of the
# lane registers that drive it lets the tree cover part of that, and hold repair the rest.
# The buffer keeps the bank's 25 fF pin and its wire off the upper tree net.
set bank_tap_levels 2
set bank_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set die [$block getDieArea]
set core_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ne "NULL"} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $net]
    }
  }
}
set bank_index 0
foreach pin $bank_pins {
  set location [$pin getAvgXY]
  set pin_x [lindex $location 1]
  set pin_y [lindex $location 2]
  set ranked [lsort -integer -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $pin_x) + abs([lindex $register 1] - $pin_y)}] [lindex $register 2]
  }]]
  set tap ""
  foreach entry $ranked {
    set leaf [lindex $entry 1]
    if {[llength [$leaf getBTerms]] > 0 || ![ungated $leaf]} {
      continue
    }
    set tap $leaf
    for {set level 0} {$level < $bank_tap_levels} {incr level} {
      set parent [tree_parent $tap]
      if {$parent eq "" || [llength [$parent getBTerms]] > 0} {
        break
      }
      set tap $parent
    }
    break
  }
  if {$tap eq ""} {
    error "cts: no ungated register leaf for [[$pin getInst] getName]"
  }

  # Put the bank's buffer just inside its pin edge
  set buffer [odb::dbInst_create $block $bank_buffer bank_clock_buffer_$bank_index]
  set net [odb::dbNet_create $block bank_clock_$bank_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $pin connect $net
  if {$pin_x < $core_middle} {
    set buffer_x [expr {$pin_x + 2 * $dbu}]
  } else {
    set buffer_x [expr {$pin_x - 3 * $dbu}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] on [$tap getName] through [$buffer getName], [format %.1f [expr {[lindex $entry 0] / double($dbu)}]] um from its nearest leaf register"
  incr bank_index
}

# Read the constraints again, with the port budgets on the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 8_cts_built

# Find the earliest and latest register below each tree cell, into the caller's spans
proc tree_span {net arrivals} {
  upvar 1 spans spans
  set low ""
  set high ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set below [uplevel 1 [list tree_span [$output getNet] $arrivals]]
      if {$below eq ""} {
        continue
      }
      dict set spans $name $below
      lassign $below first last
    } elseif {[dict exists $arrivals $name]} {
      set first [dict get $arrivals $name]
      set last $first
    } else {
      continue
    }
    if {$low eq "" || $first < $low} {
      set low $first
    }
    if {$high eq "" || $last > $high} {
      set high $last
    }
  }
  if {$low eq ""} {
    return ""
  }
  return [list $low $high]
}

# Put a buffer ahead of the highest tree cells whose registers all arrive early
proc pad_early {net latest window step} {
  upvar 1 spans spans block block dbu dbu pad_buffer pad_buffer
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $spans $name]} {
      continue
    }
    lassign [dict get $spans $name] low high
    if {$low >= $latest - $window} {
      continue
    }
    if {$high + $step <= $latest} {
      set pin [[$iterm getMTerm] getName]
      set box [$inst getBBox]
      insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins "$name/$pin"] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name clock_pad -net_name clock_pad_net
      [[$inst findITerm $pin] getNet] setSigType CLOCK
      incr added
    } else {
      set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
      incr added [uplevel 1 [list pad_early [$output getNet] $latest $window $step]]
    }
  }
  return $added
}

# Delay the early parts of the clk tree until its registers lie within about 30 ps at SS
# The tree builder balances a gate's pin as a register, so lanes and gated branches ended up to 65 ps apart.
# A part is padded only where its latest register stays 25 ps, a pad buffer's delay at SS, ahead of the tree's latest.
set pad_buffer BUFx2_ASAP7_75t_L
set padded 0
if {[info commands ::clock_arrival::sinks] eq ""} {
  error "cts: the SDC's helper lists no clock sinks, so the early parts of the tree cannot be found"
}
for {set round 1} {$round <= 6} {incr round} {
  set arrivals [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks clk] ss] {
    dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $time
  }
  set spans [dict create]
  set root [[$block findBTerm clk] getNet]
  lassign [tree_span $root $arrivals] earliest latest
  set added [pad_early $root $latest 30.0 25.0]
  incr padded $added
  puts [format "cts: pad round %d, registers %.1f to %.1f ps, %d cells delayed" $round $earliest $latest $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $padded pad buffers in the clk tree"

# Read the constraints again, with the port budgets on the padded tree
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 8_cts_padded

# Repair setup at SS and hold at FF, both corners loaded
# Setup keeps 30 ps in hand toward the routed margin of 35 ps. A 5 ps hold margin covers what a block loses against its own timing at the top.
# Hold repair keeps that setup margin too: without it, some 6,900 hold buffers landed on the
# ends of setup-critical paths, and routed setup fell to +26 ps (run r21a).
join_bands cts
detailed_placement
estimate_parasitics -placement
repair_design_all 10
repair_timing -setup -setup_margin 30 {*}$::repair_options
repair_timing -hold -hold_margin 5 -setup_margin 30 {*}$::repair_options
# Find the nets that hold a constant: tie outputs, and outputs of gates whose inputs all hold one
proc constant_nets {} {
  set block [ord::get_db_block]
  set constant {}
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [$net getName]
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [$net getName]
      }
    }
    if {![llength $inputs]} {
      if {[string match TIE* [$master getName]]} {
        foreach net $outputs {
          dict set constant $net 1
        }
      }
      continue
    }
    lappend gates [list $inputs $outputs]
  }
  set changed 1
  while {$changed} {
    set changed 0
    set left {}
    foreach gate $gates {
      lassign $gate inputs outputs
      set all 1
      foreach net $inputs {
        if {![dict exists $constant $net]} {
          set all 0
          break
        }
      }
      if {$all} {
        foreach net $outputs {
          dict set constant $net 1
        }
        set changed 1
      } else {
        lappend left $gate
      }
    }
    set gates $left
  }
  return [dict keys $constant]
}

# Buffer the long nets that hold a constant, next to their driver
# Repair sees no slew on a constant net, but sign-off does: a full adder with all its inputs
# tied drove 91 um of wire with a 990 ps edge.
set buffered 0
foreach name [constant_nets] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set fanout [expr {[llength [$net getITerms]] - 1}]
  if {$span <= 20 && $fanout <= 4} {
    continue
  }
  set box [[$driver getInst] getBBox]
  insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name constant_buffer -net_name constant_net
  incr buffered
}
puts "cts: $buffered long constant nets buffered"

join_bands cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts
save_stage 8_cts
