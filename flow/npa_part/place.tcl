# ==========================================================================
# place.tcl: timing-driven placement and repair of the partition
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_part/setup.tcl
flow_load

set_routing_layers -signal $route_signal -clock $route_clock
part_hold_change1_margin

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/npa_part/spares.tcl

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/npa_part/stitch.tcl

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Every port gets a buffer of its own after the chains are stitched, since
# the stitch rewires the scan ports' nets. buffer_ports passes over
# scan_en, which func holds by case analysis, so it gets one by hand.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_port

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

# Repair's new cells join the supply nets too.
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

part_release_change1_margin
estimate_parasitics -placement
flow_report 3_place
flow_save

# Congestion for the record only; the routed stage builds its own guides.
global_route -allow_congestion -verbose -congestion_report_file $::env(FLOW_BUILD)/reports/3_place_congestion.rpt
