rtl/vtx_pkg.sv
rtl/vtx_seq_const.sv
rtl/vtx_seq.sv
