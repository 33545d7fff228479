# Accumulator loop report

# Read the corner, the routed DEF and its parasitics
set corner $::env(LOOP_CORNER)
set def_file $::env(LOOP_DEF)
set spef_file $::env(LOOP_SPEF)
set out_file $::env(LOOP_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
if {$corner ni {SS FF}} {
  puts "FAIL  unknown corner $corner"
  exit 2
}
foreach file [list $def_file $spef_file] {
  if {![file exists $file]} {
    puts "FAIL  missing $file"
    exit 2
  }
}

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
read_def $def_file

# Time the functional mode with the built tree
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

# Report the loop: read select and entries back into the entries' data pins
# The entries' scan inputs are left out, because the chain that joins them is not the loop.
set from [get_cells u_accum.*]
set to [get_pins u_accum.g_entry*/D]
if {[llength $from] == 0 || [llength $to] == 0} {
  puts "FAIL  no accumulator registers found"
  exit 2
}
set out [open $out_file w]
set period [get_property [get_clocks clk] period]
puts $out "Accumulator loop at $corner, clk period [format %.0f $period] ps, [llength $to] entry data pins, DEF $def_file, SPEF $spef_file"
close $out
set misses 0
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 10 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts "FAIL  no $kind path through the loop at $corner"
    exit 2
  }
  set worst [get_property [lindex $paths 0] slack]
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  if {$worst < 0} {
    incr misses
  }
  puts [format "%s  accumulator loop at %s, %.0f ps: worst %s slack %.1f ps over %d paths" $verdict $corner $period $kind \
    $worst [llength $paths]]
  set out [open $out_file a]
  puts $out [format "worst %s slack %.1f ps" $kind $worst]
  close $out
  report_checks -path_delay $kind -from $from -to $to -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1 >> $out_file
  report_checks -path_delay $kind -from $from -to $to -format full -fields {fanout cap slew} -digits 1 >> $out_file
}
exit [expr {$misses ? 1 : 0}]
