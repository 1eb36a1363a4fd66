# ==========================================================================
# top_ir.tcl: static drop of the top grid fed at the bumps
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl
set ::clock_tree_built 1
flow_load
read_spef [file rootname $::env(FLOW_INPUT)].spef

set output $::env(FLOW_OUTPUT)

# SS supply in volts
set supply 0.63

# --------------------------------------------------------------------------
# Recorded figures
# --------------------------------------------------------------------------

proc read_lines {path} {
    if {![file exists $path]} {
        error "top_ir: $path is missing"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    return $lines
}

# Each partition draws the power of its own sign-off run, of the revision
# in TOP_IR_VARIANT.
set variant $::env(TOP_IR_VARIANT)
set block_mw [dict create]
foreach line [read_lines $::env(FLOW_ROOT)/runs/signoff.csv] {
    lassign [split $line ,] run figure value
    foreach block $flow_blocks {
        if {$run eq "$block-$variant" && $figure eq "power_mw"} {
            dict set block_mw $block $value
        }
    }
}

# Each SRAM draws its Liberty power and the limits' figure on top.
set macro_mw [dict create]
foreach line [read_lines $::env(FLOW_ROOT)/signoff/npa_top.limits.toml] {
    if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro value]} {
        dict set macro_mw $macro $value
    }
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

# No workload has run on the top's netlist. Its cells take the default
# activity, propagated from inputs that toggle 0.1 times a core_clk cycle
# at a duty of 0.5, with every clock running. On the partition this gives
# about five times the cell power of its sign-off workload.
set input_activity 0.1
set_power_activity -input -activity $input_activity -duty 0.5
report_power -digits 4 > ${output}_power.rpt

# --------------------------------------------------------------------------
# Instance power
# --------------------------------------------------------------------------

set scene     [sta::cmd_scene]
set block_instances [dict create]
set parts_mw  0.0
set srams_mw  0.0
set cells_mw  0.0
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set liberty_mw [expr {1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
    if {$master in $flow_blocks} {
        dict set block_instances $name $master
        if {![dict exists $block_mw $master]} {
            error "top_ir: runs/signoff.csv records no power_mw of $master"
        }
        set power_mw [dict get $block_mw $master]
        set parts_mw [expr {$parts_mw + $power_mw}]
    } elseif {$master in $flow_macros} {
        if {![dict exists $macro_mw $master]} {
            error "top_ir: the limits give no macro_mw for $master"
        }
        set power_mw [expr {$liberty_mw + [dict get $macro_mw $master]}]
        set srams_mw [expr {$srams_mw + $power_mw}]
    } else {
        set cells_mw [expr {$cells_mw + $liberty_mw}]
        continue
    }
    set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $power_mw}]
}

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The currents on VSS are taken at this voltage too.
set_pdnsim_net_voltage -net VDD -voltage $supply

# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------

# A point that lies on no strap of its net would be moved silently to the
# nearest node, so every point is checked against the net's M9 wires.
proc top_straps {net} {
    set straps {}
    foreach wire [[[flow_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [flow_um [$box xMin]] [flow_um [$box yMin]] \
                                     [flow_um [$box xMax]] [flow_um [$box yMax]]]
            }
        }
    }
    return $straps
}

proc on_strap {straps x y} {
    foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return 1
        }
    }
    return 0
}

set points [dict create]
set rail ""
foreach line [read_lines $::env(FLOW_ROOT)/signoff/npa_top_sources.toml] {
    if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} {
        set straps [top_straps $rail]
    }
    foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
        if {$layer ne "M9"} {
            error "top_ir: feed point ($x, $y) of $rail is on $layer, not on the grid's top layer M9"
        }
        if {![on_strap $straps $x $y]} {
            error "top_ir: feed point ($x, $y) lies on no M9 wire of $rail"
        }
        dict lappend points $rail [list $x $y]
    }
}

# The tool takes a source as a square, so each point gets the smallest
# one, the M9 minimum width.
set point_size [flow_um [[[ord::get_db_tech] findLayer M9] getWidth]]

# --------------------------------------------------------------------------
# Drop on each net
# --------------------------------------------------------------------------

set figures [open ${output}.txt w]
puts $figures "# npa_top [file tail $::env(FLOW_INPUT)] at SS, fed only at the bump points"
puts $figures "# no workload: inputs toggle $input_activity times a core_clk cycle at a duty of 0.5, propagated"
puts $figures [format "power total_mw %.2f partitions_mw %.2f srams_mw %.2f cells_mw %.2f activity %s" \
    [expr {$parts_mw + $srams_mw + $cells_mw}] $parts_mw $srams_mw $cells_mw $input_activity]

foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        error "top_ir: no feed points for $net"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources [open ${output}_$net.vsrc w]
    foreach point [dict get $points $net] {
        puts $sources [format "%s, %s, %.3f, %.3f" {*}$point $point_size $volts]
    }
    close $sources

    analyze_power_grid -net $net -vsrc ${output}_$net.vsrc -voltage_file ${output}_$net.voltage.csv

    # Worst supply terminal of any cell, SRAM or partition. A partition is
    # one terminal, joined to every via stack on its M5 straps, so its
    # figure is the stacks' common voltage and its own drop comes on top.
    set worst -1.0
    foreach line [lrange [read_lines ${output}_$net.voltage.csv] 1 end] {
        lassign [split $line ,] instance terminal layer x y voltage
        if {$voltage eq ""} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $instance $x $y]
        }
    }
    if {$worst < 0} {
        error "top_ir: no supply terminal on $net"
    }
    puts $figures [format "net %s supply_mv %.1f drop_mv %.3f drop_pct %.3f points %d at %s x %.3f y %.3f" \
        $net [expr {1e3 * $supply}] [expr {1e3 * $worst}] [expr {100 * $worst / $supply}] \
        [llength [dict get $points $net]] {*}$place]

    # Each partition's stacks, for the sum with its own drop
    foreach line [lrange [read_lines ${output}_$net.voltage.csv] 1 end] {
        lassign [split $line ,] instance terminal layer x y voltage
        if {$voltage eq "" || ![dict exists $block_instances $instance]} {
            continue
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        puts $figures [format "block %s net %s drop_mv %.3f drop_pct %.3f" \
            $instance $net [expr {1e3 * $drop}] [expr {100 * $drop / $supply}]]
    }
}
close $figures
