rtl/vtx_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/vtx_clock_gate.sv
rtl/vtx_recip.sv
rtl/vtx_proto_recip.sv
rtl/vtx_delay.sv
rtl/vtx_mul.sv
rtl/vtx_proto_mul.sv
rtl/vtx_proto.sv
