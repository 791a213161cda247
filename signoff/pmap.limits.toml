# PMAP top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                           # twice the top logic's estimate of 30,000 cells

[limits]
ir_drop_pct = 2.0                       # the top's share of 3% per rail; the slice has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.025]

# Any other clock of the functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.010, 0.025]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Ports, functional mode
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "plot_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# Every port in every mode; a quarter of the period where no entry above applies
[[timing.port]]
name = "*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput of the workload run
[[goal]]
figure = "bench_spread_detections_per_kcycle"
min = 3960

[[goal]]
figure = "bench_burst_detections_per_lane_kcycle"
min = 990

# Outline at RTL freeze: four slices at 60% utilization, three channels and the spine, 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 148691
