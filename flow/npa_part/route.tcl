# ==========================================================================
# route.tcl: global and detailed routing of the partition on M1 to M5
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_part/setup.tcl

# The tree is built, so the constraints propagate the clock and take the
# port budgets from the registers' mean arrival.
set ::clock_tree_built 1
flow_load {SS FF}

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

flow_shift_scenes
part_hold_change1_margin

set reports $::env(FLOW_BUILD)/reports
set_routing_layers -signal $route_signal -clock $route_clock

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Overflow stops the stage here, ahead of detailed routing.
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# Detailed routing took some slews that met on the global routes over
# their limit, so slew and load keep a fifth of their limits in hand.
set route_electrical_margin 20
set route_setup_margin      20
set route_hold_margin       10

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $route_electrical_margin -cap_margin $route_electrical_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt

global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------

# The global routes misjudge the lane trunks of the clock tree by tens of
# ps either way, and detailed routing moves the select and reset fanouts
# further. A few buffer-to-buffer nets across the south channel also leave
# it and run round the SRAM columns, about 200 um, which breaks the slew
# limit. The last repair therefore works on extracted wires, and its few
# changes are routed in place.
set eco_setup_margin 10
set eco_hold_margin  10
set eco_rounds       4
set eco_parasitics   $::env(FLOW_BUILD)/5_route_eco.spef

for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
    write_spef $eco_parasitics
    read_spef $eco_parasitics
    set setup [worst_slack -max]
    set hold  [worst_slack -min]
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts [format "route: extracted, round %d, setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
        $round $setup $hold $slews $loads]
    if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0} {
        break
    }
    flow_repair_routed $eco_setup_margin $eco_hold_margin
    detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

set file [open $reports/5_route_drc.rpt]
puts "route: [regexp -all {violation type} [read $file]] violations left"
close $file

# ASAP7's technology LEF has no antenna rules, so this is expected to be
# clean; it runs so that a kit with rules is not passed unchecked.
check_antennas -report_file $reports/5_route_antenna.rpt

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

part_release_change1_margin
flow_report 5_route
flow_save
