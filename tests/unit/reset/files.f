rtl/vtx_sync.sv
rtl/vtx_reset_sync.sv
