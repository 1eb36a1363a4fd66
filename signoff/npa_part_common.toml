# ==========================================================================
# npa_part_common.toml: sign-off settings of the partition shared by its
# configurations
# ==========================================================================

# Revisions A and B (npa_part.toml) and the 1.25 GHz grade (npa_part_g125.toml)
# differ in their limits, modes and files, which each names itself.

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Power and drop are taken over the workload's long sector, in which every
# lane takes a sample each cycle (specification, section 11.7).
[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

# The partition's share of the top's paths, derived in the specification,
# section 11. Every input and output is registered next to its pin.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "tgt_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "tw_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.250]

# Scan ports carry no functional data, and func has a false path on each;
# their delays there only keep them constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macro/fakeregfile_64x64.v"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for SDFH after the floorplan and stitches the chains after placement"
