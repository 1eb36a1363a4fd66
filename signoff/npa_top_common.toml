# ==========================================================================
# npa_top_common.toml: sign-off settings of the top level shared by its
# configurations
# ==========================================================================

# Revisions A and B (npa_top.toml) and the 1.25 GHz grade (npa_top_g125.toml)
# differ in their limits, modes and files, which each names itself.

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Power is taken over the workload's last phase, in which both channels
# are in sector with both solves running (specification, section 11.7).
[power]
from_ns = "sustained_from_ns"
to_ns   = "sustained_to_ns"

# --------------------------------------------------------------------------
# Port budgets beyond the specification's
# --------------------------------------------------------------------------

# Scan ports carry no functional data, and func has a false path on each;
# their delays there only keep them constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macro/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["rtl/macro/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macro/fakeregfile_64x64.v"]


# --------------------------------------------------------------------------
# Ports that the register map leaves unread or constant
# --------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are byte addresses of 32-bit words and bits 1:0 are ignored (interface, section 4)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
         "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
         "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
         "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
         "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable field of the register map lies above bit 12, so the upper write data and its two strobes are never stored (interface, section 4)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, never EXOKAY or DECERR, so bit 0 of each response is always 0 (interface, section 4)"

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so shift drives the resets from the ports"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through npa_reset_sync in its own domain"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for SDFH after the floorplan and stitches the chains after placement"

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

[[coverage.exclude]]
module = "npa_solver_mac"
text = ["upper[26] ? 25'h7FFFFF"]
reason = "the reciprocal form multiplies x by t = 2^24 - T(e x, 22) for e from 2^22 to 2^23 - 1, and the two Newton-Raphson steps from the seed table approach 2^45 / e from below; over every e the product is at most 2^46 - 2^18, so bit 46 never rises and the 2^23 - 1 clamp never acts"
