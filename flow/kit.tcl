# Kit views

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# Read the technology, the three Vt flavours and the bank macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef

# Read the slow corner, standard cells first so that they set the units
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x28.lib

# Stage files
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set sdc_file $::env(SDC_FILE)

# Bar the weak cells, which crowd pins, and the flops with no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHLx* *DLLx* *ICGx*}

# Open the previous stage's database with its constraints
proc open_stage {name} {
  global flow_dir sdc_file platform
  read_db $flow_dir/$name.odb
  read_sdc $sdc_file
  source $platform/setRC.tcl
}

# Save a stage's database, and its DEF where another tool reads it
proc save_stage {name {with_def 0}} {
  global flow_dir
  write_db $flow_dir/$name.odb
  if {$with_def} {
    write_def $flow_dir/$name.def
  }
}
