# ==========================================================================
# npa_top.toml: sign-off configuration of the top level
# ==========================================================================

# Revision A is variant a, revision B (-D variant=b) its metal-only
# change; each variant's files and partition views are in its own file.
include = ["signoff/npa_top.limits.toml", "signoff/npa_top_sources.toml", "signoff/npa_top_$variant.toml",
           "signoff/npa_top_common.toml"]
name = "npa_top-$variant"

# The top holds four partitions and 52,000 cells of its own: every tool
# gets three times its default time.
patience = 3

# axi_clk is core_clk divided by two outside the block, within -20 to +60 ps
# of its edge.
related_clocks = [["core_clk", "axi_clk"]]

[vars]
variant = "a"

# --------------------------------------------------------------------------
# Modes and clocks
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/npa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_top_shift.sdc"]

