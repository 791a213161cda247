# PMAP slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000                           # twice the slice's estimate of 35,000 cells at four update lanes

[limits]
ir_drop_pct = 1.0                       # the slice's share of 3% per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.2

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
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

# Outline at RTL freeze: the slice die at 60% utilization
[[goal]]
figure = "die_area_um2"
max = 14187
