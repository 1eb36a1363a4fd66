# ==========================================================================
# npa_part.toml: sign-off configuration of the partition
# ==========================================================================

# Revision A is variant a, revision B (-D variant=b) its metal-only
# change; each variant's files, bench runs and goals are in its own file.
include = ["signoff/npa_part.limits.toml", "signoff/npa_part_sources.toml", "signoff/npa_part_$variant.toml",
           "signoff/npa_part_common.toml"]
name = "npa_part-$variant"

[vars]
variant = "a"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/npa_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_part_shift.sdc"]

