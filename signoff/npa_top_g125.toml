# ==========================================================================
# npa_top_g125.toml: sign-off configuration of the 1.25 GHz grade's top
# ==========================================================================

# Revision B's function (changes 1 and 2 in the logic), placed and routed
# anew at core_clk 800 ps and axi_clk 1600 ps on the released strip, pins
# and partition places, with four npa_part_g125 partitions (make
# grade-top).
include = ["signoff/npa_top_g125.limits.toml", "signoff/npa_top_sources.toml", "signoff/npa_top_common.toml"]
name = "npa_top_g125"
design = "designs/npa_top_g125.json"

# As npa_top: four partitions and 52,000 cells of its own.
patience = 3

# axi_clk is core_clk divided by two outside the block, within -20 to +60 ps
# of its edge.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/npa_top_g125/1_synth.v"
def = "build/npa_top_g125/6_final.def"
gds = "build/npa_top_g125/6_final.gds"

[[macro]]
name = "npa_part"
lef = "build/npa_part_g125/abstract/npa_part.lef"
gds = "build/npa_part_g125/6_final.gds"
lib = { SS = "build/npa_part_g125/abstract/npa_part_SS.lib", TT = "build/npa_part_g125/abstract/npa_part_TT.lib", FF = "build/npa_part_g125/abstract/npa_part_FF.lib" }

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/npa_top_g125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_top_shift.sdc"]
