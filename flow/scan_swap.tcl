# Scan flop swap

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Swap each DFFHQN for the SDFH of the same size and Vt
# Both have only QN, so the data pins keep their polarity. SE joins scan_en here and SI
# stays open until the chains are stitched by location after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] other flops left: $kept"
if {[llength $kept]} {
  error "scan swap: flops without a scan twin: $kept"
}

global_connect
report_design_area
save_stage 4_scan_swap 1
