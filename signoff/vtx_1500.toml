# Inverurie-VTX sign-off configuration of the 1.5 GHz speed grade
# The same layout, modes, ports, crossings and faults as signoff/vtx.toml, judged at 666 ps, the
# period at which the layout is built; the constraints take it from VTX_CLK_PERIOD_PS.
include = "signoff/vtx_1500.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Power at this grade's clock: the bench takes the first period it is given
[power]
workload = "test=workload +period_ns=0.666"

[[mode]]
name = "func"
sdc = ["constraints/vtx.sdc"]
vars = { VTX_CLK_PERIOD_PS = "666" }

[[mode]]
name = "shift"
sdc = ["constraints/vtx.sdc"]
vars = { VTX_CLK_PERIOD_PS = "666" }

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "outside pins, asserted and released through two-flop synchronizers on their own clocks"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_request*", "u_cfg_cdc.status_ack*"]
reason = "four-phase request and acknowledge from pclk into two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.config_ack*", "u_cfg_cdc.ask*", "u_cfg_cdc.status_request*", "u_cfg_cdc.status_blocked*"]
reason = "acknowledge, request for a configuration, status request and the core-in-reset level from clk into two-flop synchronizers on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.config_hold*", "u_cfg_cdc.status_hold*"]
reason = "holding registers without reset, loaded before the request rises and copied once the synchronized request arrives"

# Test controls
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held by case analysis in each mode and changed only between modes"

# Scan ports in functional use: a fifth of the period, as for the shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.133]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.133]

# Scan ports in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Functional ports in shift keep their functional budgets
[[timing.port]]
name = "trk*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Lane clock gates: idle windows before and after an event, with edge probes bound into the gate cells
[[extra_bench]]
top = "vtx_gate_tb"
files = [
  "tb/models/fakeram7_64x28.sv",
  "tb/models/ICGx1_ASAP7_75t_R.sv",
  "tb/vtx_tb_track_link.sv",
  "tb/vtx_tb_apb.sv",
  "tests/extra/vtx_gate_probe.sv",
  "tests/extra/vtx_gate_tb.sv",
]
plusargs = ["+case=tiny_a", "+case=two_vertex"]

# Tc test within one LSB of M2 of its bound, on the lane clock gate bench's whole-result compare
[[extra_bench]]
top = "vtx_gate_tb"
files = [
  "tb/models/fakeram7_64x28.sv",
  "tb/models/ICGx1_ASAP7_75t_R.sv",
  "tb/vtx_tb_track_link.sv",
  "tb/vtx_tb_apb.sv",
  "tests/extra/vtx_gate_probe.sv",
  "tests/extra/vtx_gate_tb.sv",
]
plusargs = ["+case=tc_bound"]

# Faults of release 1.3's capped flag and ID: each must fail the testbench, which passes without it
[[fault]]
patch = "tests/faults/capped_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/capped_at_stop.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/header_bit_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/beat_bit_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_one.patch"
fails = "bench"
