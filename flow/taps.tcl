# Well taps

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 1_floorplan

# Cut the rows 2 um clear of the banks and put a tap every 25 um and at each row end
# The kit asks for a tap within 30 um of every cell along both wells.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

report_design_area
save_stage 2_taps
