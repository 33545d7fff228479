# Hold repair in scan shift

# Time the tree in shift mode, where the resets are timed inputs on their clocks and the
# scan enable is held on. The functional constraints bound the reset wires with false hold
# paths, so their hold at the synchronizers is only seen here.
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
