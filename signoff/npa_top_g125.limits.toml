# npa_top_g125: the top of the 1.25 GHz speed grade, a derivative with
# revision B's function on the same strip and pins, with four
# npa_part_g125 partitions. The specification's limits only.

kind = "block"
kit = "asap7"
cells = 64000                  # ceiling: twice the planned 32,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# Each partition counts with its own run's power. The SRAMs' powers at
# 1.18 GHz (4.5 and 2.5 mW) are scaled with the clock to 1.25 GHz.
macro_mw.fakeram7_64x256 = 4.77
macro_mw.fakeram7_128x64 = 2.65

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

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.600
uncertainty_ns = [0.008, 0.025]

# Port budgets: outside delay against the mean clock arrival at the
# registers. The outside delays stay at the specification's picoseconds,
# so the paths inside the block lose the whole 47.4 ps of core_clk's
# shorter period (94.8 ps on axi_clk).

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ch*_det_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "ch*_coef_*"
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "ch*_tap_*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.930]
output_ns = [0.0, 0.930]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.930]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 1.0

# Strip of the released top, 704.592 x 117.450 um
[[goal]]
figure = "die_area_um2"
max = 82755.0
