rtl/vtx_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/vtx_sync.sv
rtl/vtx_clock_gate.sv
rtl/vtx_reset_sync.sv
rtl/vtx_apb.sv
rtl/vtx_cfg_cdc.sv
