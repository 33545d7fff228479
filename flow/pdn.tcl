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
# carries it in; its straps are the block's supply pins. M8 straps every 3.0 um pass
# over every bank, and M9 straps every 10.8 um put straps of both nets over each bank
# column. The M8 straps stay under 1.0 um wide, which would double their spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 0.54 -pitch 3.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6-M7 and M8-M9 cuts apart: the default via arrays break the deck's cut spacing there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid
# Each bank draws about 7.7 mA a net. M5 straps every 1.08 um take every M4 pin stripe,
# and M6 and M7 straps over the bank carry the current straight up to the core's M8
# straps, so that no core strap below M8 has to take a bank's whole current sideways.
# The grid keeps to the bank's outline: with a halo, the core grid was cut around it and
# an M6 strap was added under the keep-out, where global routing then overflowed (run r13).
define_pdn_grid -name banks -macro -cells fakeram7_64x28 -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid banks -layer M7 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen
save_stage 3_pdn
