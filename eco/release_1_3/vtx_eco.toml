# Inverurie-VTX sign-off configuration of release 1.3
# Release 1.3: the metal-only ECO of release 1.2's routed layout, judged against the patched RTL
include = "signoff/vtx.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only change: release 1.2's cells, fill and places, its pins and their order, its outline and ports stay; only spares are wired in"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
# The ECO's plan changes 32 nets (eco_nets.txt of the ECO stage); sign-off counted 33 on the first
# trial, one more than the script's list. The bound leaves a few nets for the router's own detours
# and would catch an ECO that rerouted a region.

[[mode]]
name = "func"
sdc = ["constraints/vtx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vtx.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["build/eco/src/tb/models/fakeram7_64x28.sv"]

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
from = ["u_cfg_cdc.config_ack*", "u_cfg_cdc.ask*", "u_cfg_cdc.status_request*"]
reason = "acknowledge, request for a configuration and status request from clk into two-flop synchronizers on pclk"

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
input_ns = [0.0, 0.14]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.14]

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
  "build/eco/src/tb/models/fakeram7_64x28.sv",
  "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv",
  "build/eco/src/tb/vtx_tb_track_link.sv",
  "build/eco/src/tb/vtx_tb_apb.sv",
  "build/eco/src/tests/extra/vtx_gate_probe.sv",
  "build/eco/src/tests/extra/vtx_gate_tb.sv",
]
plusargs = ["+case=tiny_a +cases=build/eco/src/tests/cases", "+case=two_vertex +cases=build/eco/src/tests/cases"]

# Tc test within one LSB of M2 of its bound, on the lane clock gate bench's whole-result compare
[[extra_bench]]
top = "vtx_gate_tb"
files = [
  "build/eco/src/tb/models/fakeram7_64x28.sv",
  "build/eco/src/tb/models/ICGx1_ASAP7_75t_R.sv",
  "build/eco/src/tb/vtx_tb_track_link.sv",
  "build/eco/src/tb/vtx_tb_apb.sv",
  "build/eco/src/tests/extra/vtx_gate_probe.sv",
  "build/eco/src/tests/extra/vtx_gate_tb.sv",
]
plusargs = ["+case=tc_bound +cases=build/eco/src/tests/cases"]

# Faults in the patched sources: each must fail the testbench, which passes without it
[[fault]]
patch = "eco/faults/capped_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/capped_at_stop.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/header_bit_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/beat_bit_dropped.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/revision_one.patch"
fails = "bench"
