# npa_part_g125: the partition of the 1.25 GHz speed grade, a derivative
# with revision B's function on the same outline and pins, placed four
# times under npa_top_g125. The specification's limits only.

kind = "block"
kit = "asap7"
cells = 120000                 # ceiling: twice the planned 60,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
# 2.0 mW at 1.18 GHz, scaled with the clock to 1.25 GHz
macro_mw.fakeregfile_64x64 = 2.12

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

# Outline of the released partition, 83.376 x 116.640 um, so that the
# grade drops into the same strip
[[goal]]
figure = "die_area_um2"
max = 9725.0
