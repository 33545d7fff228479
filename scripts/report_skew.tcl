# Clock skew report

# Stop with a failure line, so that a check that can't run fails
proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# Read the settings
foreach name {SKEW_DEF SKEW_SPEF SKEW_SDC SKEW_CORNER SKEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set def_file $::env(SKEW_DEF)
set spef_file $::env(SKEW_SPEF)
set sdc_file $::env(SKEW_SDC)
set corner $::env(SKEW_CORNER)
set out_file $::env(SKEW_OUT)
set limit 45.0
if {[info exists ::env(SKEW_LIMIT_PS)] && $::env(SKEW_LIMIT_PS) ne ""} {
  set limit $::env(SKEW_LIMIT_PS)
}
if {![string is double -strict $limit] || $limit <= 0} {
  fail "SKEW_LIMIT_PS is not a time: $limit"
}
if {$corner ni {SS FF}} {
  fail "unknown corner $corner"
}
if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} elseif {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
} else {
  fail "neither PLATFORM_DIR nor FLOW_HOME is set"
}
set lib_dir $platform/lib/NLDM

# Check the inputs
# The word "placement" in place of a SPEF estimates the wires from the placement, as the flow
# does at the tree stage. Any other value must be a file.
set inputs [list $def_file $sdc_file $platform/lef/asap7_tech_1x_201209.lef]
if {$spef_file ne "placement"} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
puts "skew: corner $corner, limit $limit ps"

# Read the kit's views at the one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib*]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x28.lib
puts "skew: reading $def_file"
read_def $def_file

# Time the functional mode with the built tree
puts "skew: reading $sdc_file"
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef_file eq "placement"} {
  puts "skew: estimating wires from the placement"
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  puts "skew: reading $spef_file"
  read_spef $spef_file
}

# Find the clock gate and the port above a clock net
# A net is followed up through buffers, inverters and clock gates. The result is the port that
# drives the tree, "tie" at a tie cell or empty at other logic, and the gates from the register upward.
set block [ord::get_db_block]
set traced [dict create]
proc trace_net {net} {
  global traced
  set key [$net getName]
  if {[dict exists $traced $key]} {
    return [dict get $traced $key]
  }
  set result [list "" {}]
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    set port [lindex $ports 0]
    if {[$port getIoType] eq "INPUT"} {
      set result [list [$port getName] {}]
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        set result [list tie {}]
      } elseif {[string match ICG* $master]} {
        set above [[$inst findITerm CLK] getNet]
        if {$above ne "NULL"} {
          lassign [trace_net $above] root gates
          set result [list $root [linsert $gates 0 [$inst getName]]]
        }
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set inputs [lmap iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else { continue }
        }]
        if {[llength $inputs] == 1} {
          set result [trace_net [[lindex $inputs 0] getNet]]
        }
      }
    }
  }
  dict set traced $key $result
  return $result
}

# Sort every register clock pin by the clock that reaches it
puts "skew: tracing the register clock pins"
set registers {}
set banks {}
set tied 0
set untraced 0
set other_clock 0
set gate_pins [dict create]
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    dict set gate_pins [$inst getName] $pin
    continue
  }
  set net [$iterm getNet]
  set root ""
  set gates {}
  if {$net ne "NULL"} {
    lassign [trace_net $net] root gates
  }
  if {$root eq "tie"} {
    incr tied
  } elseif {$root eq ""} {
    incr untraced
  } elseif {$root ne "clk"} {
    incr other_clock
  } elseif {[$master isBlock]} {
    lappend banks [list $pin $gates]
  } else {
    lappend registers [list $pin $gates]
  }
}
puts "skew: [llength $registers] registers and [llength $banks] banks on clk, $other_clock on other clocks,\
  $tied with a tied clock, $untraced reached through other logic, [dict size $gate_pins] clock gates"
if {[llength $registers] == 0} {
  fail "no register clock pin is reached from clk"
}

# Take the rise arrival at each pin, midway between early and late
# The SDC's derates scale early and late alike, so the midpoint is the arrival without them.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
puts "skew: timing the clock network"
set times {}
set untimed 0
foreach entry $registers {
  lassign $entry pin gates
  set time [latency $pin]
  if {$time eq ""} {
    incr untimed
    continue
  }
  lappend times [list $time [get_full_name $pin] [lindex $gates 0] [llength $gates]]
}
if {[llength $times] == 0} {
  fail "no clk register has a clock arrival"
}
set times [lsort -real -index 0 $times]
set earliest [lindex $times 0 0]
set latest [lindex $times end 0]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
set skew [expr {$latest - $earliest}]

# Group the registers by the clock gate above each
set branches [dict create]
foreach entry $times {
  lassign $entry time name gate levels
  if {$gate eq ""} {
    set gate free
  }
  dict lappend branches $gate $time
  dict set branch_levels $gate $levels
}
set rows {}
dict for {gate values} $branches {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ {*}$values] / $count}]
  set at_gate ""
  set parent ""
  if {$gate ne "free"} {
    set at_gate [latency [dict get $gate_pins $gate]]
    lassign [trace_net [[[$block findInst $gate] findITerm CLK] getNet]] root above
    set parent [expr {[llength $above] ? [lindex $above 0] : "free"}]
  }
  lappend rows [list $average $gate $count $low $high [dict get $branch_levels $gate] $at_gate $parent]
}
set rows [lsort -real -index 0 $rows]

# Write the report
# Names are printed without the layout database's escapes, as the timer prints them.
proc plain {name} {
  return [string map {\\ ""} $name]
}
set out [open $out_file w]
puts $out "Clock skew of clk at $corner, functional mode"
puts $out "layout $def_file"
puts $out "parasitics $spef_file"
puts $out "constraints $sdc_file"
puts $out ""
puts $out "Counted: register clock pins reached from the clk port through buffers, inverters and clock gates."
puts $out "Left out: the banks' clock pins (listed apart), [llength $banks] here; clock gates' own pins, [dict size $gate_pins];"
puts $out "pins on other clocks, $other_clock; pins with a tied clock (spare flops), $tied; pins reached through"
puts $out "other logic than buffers, inverters and clock gates, $untraced; untimed pins, $untimed."
puts $out "Latency: rise arrival at the clock pin, midway between early and late."
puts $out ""
puts $out [format "registers  %d" [llength $times]]
puts $out [format "latency    min %.1f  mean %.1f  max %.1f ps" $earliest $mean $latest]
puts $out [format "skew       %.1f ps (limit %.1f ps)" $skew $limit]
puts $out ""
puts $out "Branches, earliest mean first (levels: clock gates from the register to the tree)"
puts $out [format "%-64s %6s %6s %8s %8s %8s %8s  %s" branch count levels min mean max "at gate" "above"]
foreach row $rows {
  lassign $row average gate count low high levels at_gate parent
  set gate_text [expr {$at_gate eq "" ? "-" : [format %.1f $at_gate]}]
  puts $out [format "%-64s %6d %6d %8.1f %8.1f %8.1f %8s  %s" [plain $gate] $count $levels $low $average $high $gate_text [plain $parent]]
}
puts $out ""
puts $out "Banks"
foreach entry $banks {
  set pin [lindex $entry 0]
  set time [latency $pin]
  set time_text [expr {$time eq "" ? "untimed" : [format "%.1f ps" $time]}]
  puts $out [format "%-64s %s" [get_full_name $pin] $time_text]
}
puts $out ""
puts $out "Ten earliest registers"
foreach entry [lrange $times 0 9] {
  lassign $entry time name gate
  puts $out [format "%8.1f  %-72s %s" $time $name [expr {$gate eq "" ? "free" : [plain $gate]}]]
}
puts $out ""
puts $out "Ten latest registers"
foreach entry [lrange $times end-9 end] {
  lassign $entry time name gate
  puts $out [format "%8.1f  %-72s %s" $time $name [expr {$gate eq "" ? "free" : [plain $gate]}]]
}

# Judge the skew against the limit
if {$skew <= $limit} {
  set verdict [format "PASS  skew %.1f ps <= %.1f ps" $skew $limit]
} else {
  set verdict [format "FAIL  skew %.1f ps > %.1f ps" $skew $limit]
}
puts $out ""
puts $out $verdict
close $out
puts [format "skew: %d registers, latency %.1f to %.1f ps, mean %.1f ps, %d branches, report %s" \
  [llength $times] $earliest $latest $mean [dict size $branches] $out_file]
puts $verdict
exit [expr {$skew <= $limit ? 0 : 1}]
