# npa_part: one hardened partition of the noise-predictor adaptation engine,
# placed four times under npa_top. The specification's limits only.

kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the planned 60,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail, after the first power runs

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeregfile_64x64 = 2.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8474
uncertainty_ns = [0.008, 0.025]

# Frozen outline at 62% utilization, spares included: 83.376 x 116.640 um
[[goal]]
figure = "die_area_um2"
max = 9725.0
