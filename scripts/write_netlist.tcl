# Netlist from a placed DEF

set platform $::env(PLATFORM_DIR)

# Read the technology, the three Vt flavours and the bank macro
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef

read_def $::env(NETLIST_DEF)

# Leave out the physical cells, which have no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    lappend physical $master
  }
}
set physical [lsort -unique $physical]
puts "netlist: leaving out [join $physical { }]"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist: wrote $::env(NETLIST_OUT)"
