rtl/vtx_pkg.sv
tb/models/icg_model.sv
rtl/vtx_clock_gate.sv
rtl/vtx_prefix_adder.sv
rtl/vtx_accum.sv
