# Scan stitching

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set clk_chains 15
set pclk_chain 15

# Sort the scan flops by clock
proc plain_name {name} {
  return [string map {\\ ""} $name]
}
set domain {}
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain [plain_name [$inst getName]] $clock
    }
  }
}
set flops {clk {} pclk {}}
set by_name {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name [$inst getName]]
  if {![dict exists $domain $name]} {
    error "scan stitch: $name is clocked by neither clk nor pclk"
  }
  dict set by_name $name $inst
}

# Keep each synchronizer's first stage next to its second
# A chain may only run from a first stage straight into its own second stage, so the
# pair is stitched as one item and no chain ends on a first stage.
set items {clk {} pclk {}}
set paired {}
dict for {name inst} $by_name {
  if {[regexp {^(.*\.u_sync[^.]*\.stage)\[0\](.*)$} $name -> head tail]} {
    set partner "$head\[1\]$tail"
    if {![dict exists $by_name $partner]} {
      error "scan stitch: no second stage for $name"
    }
    dict set paired $partner 1
    set item [list $inst [dict get $by_name $partner]]
  } else {
    set item [list $inst]
  }
  dict lappend items [dict get $domain $name] $item
}
foreach clock {clk pclk} {
  set items_of($clock) [lmap item [dict get $items $clock] {
    if {[llength $item] == 1 && [dict exists $paired [plain_name [[lindex $item 0] getName]]]} {
      continue
    }
    set item
  }]
}

# Order items up one half of a strip and down the other, so that both ends are at the south
proc location {item} {
  set box [[lindex $item 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {items} {
  set keyed [lmap item $items { list {*}[location $item] $item }]
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set up [lsort -integer -index 1 [lrange $keyed 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $keyed $half end]]
  return [lmap entry [concat $up $down] { lindex $entry 2 }]
}

# Split the clk flops into strips of equal count from west to east
set chains {}
set keyed [lsort -integer -index 0 [lmap item $items_of(clk) { list {*}[location $item] $item }]]
set count [llength $keyed]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  set strip [lmap entry [lrange $keyed $first $last] { lindex $entry 2 }]
  dict set chains $chain [serpentine $strip]
}
dict set chains $pclk_chain [serpentine $items_of(pclk)]

# Find or make the net on a pin
proc net_of_iterm {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}
proc net_of_port {port} {
  global block
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $term connect $net
  }
  return $net
}

# Take a scan output off its tie cell and give it to the chain's last flop
proc drive_port {port net} {
  global block
  set term [$block findBTerm $port]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $term connect $net
}

# Stitch each chain from scan_in to scan_out
set report [open $report_dir/scan_chains.txt w]
dict for {chain chain_items} $chains {
  set previous [net_of_port "scan_in\[$chain\]"]
  set length 0
  foreach item $chain_items {
    foreach inst $item {
      [$inst findITerm SI] connect $previous
      set previous [net_of_iterm [$inst findITerm QN] "[plain_name [$inst getName]]_scan"]
      puts $report "$chain [plain_name [$inst getName]]"
      incr length
    }
  }
  drive_port "scan_out\[$chain\]" $previous
  puts "scan stitch: chain $chain has $length flops"
}
close $report

save_stage 6_scan_stitch
