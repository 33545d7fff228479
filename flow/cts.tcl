# Clock tree

source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/bands.tcl
open_stage 7_place 0
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# Build both trees with bounded skew
# Without a bound the builder spends skew on setup. 30 ps keeps the port registers inside
# what sign-off allows around the mean arrival.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -no_inverters \
  -max_skew 30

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

# Repair setup at SS and hold at FF, both corners loaded
# A 5 ps hold margin covers what a block loses against its own timing at the top.
join_bands cts
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves
repair_timing -hold -hold_margin 5 -skip_cell_moves
join_bands cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_cts
save_stage 8_cts
