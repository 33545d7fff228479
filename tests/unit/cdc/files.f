rtl/vtx_pkg.sv
rtl/vtx_sync.sv
rtl/vtx_reset_sync.sv
rtl/vtx_cfg_cdc.sv
