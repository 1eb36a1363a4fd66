# ==========================================================================
# route.tcl: global and detailed routing of the top level
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
flow_load {SS FF}

# --------------------------------------------------------------------------
# Shift mode
# --------------------------------------------------------------------------

# Shift has paths of its own (scan inputs, scan_en and the reset bypass)
# that func leaves out, so it is timed and repaired beside func at both
# corners.
flow_shift_scenes
source $::env(FLOW_ROOT)/flow/npa_top/axi_window.tcl
top_hold_change2_margin

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# Signals take M2 to M7; M1 holds the cell pins only. Over the partitions
# their abstracts block M1 to M5, which leaves M6 and M7 there.
set_routing_layers -signal $route_signal -clock $route_clock
set reports $::env(FLOW_BUILD)/reports

global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# Hold is repaired to 10 ps here, because on the first routed run the
# extracted wires read up to 12 ps less hold at FF than the global routes.
repair_timing -hold -hold_margin 10
top_port_buffers

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
foreach scene {SS FF shift_SS shift_FF} {
    puts [format "route: global routes, %s setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1

# --------------------------------------------------------------------------
# Repair on extracted wires
# --------------------------------------------------------------------------

# On top-13 the extracted wires read 5.2 ps of hold short at FF on a
# core_clk to axi_clk path that the global routes had passed, so a few
# rounds repair on extracted wires and route their changes in place.
# Extraction drops the router's patches from the database, so each
# routed database is written first.
set eco_setup_margin 10
set eco_hold_margin  5
set eco_rounds       3

for {set round 0} {$round <= $eco_rounds} {incr round} {
    if {$round > 0} {
        flow_repair_routed $eco_setup_margin $eco_hold_margin
        if {[dict size [top_port_loads]]} {
            global_route -start_incremental
            top_port_buffers
            detailed_placement
            global_route -end_incremental
        }
        detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
    }
    flow_save
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
    write_spef $::env(FLOW_OUTPUT).spef
    read_spef $::env(FLOW_OUTPUT).spef
    set clean 1
    foreach scene {SS FF shift_SS shift_FF} {
        set setup [worst_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        puts [format "route: extracted, round %d, %s setup %.1f ps, hold %.1f ps" $round $scene $setup $hold]
        if {$setup < 0 || $hold < 0} {
            set clean 0
        }
    }
    # On the first extracted wires, where FLOW_PART_PORT_LATENCY is given,
    # the top levels the registers that drive the partitions' resets with
    # the partitions' registers, and the merge registers' leaves with
    # their partners (top_level_reset_registers and top_level_merge_leaves,
    # flow/npa_top/setup.tcl); the next round routes the cells placed.
    if {$round == 0 && [top_part_latencies]} {
        global_route -start_incremental
        set ::top_delay_cells {}
        # Leaves first: a cell after a leaf buffer delays every load on it.
        set placed [top_level_merge_leaves]
        incr placed [top_level_reset_registers]
        if {$placed > 0} {
            set_dont_touch $::top_delay_cells
        }
        detailed_placement
        global_route -end_incremental
        if {$placed > 0} {
            set clean 0
        }
    }
    set slews [sta::max_slew_violation_count]
    set loads [sta::max_capacitance_violation_count]
    puts [format "route: extracted, round %d, %d slew and %d load misses" $round $slews $loads]
    if {$clean && $slews == 0 && $loads == 0} {
        break
    }
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

if {[dict size [top_port_loads]]} {
    error "route: input ports reach logic unbuffered: [dict keys [top_port_loads]]"
}
top_release_change2_margin
report_clock_latency -digits 1
report_clock_skew -digits 1
flow_report 5_route
