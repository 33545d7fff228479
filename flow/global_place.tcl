# Global placement

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 4_scan_swap
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread to 70% locally against the 63% start, timing and congestion driven
global_placement -timing_driven -routability_driven -density 0.70

estimate_parasitics -placement
report_wns > $report_dir/5_global_place.wns
report_tns >> $report_dir/5_global_place.wns
save_stage 5_global_place
