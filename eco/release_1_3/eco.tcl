# Metal-only ECO of release 1.3: the capped flag and revision 2 of ID
#
# Reads release 1.2's routed database and connects spare cells of that release, as the plan's
# section on the ECO sets out. It adds, moves and resizes no cell. Each pin is found by its
# instance and pin names, and each existing signal as the net on a named pin, so a repair
# buffer ahead of that pin changes nothing. The wires of every net whose pins change are
# taken up, and those nets are routed again, globally and then in detail.

source $::env(FLOW_SCRIPTS)/corners.tcl
set base $::env(ECO_BASE)
set base_chains $::env(ECO_BASE_CHAINS)
set ::clock_tree_built 1
read_db $base
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells, pins and nets by name
proc inst {name} {
  set found [[ord::get_db_block] findInst $name]
  if {$found eq "NULL"} {
    error "eco: no instance $name"
  }
  return $found
}
proc pin {name pin_name} {
  set iterm [[inst $name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin_name"
  }
  return $iterm
}
proc net_on {name pin_name} {
  set net [[pin $name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin_name is on no net"
  }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every net whose pins change is routed again
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  touch $net
  return $net
}
# Move one pin onto a net, from the net that it was on (a spare's tie net, say)
# The spares' tie nets stay do-not-touch for the spares that the ECO leaves alone
proc connect {name pin_name net} {
  set iterm [pin $name $pin_name]
  set old [$iterm getNet]
  touch $old
  set held {}
  foreach each [list $old $net] {
    if {$each ne "NULL" && [$each isDoNotTouch]} {
      $each setDoNotTouch 0
      lappend held $each
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach each $held {
    $each setDoNotTouch 1
  }
  touch $net
}
# A spare that the ECO takes must be unused: its outputs open, its inputs on its group's tie
proc take_spare {name} {
  set cell [inst $name]
  if {![string match spare_* $name]} {
    error "eco: $name is no spare"
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "eco: spare $name is already in use"
    }
  }
  $cell setDoNotTouch 0
  puts "eco: takes $name [[$cell getMaster] getName] at [lmap v [centre $cell] {format %.2f [expr {$v / 1000.0}]}]"
  return $cell
}
proc output_net {name pin_name net_name} {
  set net [new_net $net_name]
  [pin $name $pin_name] connect $net
  return $net
}

# The net of a buffer tree nearest a point: from a root net through its buffers, the branch
# with a load nearest the point, so that a new load joins the tree where it stands
proc nearest_branch {root x y} {
  set best $root
  set best_distance -1
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        set output [$load findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
        continue
      }
      lassign [centre $load] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# The clock leaf net nearest a point among the clock pins of registers on a given gate's tree
proc nearest_clock_leaf {gate x y} {
  set root [net_on $gate GCLK]
  set best NULL
  set best_distance -1
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
        continue
      }
      if {![string match SDFH* $master] || [string match spare_* [$load getName]]} {
        continue
      }
      lassign [centre $load] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $net $load]
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no register on the tree of $gate"
  }
  return $best
}

# Scan: the spare flop stands in its chain just ahead of a chain flop on its own clock leaf,
# taking that flop's scan input and scan enable, and feeding that flop's scan input
proc stitch {spare neighbour} {
  global chain_order
  set name [string map {\\ ""} [$neighbour getName]]
  set index [lsearch -exact -index 1 $chain_order $name]
  if {$index < 0} {
    error "eco: $name is on no chain"
  }
  set chain [lindex $chain_order $index 0]
  set scan_in [[$neighbour findITerm SI] getNet]
  connect $spare SE [[$neighbour findITerm SE] getNet]
  connect $spare SI $scan_in
  set out [[pin $spare QN] getNet]
  touch $scan_in
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $out
  touch $out
  set chain_order [linsert $chain_order $index [list $chain $spare]]
  puts "eco: $spare stitched into chain $chain ahead of $name"
}

# The chains as release 1.2 stitched them, from scan input to scan output
set chain_order {}
set chains [open $base_chains]
foreach line [split [read $chains] \n] {
  if {[llength $line] == 2} {
    lappend chain_order $line
  }
}
close $chains

# Timing at the points that the change touches, at both corners
proc report_points {tag} {
  global report_dir
  set out [open $report_dir/eco_points.txt a]
  foreach {label pin_name} {
    "nx_last"            {u_seq.nx_last$_DFFE_PP_/D}
    "emit_beat[53]"      {u_out.emit_beat[53]$_DFFE_PP_/D}
    "read_q[8]"          {u_apb.read_q[8]$_SDFF_PP0_/D}
    "read_q[9]"          {u_apb.read_q[9]$_SDFF_PP0_/D}
    "ev_capped"          {spare_c05r01_ff0/D}
    "header0[53]"        {spare_c11r00_ff0/D}
    "ev_capped scan-in"  {spare_c05r01_ff0/SI}
    "header0[53] scan-in" {spare_c11r00_ff0/SI}
    "chain 8 next"       {u_seq.ev_sweep_cycles[10]$_DFF_P_/SI}
    "chain 14 next"      {u_out.header0[52]$_DFFE_PP_/SI}
  } {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] == 0} {
      continue
    }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    set setup [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    set path [find_timing_paths -to $pins -path_delay min -group_path_count 1]
    set hold [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "none"}]
    puts $out [format "%-7s %-20s setup %s ps, hold %s ps (both corners)" $tag $label $setup $hold]
  }
  close $out
}
# Release 1.2's timing at those points, on its own extracted wires, in a session of its own,
# since extraction drops the router's patches from the database in memory
if {[info exists ::env(ECO_BEFORE)] && $::env(ECO_BEFORE)} {
  file mkdir $report_dir
  file delete $report_dir/eco_points.txt
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_dir/base.spef
  read_spef -corner ss $flow_dir/base.spef
  read_spef -corner ff $flow_dir/base.spef
  report_points before
  exit
}

global_route -start_incremental

# Capped flag in the sequencer, group spare_c05r01
# capped = not (T <= S) = not ((s31 and not t31) or lower terms), where the lower terms are
# the AND on pins B2 and B3 of nx_last's AO332
set group spare_c05r01
foreach kind {nor aoi ff0 inv0 buf} {
  take_spare ${group}_$kind
}
connect ${group}_nor A [net_on {u_seq.stop_temperature[31]$_DFF_P_} QN]
connect ${group}_nor B [net_on u_seq._2223_ Y]
set top_term [output_net ${group}_nor Y eco_capped_top]
connect ${group}_aoi A1 [net_on u_seq._3322_ B2]
connect ${group}_aoi A2 [net_on u_seq._3322_ B3]
connect ${group}_aoi B $top_term
set capped_d [output_net ${group}_aoi Y eco_capped_d]
lassign [centre [inst ${group}_ff0]] fx fy
lassign [nearest_clock_leaf u_seq.u_result_gate.u_icg $fx $fy] result_leaf result_neighbour
connect ${group}_ff0 CLK $result_leaf
connect ${group}_ff0 D $capped_d
set capped_n [output_net ${group}_ff0 QN eco_capped_n]
stitch ${group}_ff0 $result_neighbour
connect ${group}_inv0 A $capped_n
set capped_p [output_net ${group}_inv0 Y eco_capped_p]
connect ${group}_buf A $capped_p
set capped [output_net ${group}_buf Y eco_capped]

# Header bit 53 and its beat in the assembler, group spare_c11r00
# header0[53] loads capped on take; the HEADER0 beat's bit 53 is the old next value (0 in that
# beat) or advance and phase HEADER0 and header0[53]
set group spare_c11r00
foreach kind {mux ff0 inv1 nand inv0 oai} {
  take_spare ${group}_$kind
}
set take [net_on u_out._08803_ B2]
set take_n [net_on u_out._08803_ A1]
set header_leaf [net_on {u_out.header0[52]$_DFFE_PP_} CLK]
connect ${group}_mux A1 $take
connect ${group}_mux A2 $capped
connect ${group}_mux B1 $take_n
set header_d [output_net ${group}_mux Y eco_header_d]
connect ${group}_ff0 CLK $header_leaf
connect ${group}_ff0 D $header_d
set header_n [output_net ${group}_ff0 QN eco_header_n]
stitch ${group}_ff0 [inst {u_out.header0[52]$_DFFE_PP_}]
connect ${group}_inv1 A $header_n
set header [output_net ${group}_inv1 Y eco_header]
connect ${group}_mux B2 $header
set advance [net_on u_out._07749_ B1]
connect ${group}_nand A $advance
connect ${group}_nand B $header
set lead_n [output_net ${group}_nand Y eco_beat_lead_n]
set old_next [net_on u_out._07749_ Y]
connect ${group}_inv0 A $old_next
set old_next_n [output_net ${group}_inv0 Y eco_beat_old_n]
lassign [centre [inst ${group}_oai]] ox oy
set not_header0 [nearest_branch [net_on u_out._07390_ Y] $ox $oy]
connect ${group}_oai A1 $not_header0
connect ${group}_oai A2 $lead_n
connect ${group}_oai B $old_next_n
set beat_d [output_net ${group}_oai Y eco_beat_d]
connect {u_out.emit_beat[53]$_DFFE_PP_} D $beat_d

# ID revision 2: bit 8 loses the ID decode, bit 9 gains it
set group spare_c06r00
take_spare ${group}_xor
set id_decode [net_on u_apb._1149_ B]
connect u_apb._1149_ B [net_on ${group}_tie L]
connect ${group}_xor A $id_decode
connect ${group}_xor B [net_on u_apb._1157_ Y]
set bit9_term [output_net ${group}_xor Y eco_id_bit9]
connect u_apb._1158_ C $bit9_term

# Take up the changed nets' wires and route them again
set rerouted 0
foreach net $touched {
  if {[$net isSpecial]} {
    error "eco: [$net getName] is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $touched] nets changed, $rerouted of them had wires"
global_route -end_incremental -congestion_report_file $report_dir/eco_groute.congestion -allow_congestion
estimate_parasitics -global_routing
report_points groute

set drc_report $report_dir/eco_route.drc
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all {violation type} [read [open $drc_report]]]
}
puts "eco: $violations router violations"
set out [open $report_dir/eco_route.violations w]
puts $out $violations
close $out

# Write the ECO's database, DEF and netlist, and the chains as they now stand
write_db $flow_dir/11_final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
set out [open $report_dir/scan_chains.txt w]
foreach entry $chain_order {
  puts $out $entry
}
close $out
set out [open $report_dir/eco_nets.txt w]
foreach net $touched {
  puts $out [$net getName]
}
close $out

# Timing after the change, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/eco.spef
read_spef -corner ss $flow_dir/eco.spef
read_spef -corner ff $flow_dir/eco.spef
report_points routed
report_checks -through [get_nets {eco_capped eco_beat_d eco_header_d eco_capped_d eco_id_bit9}] \
  -path_delay max -scenes ss -format full -fields {fanout cap slew} -digits 1 > $report_dir/eco_paths.txt
report_stage eco
puts "eco: written to $flow_dir"
