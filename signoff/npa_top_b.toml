# ==========================================================================
# npa_top_b.toml: revision B of the top level, changes 1 and 2
# ==========================================================================

# The RTL is revision A's with both changes applied (make rtl-b), and the
# synthesized reference is that RTL's own netlist (make synth-b-top).
design = "designs/npa_top_b.json"

[files]
synth = "build/revb/synth/npa_top/1_synth.v"
def = "build/npa_top_b/6_final.def"
gds = "build/npa_top_b/6_final.gds"

# The partitions are revision B's, change 1 included.
[[macro]]
name = "npa_part"
lef = "build/npa_part_b/abstract/npa_part.lef"
gds = "build/npa_part_b/6_final.gds"
lib = { SS = "build/npa_part_b/abstract/npa_part_SS.lib", TT = "build/npa_part_b/abstract/npa_part_TT.lib", FF = "build/npa_part_b/abstract/npa_part_FF.lib" }

# --------------------------------------------------------------------------
# Metal-only change
# --------------------------------------------------------------------------

# Changes 1 and 2 rewire spare cells of the routed revision A: no cell is
# added, moved or resized, and nothing below M1 changes.
[frozen]
start = "build/npa_top/6_final.def"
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

# Change 2's sixteen spare cells and the eight carry-ins (40 nets), and
# change 1's 78 cells, the pins that they take over in both engines'
# merge and normalization (190 nets in all on run top-b-07, which holds
# every other net's wires)
[[goal]]
figure = "nets_rerouted"
max = 220
