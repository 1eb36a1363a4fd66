# ==========================================================================
# npa_part_a.toml: revision A of the partition
# ==========================================================================

design = "designs/npa_part.json"

[files]
synth = "build/npa_part/1_synth.v"
def = "build/npa_part/6_final.def"
gds = "build/npa_part/6_final.gds"

# --------------------------------------------------------------------------
# Stand-alone bench
# --------------------------------------------------------------------------

# G0 and rows 65 to 127 never reach the top's ports, so this bench drives
# the partition at its own.
[[extra_bench]]
top      = "npa_part_tb"
files    = ["tests/npa_part_tb.sv"]
plusargs = ["+test=sectors +seed=1",
            "+test=sectors +seed=2",
            "+test=contexts +seed=1",
            "+test=start +seed=1",
            "+test=taps +seed=1",
            "+test=rows +seed=1",
            "+test=resets +seed=1",
            "+test=carry +seed=1"]
