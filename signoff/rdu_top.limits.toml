kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each plane store macro counts 4 mW
[power]
macro_mw.fakeregfile_128x64 = 4.0

# crossings and asynchronous inputs are bound to one compute period
[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# sequencer, west edge: 65% of the period outside
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# flags, south edge
[[timing.port]]
name = "flag_*"
modes = ["func"]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# plane stream and AHB-Lite, north edge, on fab_clk
[[timing.port]]
name = "plane_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and latency, from the workload run's FIGURE lines
[[goal]]
figure = "bench_element_updates_per_cycle"
min = 1024

[[goal]]
figure = "bench_step_latency_cycles"
max = 14

# outline at RTL freeze: 426.8 x 453.6 um, the tile array with its west, north and south bands
[[goal]]
figure = "die_area_um2"
max = 195000
