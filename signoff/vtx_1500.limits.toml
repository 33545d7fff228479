# Inverurie-VTX sign-off limits of the 1.5 GHz speed grade, from the block specification
# The same limits as the 1.41 GHz grade, but for the core clock in functional mode
kind = "block"
kit = "asap7"

# ceiling on synthesized cells: twice the planned 88,000 placed cells,
# because synthesis settings alone move the count by half
cells = 176000

# this block's half of the chip's 3% per rail; the correlator's grid above keeps the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x28 = 1.5

# core clock, functional: 1.5 GHz, so that 23 instances carry 1 MHz of events
# (a 33,800-cycle event takes 22.5 us of a 23 us share)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

# core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# APB clock, every mode
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# track links; ready returns over the same distance
[[timing.port]]
name = "trk*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# result link; the event builder is adjacent
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB, on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every port in every mode: drive and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# twelve 64x28 track banks
[[goal]]
figure = "macro_area_um2"
min = 1053.3
max = 1053.4

# sweep length (384 / 6) x prototypes, at one and at 16 prototypes
[[goal]]
figure = "bench_sweep_cycles_1"
min = 64
max = 64

[[goal]]
figure = "bench_sweep_cycles_16"
min = 1024
max = 1024

# last accumulate to first Gibbs weight of the next sweep
[[goal]]
figure = "bench_turnaround_cycles"
max = 32

# a 32-sweep event inside its 24 us share
[[goal]]
figure = "bench_event_cycles_32"
max = 33800

# outline fixed at RTL freeze: a 3:2 die at 63% starting utilization
[[goal]]
figure = "die_area_um2"
min = 33803
max = 33805

[[goal]]
figure = "die_width_um"
min = 225.17
max = 225.19

[[goal]]
figure = "die_height_um"
min = 150.11
max = 150.13
