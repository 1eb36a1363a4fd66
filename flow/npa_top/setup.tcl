# ==========================================================================
# setup.tcl: settings of the top level npa_top, by stage
# ==========================================================================

foreach file {design corners report} {
    source $::env(FLOW_ROOT)/flow/lib/$file.tcl
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set flow_macros {fakeram7_64x256 fakeram7_128x64}
set flow_blocks {npa_part}

# Fractional sizes stay barred for pin access, as in the platform. The
# plain DFFHQN flops are barred so that repair keeps the scan flops.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* DFFHQN*}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set top_aspect               6.0
set top_channel_max          10.0
set top_end_utilization_max  0.62

# Macro origins sit on 0.432 um in x, the least common multiple of the
# 0.054 um site and the 0.048 um M5 pitch, and on the 0.048 um M4 pitch in
# y, so that the pins of a partition or SRAM land on the top's tracks.
set top_x_grid               0.432
set top_y_grid               0.048

set top_part_halo            1.08
set top_sram_halo            2.0
set top_tap_master           TAPCELL_ASAP7_75t_R
set top_tap_distance         25.0
set top_pin_hor_layer        M6
set top_pin_ver_layer        M7

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_flop_map            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_column_width        5.0

# --------------------------------------------------------------------------
# Placement and routing
# --------------------------------------------------------------------------

set place_density            0.60

# Another seed gives a second placement on which to judge a change
set place_seed               [expr {[info exists ::env(FLOW_PLACE_SEED)] ? $::env(FLOW_PLACE_SEED) : 1}]
set route_signal             M2-M7
set route_clock              M4-M7

# --------------------------------------------------------------------------
# Margin kept for change 2
# --------------------------------------------------------------------------

# Change 2 of the B-stepping drives each tap's carry-in from the sign and
# the guard bit through two spare gates in place of one inverter, and the
# nearest spares stand up to about 17 um away, which cost a tap's path up
# to 71 ps (run top-b-02). Placement and both repairs hold the paths
# through the eight carry-in nets that much and more short of the period,
# so that revision A keeps the margin. Each stage's report is taken
# without it. A derivative on the released floorplan (the 1.25 GHz grade)
# has change 2 in its logic and keeps no margin for it.
set top_change2_margin [expr {[info exists ::env(FLOW_RELEASED)] ? 0.0 : 80.0}]

proc top_change2_nets {} {
    set nets [get_nets {u_eng*.u_solver.u_tap*.carry_in}]
    if {[llength $nets] != 8} {
        error "setup: [llength $nets] tap carry-in nets, not 8"
    }
    return $nets
}

proc top_hold_change2_margin {} {
    if {$::top_change2_margin == 0} {
        return
    }
    set period [get_property [get_clocks core_clk] period]
    set_max_delay [expr {$period - $::top_change2_margin}] -through [top_change2_nets]
    puts [format "setup: paths through the tap carry-ins held to %.1f ps" [expr {$period - $::top_change2_margin}]]
}

proc top_release_change2_margin {} {
    if {$::top_change2_margin == 0} {
        return
    }
    unset_path_exceptions -through [top_change2_nets]
}
