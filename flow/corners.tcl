# Kit views at two corners

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the technology, the three Vt flavours and the bank macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef

# Read the slow and the fast corner
# The bank has one typical view, which serves both; the SDC doubles its derate.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib*]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib*]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib*]
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib*]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

# Stage files
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set sdc_file $::env(SDC_FILE)

# Read the layout tool's own options for the tree and repair, where it has a hook
set ::tree_options {}
set ::repair_options {}
set ::groute_setup_options {}
set ::repair_design_options {}
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
  source $::env(LAYOUT_OPTIONS)
}

# Bar the weak cells, which crowd pins, and the flops with no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHLx* *DLLx* *ICGx*}

# Open the previous stage's database with its constraints
# Behind the tree the port budgets count from the registers' mean clock arrival, so the
# constraints are read with the tree marked as built and every clock propagated.
proc open_stage {name {tree_built 1}} {
  global flow_dir sdc_file platform
  set ::clock_tree_built $tree_built
  read_db $flow_dir/$name.odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_sdc $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Save a stage's database, and its DEF where another tool reads it
proc save_stage {name {with_def 0}} {
  global flow_dir
  write_db $flow_dir/$name.odb
  if {$with_def} {
    write_def $flow_dir/$name.def
  }
}

# Report slack at each corner, the worst paths and the clock trees
proc report_stage {name} {
  global report_dir
  set slack $report_dir/$name.slack
  report_worst_slack -max -digits 1 > $slack
  report_tns -max -digits 1 >> $slack
  report_worst_slack -min -digits 1 >> $slack
  report_tns -min -digits 1 >> $slack
  foreach corner {ss ff} {
    puts "$name: slack at $corner"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1 >> $slack
  }
  report_checks -path_delay max -scenes ss -group_path_count 10 -format full -fields {fanout cap slew} \
    -digits 1 > $report_dir/$name.setup
  report_checks -path_delay max -scenes ss -slack_max 0 -group_path_count 1000 -format end -digits 1 \
    > $report_dir/$name.failing
  report_checks -path_delay min -scenes ff -group_path_count 10 -format full -fields {fanout cap slew} \
    -digits 1 > $report_dir/$name.hold
  set clocks $report_dir/$name.clock
  report_clock_skew -scenes ss -digits 1 > $clocks
  report_clock_latency -scenes ss -digits 1 >> $clocks
  report_clock_skew -scenes ff -digits 1 >> $clocks
  report_clock_latency -scenes ff -digits 1 >> $clocks
  report_design_area > $report_dir/$name.area

  # Clock arrival at each corner: registers, and the banks that are hung ahead of them
  # These are the sinks that the SDC's port budgets count from; clock gates are left out.
  # The helper that the SDC sources lists them.
  set out [open $clocks a]
  if {[info commands ::clock_arrival::sinks] eq ""} {
    puts $out "clock arrival per register: the SDC's helper has no list of sinks in this tool"
    close $out
    return
  }
  dict for {corner pins} [::clock_arrival::sinks clk] {
    set registers {}
    set banks {}
    dict for {pin time} $pins {
      if {[get_property [$pin instance] ref_name] eq "fakeram7_64x28"} {
        lappend banks $time
      } else {
        lappend registers $time
      }
    }
    foreach kind {registers banks} {
      set times [lsort -real [set $kind]]
      if {![llength $times]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "clk %s: %d %s, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
        [llength $times] $kind [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
  close $out
}

# Repair slew, capacitance and fanout, the scan enable and test mode trees included
# Case analysis holds both ports constant, which hides their trees' slew from repair, yet
# sign-off holds them to the limits: an INVx4 there drove 31 buffers with a 330 ps edge.
proc repair_design_all {margin} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $margin {*}$::repair_design_options
  set value [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}]
  set_case_analysis $value $test_ports
}

# Buffer every input pin that repair left meeting logic
proc buffer_input_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} {
      continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name port_buffer -net_name port_net
    incr buffered
  }
  puts "ports: $buffered input pins buffered again"
}

# Count the violations in the router's report, and name the signal nets that they touch
proc read_violations {report_file} {
  set count 0
  set names {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] \n] {
      if {[string match "violation type*" [string trim $line]]} {
        incr count
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
    close $report
  }
  return [list $count [lsort -unique $names]]
}
