# ==========================================================================
# floorplan.tcl: outline, SRAM columns, rows, taps, pins and grid
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_part/setup.tcl
flow_load

set db    [ord::get_db]
set block [flow_block]

# --------------------------------------------------------------------------
# Outline from the synthesized netlist
# --------------------------------------------------------------------------

# Cell area as it will be after the scan swap, plus spares, the growth to
# the routed layout and taps, at the partition's utilization.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
        set scan_master [$db findMaster [dict get $scan_flop_map $size]_ASAP7_75t_$flavour]
        set area [expr {[flow_um [$scan_master getWidth]] * [flow_um [$scan_master getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set tap_master [$db findMaster $part_tap_master]
set tap_area   [expr {[flow_um [$tap_master getWidth]] * $part_row_height}]
set tap_share  [expr {$tap_area / ($part_row_height * 2 * $part_tap_distance)}]

set core_area [expr {($cell_area * (1 + $part_spare_share) * (1 + $part_growth_share) + $macro_area) \
                     / ($part_utilization - $tap_share)}]

# The height is that of a 6:1 strip, or that of the SRAM column with the
# channel below it and the band above it where that is more.
set ram_master [$db findMaster fakeregfile_64x64]
set ram_width  [flow_um [$ram_master getWidth]]
set ram_height [flow_um [$ram_master getHeight]]
set column     [expr {$part_south_channel + 3 * $ram_height + $part_halo_y + $part_band_height}]
set height     [expr {max(sqrt($part_height_factor * $core_area), $column)}]
set height     [expr {ceil($height / $part_y_grid) * $part_y_grid}]
set width      [expr {ceil($core_area / $height / $part_x_grid) * $part_x_grid}]
# A derivative takes the released outline instead.
if {[flow_released]} {
    lassign $released_die die_lx die_ly die_ux die_uy
    set width  [expr {[flow_um [expr {$die_ux - $die_lx}]] - 2 * $part_core_margin_x}]
    set height [expr {[flow_um [expr {$die_uy - $die_ly}]] - 2 * $part_core_margin_y}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $width $height]

set core_lx $part_core_margin_x
set core_ly $part_core_margin_y
set core_ux [expr {$core_lx + $width}]
set core_uy [expr {$core_ly + $height}]
initialize_floorplan -site $part_site \
    -die_area [list 0 0 [expr {$core_ux + $part_core_margin_x}] [expr {$core_uy + $part_core_margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $flow_platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# Sort the eight SRAMs by lane, rows apart from taps, by instance name.
set rows_of {0 {} 1 {}}
set taps_of {0 {} 1 {}}
foreach inst [flow_insts_of fakeregfile_64x64] {
    set name [$inst getName]
    if {![regexp $part_lane_pattern $name -> lane]} {
        error "floorplan: no lane in SRAM instance $name"
    }
    if {[string match $part_taps_pattern $name]} {
        dict lappend taps_of $lane $inst
    } else {
        dict lappend rows_of $lane $inst
    }
}
foreach lane {0 1} {
    if {[llength [dict get $rows_of $lane]] != 3 || [llength [dict get $taps_of $lane]] != 1} {
        error "floorplan: lane $lane has [llength [dict get $rows_of $lane]] row and\
               [llength [dict get $taps_of $lane]] taps SRAMs, not 3 and 1"
    }
}

set centre [expr {round(($core_lx + $core_ux) / 2 / $part_x_grid) * $part_x_grid}]

# Lane 0 stands west of the centre line with its pins (left edge) facing
# west, lane 1 east of it as the mirror image. Each taps SRAM faces inward
# from its outer edge.
set column_x [dict create \
    0 [expr {$centre - $part_halo_x - $ram_width}] \
    1 [expr {$centre + $part_halo_x}]]
set taps_x [dict create \
    0 $core_lx \
    1 [expr {$core_ux - $ram_width}]]
set row_orient  {0 R0 1 MY}
set taps_orient {0 MY 1 R0}

foreach lane {0 1} {
    set y [expr {$core_ly + $part_south_channel}]
    set below ""
    foreach inst [dict get $rows_of $lane] {
        place_macro -macro_name [$inst getName] -location [list [dict get $column_x $lane] $y] \
            -orientation [dict get $row_orient $lane]
        if {$below ne ""} {
            set lower [$below getBBox]
            set upper [$inst getBBox]
            foreach layer {M1 M2 M3 M4} {
                odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
                    [$upper xMin] [$lower yMax] [$upper xMax] [$upper yMin]
            }
        }
        set below $inst
        set y [expr {[flow_um [[$inst getBBox] yMax]] + 0.192}]
    }
    set inst [lindex [dict get $taps_of $lane] 0]
    place_macro -macro_name [$inst getName] \
        -location [list [dict get $taps_x $lane] [expr {$core_uy - $ram_height}]] \
        -orientation [dict get $taps_orient $lane]
}
foreach inst [flow_insts_of fakeregfile_64x64] {
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

cut_rows -halo_width_x $part_halo_x -halo_width_y $part_halo_y

# Every row piece gets a tap at each end and at most twice the tap distance
# between taps, short pieces beside the SRAMs too.
set tap_width [$tap_master getWidth]
set tap_step  [flow_dbu [expr {2 * $part_tap_distance}]]
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [$row getSpacing]
    set row_lx [$box xMin]
    set row_ux [expr {[$box xMax] - $tap_width}]
    if {$row_ux < $row_lx} {
        continue
    }
    set places [list $row_lx]
    for {set x [expr {$row_lx + $tap_step}]} {$x < $row_ux - $tap_width} {incr x $tap_step} {
        lappend places [expr {$row_lx + ($x - $row_lx) / $site_width * $site_width}]
    }
    lappend places [expr {$row_lx + ($row_ux - $row_lx) / $site_width * $site_width}]
    foreach x [lsort -integer -unique $places] {
        set tap [odb::dbInst_create $block $tap_master TAP_[incr count]]
        $tap setOrient [$row getOrient]
        $tap setLocation $x [$box yMin]
        $tap setPlacementStatus LOCKED
    }
}
puts "floorplan: $count taps in [llength [$block getRows]] rows"

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/npa_part/scan.tcl

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Detector pins at the middle of the north edge, the rest on the engine
# side (west) below the taps SRAM: table and target writes at the top,
# then clock, reset and scan, read-back at the bottom.
set west_uy [expr {$core_uy - $ram_height - 2 * $part_halo_y}]
set_io_pin_constraint -region top:[expr {$centre - $width / 7}]-[expr {$centre + $width / 7}] \
    -pin_names [port_names {det_gate det_sample[*] det_bit[*]}]
set_io_pin_constraint -region left:[expr {0.62 * $west_uy}]-$west_uy \
    -pin_names [port_names {tgt_tap[*] tw_valid tw_addr[*] tw_data[*]}]
set_io_pin_constraint -region left:[expr {0.48 * $west_uy}]-[expr {0.60 * $west_uy}] \
    -pin_names [port_names {core_clk rst_n ctl_half test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:[expr {0.05 * $west_uy}]-[expr {0.46 * $west_uy}] \
    -pin_names [port_names {rb_req rb_addr[*] rb_ack rb_data[*]}]
place_pins -hor_layers $part_pin_hor_layer -ver_layers $part_pin_ver_layer \
    -exclude right:* -exclude bottom:*
if {[info exists released_pins]} {
    flow_place_released_pins
}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $part_strap_width -spacing $part_strap_spacing \
    -pitch $part_strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply pins are M4 bars across the macro, joined to the M5
# straps that pass over them.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_64x64 \
    -halo [list $part_halo_x $part_halo_y $part_halo_x $part_halo_y]
add_pdn_connect -grid rams -layers {M4 M5}
pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set_routing_layers -signal $route_signal -clock $route_clock

flow_report 2_floorplan
flow_save
