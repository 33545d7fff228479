# Placed timing report

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 7_place
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Report slack at the slow corner, ideal clocks, before the tree
report_worst_slack -max -digits 1 > $report_dir/7_place.slack
report_tns -digits 1 >> $report_dir/7_place.slack
report_worst_slack -min -digits 1 >> $report_dir/7_place.slack
report_checks -path_delay max -group_path_count 20 -format full -fields {fanout cap slew} -digits 1 \
  > $report_dir/7_place.paths
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -format end -digits 1 \
  > $report_dir/7_place.failing

# Report the accumulator loop: read select and entries back into the entries
report_checks -path_delay max -from [get_cells u_accum.*] -to [get_cells u_accum.g_entry*] \
  -format full -fields {fanout cap slew} -digits 1 > $report_dir/7_place.accum
report_design_area > $report_dir/7_place.area
