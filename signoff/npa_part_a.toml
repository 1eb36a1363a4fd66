# ==========================================================================
# npa_part_a.toml: revision A of the partition
# ==========================================================================

design = "designs/npa_part.json"

[files]
synth = "build/npa_part/1_synth.v"
def = "build/npa_part/6_final.def"
gds = "build/npa_part/6_final.gds"
