# Synthesis for gatesyn

# Take the design and folders from the Makefile
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, standard cells first so that they set the units
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x28.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Keep registers to scan-swappable flops
# Every flop must be DFFHQNx1 to x3, which the layout swaps for SDFHx1 to x3 of the same
# pin order and output polarity. DFFHQx4 and the falling-edge, set/reset and latch cells
# have no scan twin. The weak x1p/xp cells are left out to ease routing.
set_dont_use {*DFFHQx4_* *DFFLQ* *DFFASRHQN* *DHLx* *DLLx* *SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {*ICGx2* *ICGx3* *ICGx4* *ICGx5* *ICGx6* *ICGx8*}

# Keep every register of the text, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for per-unit cell counts and placement by unit
set_keep_hierarchy -in_place {vtx_lane vtx_reduce vtx_accum vtx_proto vtx_seq vtx_seq_const vtx_merger vtx_out vtx_apb vtx_cfg_cdc vtx_link_rx vtx_bank vtx_reset_sync}

set parameters {}
if {[info exists ::env(SYNTH_LANES)] && $::env(SYNTH_LANES) ne ""} {
  lappend parameters -parameter LANES=$::env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Write the inner stages too when the equivalence check asks for them
set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  set stages [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort medium {*}$stages

report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/synth.v
