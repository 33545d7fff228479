# Fill and final views

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 10_eco

# Fill the rows' gaps, next to each flavour with its own implant
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# Tie every supply pin to the two nets, with fill and the buffers of the tree and repair
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

save_stage 11_final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
