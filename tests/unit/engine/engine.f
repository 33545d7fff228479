rtl/vtx_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_64x28.sv
rtl/vtx_clock_gate.sv
rtl/vtx_bank.sv
rtl/vtx_recip.sv
rtl/vtx_mul.sv
rtl/vtx_proto_mul.sv
rtl/vtx_proto_recip.sv
rtl/vtx_booth_rows.sv
rtl/vtx_booth_mul.sv
rtl/vtx_mul_round.sv
rtl/vtx_delay.sv
rtl/vtx_square.sv
rtl/vtx_lane.sv
rtl/vtx_reduce.sv
rtl/vtx_prefix_adder.sv
rtl/vtx_accum.sv
rtl/vtx_proto.sv
rtl/vtx_seq_const.sv
rtl/vtx_seq.sv
