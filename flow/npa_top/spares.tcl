# ==========================================================================
# spares.tcl: spare gate groups of the top level
# ==========================================================================

set block [flow_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Group contents
# --------------------------------------------------------------------------

# The kit has no two-input mux. An AO22 with the group's inverter on one
# select leg stands in for it.
set spare_members {
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    aoi21  AOI21x1_ASAP7_75t_R
    inv    INVx1_ASAP7_75t_R
    ao22   AO22x1_ASAP7_75t_R
    flop   SDFHx1_ASAP7_75t_R
    tie    TIELOx1_ASAP7_75t_R
}

set group_width 0.0
set group_area  0.0
dict for {kind name} $spare_members {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    set width [flow_um [$master getWidth]]
    set group_width [expr {$group_width + $width}]
    set group_area  [expr {$group_area + $width * [flow_um [$master getHeight]]}]
}

set top_spare_share 0.02
set cell_area [dict get [flow_cell_counts] std_area]
set wanted [expr {round($top_spare_share * $cell_area / $group_area)}]

# --------------------------------------------------------------------------
# Rows by height
# --------------------------------------------------------------------------

# The floorplan cut the rows around the partitions and SRAMs, so every
# row piece lies in an end region or a channel.
set lines [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set line_heights [lsort -integer [dict keys $lines]]

proc spare_line_at {y} {
    global line_heights
    set best [lindex $line_heights 0]
    foreach height $line_heights {
        if {abs($height - $y) < abs($best - $y)} {
            set best $height
        }
    }
    return $best
}

# --------------------------------------------------------------------------
# Even spread
# --------------------------------------------------------------------------

# Bands of rows at one pitch, with groups spaced at the same pitch along
# every row piece of a band. A piece too short for that still gets one
# group if it holds a whole group, so each channel has a column of them.
proc spare_spread {pitch} {
    global block lines group_width
    set core [$block getCoreArea]
    set spots {}
    for {set y [expr {[$core yMin] + [flow_dbu [expr {$pitch / 2}]]}]} {$y < [$core yMax]} \
        {incr y [flow_dbu $pitch]} {
        set line [spare_line_at $y]
        foreach piece [dict get $lines $line] {
            lassign $piece low high orient
            set length [expr {[flow_um [expr {$high - $low}]] - $group_width}]
            if {$length < 0} {
                continue
            }
            set count [expr {max(1, int(floor($length / $pitch)))}]
            set step  [expr {$length / $count}]
            for {set i 0} {$i < $count} {incr i} {
                set x [expr {$low + [flow_dbu [expr {($i + 0.5) * $step}]]}]
                lappend spots [list $x $line $orient]
            }
        }
    }
    return $spots
}

set low_pitch  2.0
set high_pitch 60.0
for {set round 0} {$round < 30} {incr round} {
    set pitch [expr {($low_pitch + $high_pitch) / 2}]
    if {[llength [spare_spread $pitch]] > $wanted} {
        set low_pitch $pitch
    } else {
        set high_pitch $pitch
    }
}
set spots [spare_spread $high_pitch]
puts [format "spares: %d groups wanted, %d spread at a pitch of %.1f um" \
    $wanted [llength $spots] $high_pitch]

# --------------------------------------------------------------------------
# Groups at the tap conversion
# --------------------------------------------------------------------------

# Change 2 of the B-stepping lands in the registers that take the solver's
# converted taps and their saturation flag. Each needs a whole group within
# 15 um, so a group is added beside any that the spread leaves further than
# 10 um, which keeps room for legalization.
set conversion_flops [concat \
    [flow_insts {u_eng*.u_solver.coef_write_data*}] \
    [flow_insts {u_eng*.u_solver.snap_status*}]]
if {![llength $conversion_flops]} {
    error "spares: no tap conversion registers found"
}

set added 0
foreach flop $conversion_flops {
    lassign [$flop getLocation] x y
    set near 0
    foreach spot $spots {
        lassign $spot spot_x spot_y
        set centre_x [expr {$spot_x + [flow_dbu [expr {$group_width / 2}]]}]
        if {hypot([flow_um [expr {$centre_x - $x}]], [flow_um [expr {$spot_y - $y}]]) <= 10.0} {
            set near 1
            break
        }
    }
    if {$near} {
        continue
    }
    set line [spare_line_at $y]
    foreach piece [dict get $lines $line] {
        lassign $piece low high orient
        if {$x >= $low && $x < $high} {
            set spot_x [expr {min($x, $high - [flow_dbu $group_width])}]
            lappend spots [list [expr {max($low, $spot_x)}] $line $orient]
            incr added
            break
        }
    }
}
puts "spares: $added groups added beside [llength $conversion_flops] tap conversion registers"

# --------------------------------------------------------------------------
# Groups at the merge's L0 write
# --------------------------------------------------------------------------

# Change 1 of the B-stepping adds 2^33 to bits 41:33 of the L0 that each
# engine's merge writes to its snapshot, between the sum registers and
# the SRAM's data pins. That takes about 37 gates an engine, 13 of them
# NOR2, so each engine gets merge_groups groups around the point halfway
# between those registers and pins, nearest first, on every other row and
# two groups apart along a row, so that they leave the merge's own cells
# room. The change needs no flop, so these groups have none, which keeps
# them off the scan chains and the clock tree. A derivative on the
# released floorplan (the 1.25 GHz grade) has change 1 in its logic and
# gets none.
set merge_groups [expr {[info exists ::env(FLOW_RELEASED)] ? 0 : 16}]
set merge_width 0.0
dict for {kind name} $spare_members {
    if {$kind ne "flop"} {
        set merge_width [expr {$merge_width + [flow_um [[$db findMaster $name] getWidth]]}]
    }
}

proc spare_centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc spare_box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach engine [expr {$merge_groups ? {u_eng0 u_eng1} : {}}] {
    set register_points {}
    foreach inst [flow_insts $engine.u_merge.sum_q*] {
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
        if {[regexp {\.sum_q\[([0-9]+)\]$} $name -> bit] && $bit >= 33 && $bit <= 41} {
            lappend register_points [spare_box_centre [$inst getBBox]]
        }
    }
    set macro [$block findInst $engine.u_snap_ram.u_macro]
    if {$macro eq "NULL" || [llength $register_points] != 9} {
        error "spares: $engine has [llength $register_points] of the 9 L0 sum registers, or no snapshot SRAM"
    }
    set pin_points {}
    foreach bit {33 34 35 36 37 38 39 40 41} {
        set iterm [$macro findITerm "wd_in\[$bit\]"]
        if {$iterm eq "NULL"} {
            error "spares: $engine snapshot SRAM has no pin wd_in\[$bit\]"
        }
        lappend pin_points [spare_box_centre [$iterm getBBox]]
    }
    lassign [spare_centroid [list [spare_centroid $register_points] [spare_centroid $pin_points]]] anchor_x anchor_y

    # Candidates every group width along the row pieces within 20 um of
    # the anchor, by the distance of their centre from it
    set width [flow_dbu $merge_width]
    set candidates {}
    set row_pitch [flow_dbu 0.27]
    dict for {line pieces} $lines {
        if {abs($line - $anchor_y) > [flow_dbu 20.0] || [expr {round(($line - $anchor_y) / $row_pitch)}] % 2} {
            continue
        }
        foreach piece $pieces {
            lassign $piece low high orient
            for {set x $low} {$x + $width <= $high} {incr x $width} {
                set d [expr {hypot($x + $width / 2.0 - $anchor_x, $line - $anchor_y)}]
                lappend candidates [list $d $x $line $orient]
            }
        }
    }
    set taken 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate d x line orient
        set clear 1
        foreach spot $spots {
            lassign $spot spot_x spot_y
            if {$spot_y == $line && abs($spot_x - $x) < 2 * $width} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        lappend spots [list $x $line $orient logic]
        incr taken
        if {$taken == $merge_groups} {
            break
        }
    }
    if {$taken < $merge_groups} {
        error "spares: only $taken of $merge_groups groups fit by $engine's merge"
    }
    puts [format "spares: %d groups by %s's L0 write, around (%.1f, %.1f) um, the farthest %.1f um from it" \
        $taken $engine [flow_um $anchor_x] [flow_um $anchor_y] [flow_um [expr {round($d)}]]]
}

# --------------------------------------------------------------------------
# Instances
# --------------------------------------------------------------------------

# Every input is tied low by the group's own tie cell, and the flop hangs
# on core_clk so that it can be used without a new clock branch. The flop
# takes the scan enable and its QN gets a net, so that the stitch that
# follows puts it on a chain. It gets no dont_touch, because that stops
# the clock tree builder.
set clock_net [[$block findBTerm core_clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set logic_cells {}
set tie_nets {}
set spare_area 0.0
set index 0
foreach spot $spots {
    lassign $spot x y orient only
    set prefix [format "spare_%03d" $index]
    set low_net [odb::dbNet_create $block ${prefix}_low]
    lappend tie_nets ${prefix}_low
    dict for {kind name} $spare_members {
        if {$kind eq "flop" && $only eq "logic"} {
            continue
        }
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        set spare_area [expr {$spare_area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        foreach iterm [$inst getITerms] {
            set term [$iterm getMTerm]
            if {[$term getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$term getName] eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$term getName] eq "SE"} {
                $iterm connect $enable_net
            } elseif {$kind eq "flop" && [$term getName] eq "SI"} {
                continue
            } elseif {$kind eq "flop" && [$term getName] eq "QN"} {
                $iterm connect [odb::dbNet_create $block ${prefix}_flop_qn]
            } elseif {[$term getIoType] eq "INPUT" || $kind eq "tie"} {
                $iterm connect $low_net
            }
        }
        if {$kind ne "flop"} {
            lappend logic_cells ${prefix}_$kind
        }
    }
    incr index
}

global_connect
set_dont_touch [get_cells $logic_cells]
set_dont_touch [get_nets $tie_nets]

puts [format "spares: %d groups, %.1f um2, %.2f%% of %.1f um2 of cells" \
    [llength $spots] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
