# Fill and final views

source $::env(FLOW_SCRIPTS)/corners.tcl
open_stage 10_route

# Fill the rows' gaps in each cell's own flavour
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose

# Tie every supply pin, fill and buffers of the tree and repair included, to the two nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

save_stage 11_final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
