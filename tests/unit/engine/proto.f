rtl/vtx_pkg.sv
tb/models/icg_model.sv
rtl/vtx_clock_gate.sv
rtl/vtx_recip.sv
rtl/vtx_proto_recip.sv
rtl/vtx_delay.sv
rtl/vtx_mul.sv
rtl/vtx_proto_mul.sv
rtl/vtx_proto.sv
