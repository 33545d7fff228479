rtl/vtx_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/vtx_clock_gate.sv
rtl/vtx_seq_const.sv
rtl/vtx_seq.sv
