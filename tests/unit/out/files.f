rtl/vtx_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x28.sv
rtl/vtx_sync.sv
rtl/vtx_clock_gate.sv
rtl/vtx_reset_sync.sv
rtl/vtx_mul.sv
rtl/vtx_booth_rows.sv
rtl/vtx_bank.sv
rtl/vtx_out.sv
