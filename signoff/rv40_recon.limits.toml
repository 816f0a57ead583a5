# RV40 reconstruction block, base revision: limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# About 32,000 cells planned; twice that is the ceiling
cells = 64000

[limits]
ir_drop_pct = 2

# Signals on Metal1 to Metal5, grid up to TopMetal1, TopMetal2 is the chip's
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, 133 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.2]

# APB clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Syntax input, 40% of the period outside
[[timing.port]]
name = ["syn_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Reference input, 45%
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Pixel output, 40%
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# APB and interrupt, 50% of the APB period
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Sustained worst-case workload: 800 cycles an MB, the figure for 6 interpolator lanes, held at every width
[[goal]]
figure = "bench_mb_cycles"
max = 800

# Outline fixed at RTL freeze: 3:2, 53% utilization, a 2696.16 x 1806.84 um die
[[goal]]
figure = "die_area_um2"
max = 4871600

# Workload power at most 60 mW, and the run's energy at most 60 mW over release 1.1's 131,294 ns
[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "workload_energy_nj"
max = 7880
