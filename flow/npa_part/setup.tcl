# ==========================================================================
# setup.tcl: settings of the partition npa_part, by stage
# ==========================================================================

foreach file {design corners report} {
    source $::env(FLOW_ROOT)/flow/lib/$file.tcl
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set flow_macros {fakeregfile_64x64}
set flow_blocks {}

# Fractional sizes stay barred for pin access, as in the platform. The
# plain DFFHQN flops are barred so that repair keeps the scan flops.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* DFFHQN*}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set part_utilization   0.62
set part_spare_share   0.02
# Cell area grows from the scan netlist to the routed layout by hold
# repair, the clock tree and the port and repair buffers: 14% in the
# first routed partition (run part-24). The frozen outline allows for it,
# so that the routed partition stands at the utilization above.
set part_growth_share  0.14
# Height against area: four partitions and end regions of about half a
# partition's area make a 6:1 strip, so H = sqrt(0.75 A).
set part_height_factor 0.75
set part_site          asap7sc7p5t
set part_row_height    0.27
set part_x_grid        0.432
set part_y_grid        2.16
set part_core_margin_x 0.864
set part_core_margin_y 1.08

# Row SRAMs stand in two columns back to back on the centre line, between
# a north band for the front end and a south channel, which carry the
# wires between the halves. The taps SRAMs stand at the outer edges, north.
# The south channel carries most wires between the halves on M2 and M4
# alone. At 10.80 um, detailed routing sent buffer-to-buffer nets about
# 200 um round the SRAM columns (555 ps of slew, 204 ps of setup lost), so
# it is six steps of the y grid.
set part_lane_pattern  {lane[^0-9]*([01])}
set part_taps_pattern  {*tap*}
set part_halo_x        2.16
set part_halo_y        1.08
set part_band_height   16.0
set part_south_channel 12.96

set part_tap_master    TAPCELL_ASAP7_75t_R
set part_tap_distance  25.0

set part_pin_hor_layer M4
set part_pin_ver_layer M5

set part_strap_width   0.12
set part_strap_spacing 0.072
set part_strap_pitch   1.488

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_height 5.0

# --------------------------------------------------------------------------
# Placement and routing
# --------------------------------------------------------------------------

set place_density      0.70
set route_signal       M2-M5
set route_clock        M4-M5

# --------------------------------------------------------------------------
# Margin kept for change 1
# --------------------------------------------------------------------------

# Change 1 of the B-stepping loads bit 31 of each lane's L0 sum with spare
# gates about 40 um away and takes it on to the valid register, which
# costs the path about 65 ps (run part-b-02). Placement and both repairs
# hold the path into the sum register's bit 31 that much and more short
# of the period, so that revision A keeps the margin (specification,
# section 11.4). Each stage's report is taken without it. A derivative on
# the released floorplan (the 1.25 GHz grade) has change 1 in its logic
# and keeps no margin for it.
set part_change1_margin [expr {[info exists ::env(FLOW_RELEASED)] ? 0.0 : 90.0}]

proc part_change1_pins {} {
    set pins {}
    foreach inst [[flow_block] getInsts] {
        if {[regexp {u_acc\.sum_row_q\\?\[31\\?\]} [$inst getName]]} {
            lappend pins [get_pins [$inst getName]/D]
        }
    }
    if {[llength $pins] != 2} {
        error "setup: [llength $pins] registers of bit 31 of L0, not one a lane"
    }
    return $pins
}

proc part_hold_change1_margin {} {
    if {$::part_change1_margin == 0} {
        return
    }
    set period [get_property [get_clocks core_clk] period]
    set_max_delay [expr {$period - $::part_change1_margin}] -to [part_change1_pins]
    puts [format "setup: paths into bit 31 of L0 held to %.1f ps" [expr {$period - $::part_change1_margin}]]
}

proc part_release_change1_margin {} {
    if {$::part_change1_margin == 0} {
        return
    }
    unset_path_exceptions -to [part_change1_pins]
}
