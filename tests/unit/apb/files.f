rtl/vtx_pkg.sv
tb/models/icg_model.sv
rtl/vtx_sync.sv
rtl/vtx_clock_gate.sv
rtl/vtx_reset_sync.sv
rtl/vtx_apb.sv
rtl/vtx_cfg_cdc.sv
