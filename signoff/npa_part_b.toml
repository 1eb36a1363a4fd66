# ==========================================================================
# npa_part_b.toml: revision B of the partition, change 1
# ==========================================================================

# The RTL is revision A's with change 1 applied (make rtl-b), and the
# synthesized reference is that RTL's own netlist (make synth-b-part).
design = "designs/npa_part_b.json"

[files]
synth = "build/revb/synth/npa_part/1_synth.v"
def = "build/npa_part_b/6_final.def"
gds = "build/npa_part_b/6_final.gds"

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

# Change 1 rewires spare cells of the routed revision A: no cell is added,
# moved or resized, and nothing below M1 changes.
[frozen]
start = "build/npa_part/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Seventeen spare cells (twelve for the L0 carry, five for the lane sum)
# and the nets between them, the two valid registers and the read-back's
# bit 32, with the routes of their neighbours
[[goal]]
figure = "nets_rerouted"
max = 80
