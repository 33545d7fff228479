# Power grid

source $::env(FLOW_SCRIPTS)/kit.tcl
open_stage 2_taps

# Tie every supply pin to the two nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. Vertical M5 straps join the rails and also cross
# the banks' M4 supply pins. M6 and M7 straps spread the current, and the M8 and M9 mesh
# carries it in; its straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6-M7 and M8-M9 cuts apart: the default via arrays break the deck's cut spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the banks through M5 straps of their own
# With the core straps alone, each bank reached M6 through two thin M5 straps and two
# vias a net, and its pins dropped 36 mV (run r12). M5 straps every 1.08 um take every
# M4 pin stripe and meet the core's M6 straps over the bank. M6 stays free of further
# straps, because it is the only horizontal layer over a bank left to signals below M7.
# The grid keeps to the bank's outline: with a halo, the core cut its straps around it and
# added an M6 strap under the keep-out, where global routing then overflowed (run r13).
define_pdn_grid -name banks -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
save_stage 3_pdn
