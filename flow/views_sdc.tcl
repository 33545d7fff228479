# Hand-off constraints of one mode

# Each functional grade is the functional mode at its own period
set mode $::env(VIEW_MODE)
set grades {func_1500 {func 666} func_1410 {func 709} shift {shift 666}}
if {![dict exists $grades $mode]} {
  error "views: VIEW_MODE must be one of [dict keys $grades], not $mode"
}
lassign [dict get $grades $mode] sdc_mode period
source $::env(FLOW_SCRIPTS)/kit.tcl
set view_dir $flow_dir/views
file mkdir $view_dir
set design inverurie_vtx
set sdc_out $view_dir/${design}_$mode.sdc

# Read the routed netlist
read_verilog $flow_dir/final.v
link_design $design

# Read the block's constraints in this mode with ideal clocks, holding back the input drivers
# Ideal clocks make every port delay a number from the clock edge at the port, where the
# block's own SDC counts it from a register picked on the built tree. The top drives every
# port with its own cells, and a driver in the hand-off SDC would name the slow library and
# enter each arc of a timing model written from it.
set ::env(SIGNOFF_MODE) $sdc_mode
set ::env(VTX_CLK_PERIOD_PS) $period
set ::clock_tree_built 0
set held_drivers 0
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
  incr ::held_drivers
}
read_sdc $sdc_file
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
puts "views: $mode constraints read, $held_drivers driving cell calls held back"

# Mark the clocks as propagated, since the block comes with its tree
set_propagated_clock [all_clocks]

# Write the constraints as plain commands and numbers
write_sdc -no_timestamp $sdc_out.body
set body [read [set channel [open $sdc_out.body]]]
close $channel
file delete $sdc_out.body
set channel [open $sdc_out w]
puts $channel "# Inverurie-VTX constraints, $sdc_mode mode, core clock period $period ps in the functional mode"
puts $channel "# Written by flow/views_sdc.tcl from constraints/vtx.sdc, which gives the reason for each exception."
puts $channel "# Times in ps, loads in fF. Port delays count from the clock edge at the port."
puts -nonewline $channel $body
close $channel
puts "views: $mode constraints written to $sdc_out"
