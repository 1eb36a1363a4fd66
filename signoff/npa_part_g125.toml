# ==========================================================================
# npa_part_g125.toml: sign-off configuration of the 1.25 GHz grade's partition
# ==========================================================================

# Revision B's function (changes 1 and 2 in the logic), placed and routed
# anew at core_clk 800 ps on the released outline and pins (make
# grade-part). The ports' outside shares are the released ones, so the
# inside shares lose the 47.4 ps (specification, section 12.2).
include = ["signoff/npa_part_g125.limits.toml", "signoff/npa_part_sources.toml", "signoff/npa_part_common.toml"]
name = "npa_part_g125"
design = "designs/npa_part_g125.json"

[files]
synth = "build/npa_part_g125/1_synth.v"
def = "build/npa_part_g125/6_final.def"
gds = "build/npa_part_g125/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/npa_part_g125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_part_shift.sdc"]
