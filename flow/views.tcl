# Hand-off views

set corner $::env(VIEW_CORNER)
if {$corner ni {ss ff}} {
  error "views: VIEW_CORNER must be ss or ff, not $corner"
}
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set flow_dir $::env(FLOW_DIR)
set view_dir $flow_dir/views
file mkdir $view_dir
set design inverurie_vtx

# Read the technology, the three Vt flavours and the bank macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef

# Read this corner's libraries alone
# With both corners loaded, a model written for the fast corner takes the slow corner's
# clock-to-output. The bank's one typical view serves both.
set tag [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib*]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib*]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x28.lib

# Open the routed and filled layout
read_db $flow_dir/11_final.odb
source $platform/setRC.tcl

# Write the abstract and the netlist without fill and taps
# Both are written ahead of extraction, which drops the router's patches.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: abstract written"
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical_only $master
      }
    }
  }
  write_verilog -remove_cells $physical_only $view_dir/$design.v
  puts "views: netlist written"
}

# Extract the routed layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef
puts "views: parasitics of $corner written"

# Read the functional constraints on the built tree, holding back the input drivers
# The top drives every port with its own cells and tree, so the model must not count a
# driver of the block's SDC into its arcs. The held calls are made again before the SDC is written.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set held_drivers {}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
puts "views: [llength $held_drivers] driving cell calls held back"

# Read the parasitics again, since the SDC sets the output loads after them
read_spef $view_dir/${design}_$corner.spef

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "views: timing model of $corner written"

# Write the constraints as the block was timed, drivers included
if {$corner eq "ss"} {
  foreach call $held_drivers {
    set_driving_cell {*}$call
  }
  write_sdc $view_dir/$design.sdc
  puts "views: constraints written"
}
