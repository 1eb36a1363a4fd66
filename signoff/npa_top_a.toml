# ==========================================================================
# npa_top_a.toml: revision A of the top level
# ==========================================================================

design = "designs/npa_top.json"

[files]
synth = "build/npa_top/1_synth.v"
def = "build/npa_top/6_final.def"
gds = "build/npa_top/6_final.gds"

[[macro]]
name = "npa_part"
lef = "build/npa_part/abstract/npa_part.lef"
gds = "build/npa_part/6_final.gds"
lib = { SS = "build/npa_part/abstract/npa_part_SS.lib", TT = "build/npa_part/abstract/npa_part_TT.lib", FF = "build/npa_part/abstract/npa_part_FF.lib" }
