# ==========================================================================
# place.tcl: timing-driven placement and repair of the top level
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl
flow_load

set_routing_layers -signal $route_signal -clock $route_clock
top_hold_change2_margin

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------

# Before the stitch, so that each spare flop joins a chain of its clock
# and is tested like any other register
source $::env(FLOW_ROOT)/flow/npa_top/spares.tcl

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/npa_top/stitch.tcl

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Every port gets a buffer of its own after the chains are stitched, since
# the stitch rewires the scan ports' nets, and the sign-off wants a cell
# at each port that switches.
buffer_ports

# Buffers that repair puts over a partition are legalized into the nearest
# channel or end region, so the design is legalized before timing repair
# sees their final places.
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

top_release_change2_margin
estimate_parasitics -placement
flow_report 3_place
flow_save

# Congestion for the record only; the routed stage builds its own guides.
global_route -allow_congestion -congestion_report_file $::env(FLOW_BUILD)/reports/3_place_congestion.rpt
