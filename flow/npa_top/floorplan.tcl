# ==========================================================================
# floorplan.tcl: strip outline, partitions, SRAMs, taps, grid and pins
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl
flow_load

set db    [ord::get_db]
set block [flow_block]

# --------------------------------------------------------------------------
# Blocks of the netlist
# --------------------------------------------------------------------------

set partitions [flow_insts_of npa_part]
if {[llength $partitions] != 4} {
    error "floorplan: [llength $partitions] npa_part instances, not 4"
}
set part_master [[lindex $partitions 0] getMaster]

# Each engine owns one snapshot and one coefficient table. The engine of
# ch0 sorts first and goes west, that of ch1 east.
set snapshots [flow_insts_of fakeram7_64x256]
set tables    [flow_insts_of fakeram7_128x64]
set engines {}
foreach inst [concat $snapshots $tables] {
    regexp {^[^./]+} [$inst getName] owner
    lappend engines $owner
}
set engines [lsort -unique $engines]
if {[llength $engines] != 2 || [llength $snapshots] != 2 || [llength $tables] != 2} {
    error "floorplan: SRAMs are not one snapshot and one table in each of two engines"
}
lassign $engines west_engine east_engine

# Cell area by owner. Synthesis keeps the module path in register names
# only, so cells with a generated name (_1234_) are shared out in
# proportion to the named ones.
set area [dict create $west_engine 0.0 $east_engine 0.0 other 0.0 generated 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    regexp {^[^./]+} [$inst getName] owner
    if {[regexp {^_[0-9]+_$} $owner]} {
        set owner generated
    } elseif {$owner ni $engines} {
        set owner other
    }
    dict set area $owner [expr {[dict get $area $owner] + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
}
set named [expr {[dict get $area $west_engine] + [dict get $area $east_engine] + [dict get $area other]}]
foreach owner [list $west_engine $east_engine other] {
    dict set area $owner [expr {[dict get $area $owner] * (1.0 + [dict get $area generated] / $named)}]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The core is one row taller than a partition, for the snap of its pins to
# the tracks. One row more above and below keeps the outer rails and their
# vias inside the die.
set row_height  [flow_um [[[$db findMaster $top_tap_master] getSite] getHeight]]
set part_width  [flow_um [$part_master getWidth]]
set part_height [flow_um [$part_master getHeight]]
set core_ly     $row_height
set core_uy     [expr {$core_ly + (ceil($part_height / $row_height) + 1) * $row_height}]
set die_height  [expr {$core_uy + $row_height}]
set die_width   [expr {round($top_aspect * $die_height / $top_x_grid) * $top_x_grid}]
set core_height [expr {$core_uy - $core_ly}]

set pitch   [expr {floor(($part_width + $top_channel_max) / $top_x_grid) * $top_x_grid}]
set channel [expr {$pitch - $part_width}]

# SRAMs with their halos
set sram_area {west 0.0 east 0.0}
foreach inst [concat $snapshots $tables] {
    set side [expr {[string match $west_engine* [$inst getName]] ? "west" : "east"}]
    set master [$inst getMaster]
    set with_halo [expr {([flow_um [$master getWidth]] + 2 * $top_sram_halo) * ([flow_um [$master getHeight]] + 2 * $top_sram_halo)}]
    dict set sram_area $side [expr {[dict get $sram_area $side] + $with_halo}]
}

# The two end regions share the width left beside the partitions, so that
# both reach the same utilization.
set west_cells [expr {[dict get $area $west_engine] + [dict get $area other]}]
set east_cells [dict get $area $east_engine]
set end_width  [expr {$die_width - 3 * $pitch - $part_width}]
set end_free   [expr {$end_width * $core_height - [dict get $sram_area west] - [dict get $sram_area east]}]
set end_utilization [expr {($west_cells + $east_cells) / $end_free}]
if {$end_utilization > $top_end_utilization_max} {
    error [format "floorplan: end regions at %.1f%% do not fit a %g:1 strip" \
        [expr {100 * $end_utilization}] $top_aspect]
}
set west_width [expr {($west_cells / $end_utilization + [dict get $sram_area west]) / $core_height}]
set west_width [expr {round($west_width / $top_x_grid) * $top_x_grid}]
set east_width [expr {$end_width - $west_width}]

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um" \
    $die_width $die_height $part_width $part_height $channel]
puts [format "floorplan: west end %.3f um, east end %.3f um, cells at %.1f%% of their free area" \
    $west_width $east_width [expr {100 * $end_utilization}]]

initialize_floorplan -site [[[$db findMaster $top_tap_master] getSite] getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_ly $die_width $core_uy]
source $flow_platform/openRoad/make_tracks.tcl

set macro_ly [expr {ceil($core_ly / $top_y_grid) * $top_y_grid}]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# u_part0 and u_part1 serve ch0 and keep their engine-side (west) edge
# toward the west end. The ch1 pair is mirrored so that its engine-side
# edge faces the east end.
# A derivative keeps the released strip and the partitions' places.
if {[flow_released]} {
    lassign $released_die die_lx die_ly die_ux die_uy
    if {[flow_dbu $die_width] != $die_ux - $die_lx || [flow_dbu $die_height] != $die_uy - $die_ly} {
        error [format "floorplan: strip %.3f x %.3f um is not the released one" $die_width $die_height]
    }
    set west_width [flow_um [lindex [lsearch -index 0 -inline $released_insts u_part0] 1]]
}
set x $west_width
foreach inst $partitions orientation {R0 R0 MY MY} {
    place_macro -macro_name [$inst getName] -location [list $x $macro_ly] -orientation $orientation
    set halo [flow_dbu $top_part_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set x [expr {$x + $pitch}]
}

if {[info exists released_insts]} {
    foreach inst $partitions {
        set released [lsearch -index 0 -inline $released_insts [$inst getName]]
        lassign [$inst getLocation] x y
        if {$released eq "" || $x != [lindex $released 1] || $y != [lindex $released 2]} {
            error "floorplan: [$inst getName] at ($x, $y), not at its released place"
        }
    }
}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set gap [flow_um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$gap < 0 || $gap > $top_channel_max} {
        error "floorplan: channel of $gap um east of [$left getName]"
    }
}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# Each engine's two SRAMs face the engine-side edge of its partitions
# across a column that holds the engine's logic at the placement density,
# so that read-back, merge and snapshot stay close. The column is cut
# short where the end region is narrower. The snapshot stands south, the
# coefficient table north, near the coefficient-write pins.
set west_edge [flow_um [[[lindex $partitions 0] getBBox] xMin]]
set east_edge [flow_um [[[lindex $partitions end] getBBox] xMax]]
foreach inst [concat $snapshots $tables] {
    set master [$inst getMaster]
    set width  [flow_um [$master getWidth]]
    set height [flow_um [$master getHeight]]
    if {$master eq [[lindex $tables 0] getMaster]} {
        set y [expr {floor(($core_uy - $height) / $top_y_grid) * $top_y_grid}]
    } else {
        set y $macro_ly
    }
    if {[string match $west_engine* [$inst getName]]} {
        set column [expr {[dict get $area $west_engine] / ($core_height * $place_density)}]
        set x [expr {$west_edge - $top_part_halo - $column - $top_sram_halo - $width}]
        set x [expr {max(0.0, floor($x / $top_x_grid) * $top_x_grid)}]
        set orientation MY
    } else {
        set column [expr {[dict get $area $east_engine] / ($core_height * $place_density)}]
        set x [expr {$east_edge + $top_part_halo + $column + $top_sram_halo}]
        set x [expr {min($die_width - $width, ceil($x / $top_x_grid) * $top_x_grid)}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set halo [flow_dbu $top_sram_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

foreach inst [concat $partitions $snapshots $tables] {
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# Rows are cut around each macro's own halo. Endcaps are taps here, so
# every row piece gets one at each end, the short ones in the channels
# and beside the SRAMs too. A piece found bare afterwards gets one at its
# west end.
tapcell -distance $top_tap_distance -tapcell_master $top_tap_master -endcap_master $top_tap_master

set tap_master [$db findMaster $top_tap_master]
set tapped [dict create]
foreach inst [flow_insts_of $top_tap_master] {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set bare 1
    set taps_in_line {}
    if {[dict exists $tapped [$box yMin]]} {
        set taps_in_line [dict get $tapped [$box yMin]]
    }
    foreach x $taps_in_line {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set bare 0
            break
        }
    }
    if {$bare} {
        set tap [odb::dbInst_create $block $tap_master TAP_BARE_[incr added]]
        $tap setOrient [$row getOrient]
        $tap setLocation [$box xMin] [$box yMin]
        $tap setPlacementStatus LOCKED
    }
}
puts "floorplan: [llength [$block getRows]] rows, $added bare ones given a tap"

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/npa_part/scan.tcl

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/npa_top/pdn.tcl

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

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
}

lassign [lmap inst $partitions {box_um $inst}] part0 part1 part2 part3

# AXI4-Lite, interrupt, scan, test, axi_clk and resets on the west edge
set_io_pin_constraint -region left:* \
    -pin_names [port_names {axi_clk core_rst_n axi_rst_n test_mode scan_en scan_in[*] scan_out[*] s_axi_* irq}]

# core_clk enters at the middle of the north edge, over the channel
# between u_part1 and u_part2, so that the trunk to the farthest sink is
# half the strip rather than all of it.
set clock_x [expr {([lindex $part1 2] + [lindex $part2 0]) / 2}]
set_io_pin_constraint -region top:[expr {$clock_x - 1.0}]-[expr {$clock_x + 1.0}] -pin_names core_clk

# Detector inputs above the channel between the channel's two partitions
set_io_pin_constraint -region top:[lindex $part0 2]-[lindex $part1 0] -pin_names [port_names ch0_det_*]
set_io_pin_constraint -region top:[lindex $part2 2]-[lindex $part3 0] -pin_names [port_names ch1_det_*]

# Coefficient writes north and target taps south, over each channel's own
# end region
set_io_pin_constraint -region top:0-[lindex $part0 0] -pin_names [port_names ch0_coef_*]
set_io_pin_constraint -region bottom:0-[lindex $part0 0] -pin_names [port_names ch0_tap_*]
set_io_pin_constraint -region top:[lindex $part3 2]-$die_width -pin_names [port_names ch1_coef_*]
set_io_pin_constraint -region bottom:[lindex $part3 2]-$die_width -pin_names [port_names ch1_tap_*]

place_pins -hor_layers $top_pin_hor_layer -ver_layers $top_pin_ver_layer
if {[info exists released_pins]} {
    flow_place_released_pins
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# No top-level cell stands over a partition: repeaters and pipeline
# registers go to the channels and the end regions.
foreach inst $partitions {
    create_blockage -region [box_um $inst]
}

set_routing_layers -signal $route_signal -clock $route_clock

# --------------------------------------------------------------------------
# Tap carry-ins
# --------------------------------------------------------------------------

# Change 2 of revision B moves each tap's carry-in from the sign to the
# sign XOR the guard bit. Repair would rebuild the logic behind it from
# the sign, which equals it in revision A, so that logic stays as
# synthesis built it. A derivative has change 2 in its logic.
if {$top_change2_margin > 0} {
    set carry_cells {}
    foreach net [get_nets {u_eng*.u_solver.u_tap*.carry_in}] {
        foreach cell [get_fanout -from $net -only_cells -flat] {
            if {[get_full_name $cell] ne "" && ![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
                lappend carry_cells $cell
            }
        }
    }
    if {[llength $carry_cells] == 0} {
        error "floorplan: no logic behind the tap carry-ins"
    }
    set_dont_touch $carry_cells
    puts "floorplan: [llength $carry_cells] cells behind the tap carry-ins kept as built"
}

flow_report 2_floorplan
flow_save
