# Cursa-EVB, narrow revision: the specification's limits, unchanged from the base
kind = "block"
kit = "ihp-sg13g2"
# Ceiling on synthesized logic cells: twice the planned 88,000 (trial synthesis
# at OPEN_WINDOWS = 2; the first estimate of 32,000 was corrected by it)
cells = 176000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: core and AXI4-Lite at speed in func and capture, both at 20 MHz in shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture"]
period_ns = 16.6334
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Ports: drive and load everywhere, delays by interface
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ch_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["fc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["ro_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# Bench figures: readout rate, merge rate and first-hit latency
[[goal]]
figure = "bench_readout_words_per_kcycle"
min = 250

[[goal]]
figure = "bench_merge_hits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_first_hit_cycles"
max = 13

# Outline at RTL freeze: the bounding box of the L that puts the frozen
# netlist at 50% utilization (3140 by 1900 um, 600 by 200 um notch)
[[goal]]
figure = "die_area_um2"
max = 5966000
