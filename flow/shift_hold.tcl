# Hold repair in scan shift

# Time the tree in shift mode, with the scan enable held on, so that hold on every path from
# one chain's flop to the next is repaired at the shift's own port budgets.
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/bands.tcl
set ::env(SIGNOFF_MODE) shift
open_stage 8_cts
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

repair_timing -hold -hold_margin 5 {*}$::repair_options
join_bands shift_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 8_shift_hold
save_stage 8_shift_hold
