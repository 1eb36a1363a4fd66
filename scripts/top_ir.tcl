# ==========================================================================
# top_ir.tcl: static drop of the top grid fed at the bumps
# ==========================================================================
#
# The top's own drop check. It reads what the sign-off command's drop
# check reads, in the same solver (OpenROAD's analyze_power_grid, run by
# openroad as the command runs it):
#   layout       the routed top's DEF with the LEFs of the kit, the SRAMs
#                and the partition's abstract
#   resistances  the kit's, as ohms a square of each layer and ohms a cut
#                (setRC.tcl of the platform, per micron at the layer's
#                minimum width); a layer for which the kit states none
#                (M8, M9, V9, Pad) takes the value of the layer below
#   feeds        the points of power.sources, each a square as wide as the
#                M9 strap under it
#   load         each instance's power from the command's own power run of
#                the same layout (power/instances.tsv), each SRAM with the
#                limits' macro_mw on top, each partition at the power of
#                its own sign-off run
# and differs from it in one thing alone, the fault recorded in
# runs/top-07-drop-cause: the solver joins a hardened block's terminal to
# one node of each of its pin shapes, the node nearest the terminal, so a
# partition's whole current enters its M5 pin straps in one row across its
# middle. Here the partition's abstract is a run-time copy whose supply
# pins are cut into the pieces under the top's M8 straps
# (scripts/cut_block_pins.py), so that the terminal is joined at each via
# stack, where the partition takes its current from the top. With
# TOP_IR_BLOCK_LEF set to the abstract itself, the check reads as the
# command does.

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl

set output $::env(FLOW_OUTPUT)
set variant $::env(TOP_IR_VARIANT)
# The partitions' run in runs/signoff.csv and the top's limits; the grade
# names its own.
set block_run [expr {[info exists ::env(TOP_IR_BLOCK_RUN)] ? $::env(TOP_IR_BLOCK_RUN) : "npa_part-$variant"}]
set limits_file [expr {[info exists ::env(TOP_IR_LIMITS)] ? $::env(TOP_IR_LIMITS) : "signoff/npa_top.limits.toml"}]

# SS supply in volts, the corner of the limits' [power]
set supply 0.63

proc read_lines {path} {
    if {![file exists $path]} {
        error "top_ir: $path is missing"
    }
    set file [open $path]
    set lines [split [read $file] "\n"]
    close $file
    return $lines
}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

foreach lef [flow_lefs] {
    if {[file tail $lef] eq "npa_part.lef"} {
        set lef $::env(TOP_IR_BLOCK_LEF)
    }
    read_lef $lef
}
read_def $::env(TOP_IR_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {[$block getName] ne "npa_top"} {
    error "top_ir: the layout is of [$block getName], not npa_top"
}
set dbu [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Resistances
# --------------------------------------------------------------------------

# setRC.tcl gives kilo-ohms a micron of a layer at its minimum width, and
# kilo-ohms a cut.
set kit [dict create]
foreach line [read_lines $flow_platform/setRC.tcl] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name value]} {
        dict set kit $name [list $kind $value]
    }
}
set last_metal ""
set last_cut ""
set ohms_line {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} {
        continue
    }
    if {[dict exists $kit $name]} {
        lassign [dict get $kit $name] kind value
        if {$kind eq "layer"} {
            set ohms [expr {1e3 * $value * [$layer getWidth] / double($dbu)}]
        } else {
            set ohms [expr {1e3 * $value}]
        }
    } elseif {$type eq "ROUTING" && $last_metal ne ""} {
        set ohms $last_metal
    } elseif {$type eq "CUT" && $last_cut ne ""} {
        set ohms $last_cut
    } else {
        set ohms 0.0
    }
    $layer setResistance $ohms
    if {$type eq "ROUTING"} {
        set last_metal $ohms
    } elseif {$ohms > 0} {
        set last_cut $ohms
    }
    lappend ohms_line $name [format %.4g $ohms]
}
foreach name {M8 M9 V5 V6 V7 V8} {
    if {![dict exists $ohms_line $name] || [dict get $ohms_line $name] <= 0} {
        error "top_ir: no resistance for $name"
    }
}

# --------------------------------------------------------------------------
# Load
# --------------------------------------------------------------------------

# Each partition draws the power of its own sign-off run of this revision.
set block_mw [dict create]
foreach line [read_lines $::env(FLOW_ROOT)/runs/signoff.csv] {
    lassign [split $line ,] run figure value
    foreach master $flow_blocks {
        if {$run eq $block_run && $figure eq "power_mw"} {
            dict set block_mw $master $value
        }
    }
}

# Each SRAM draws its power from the run and the limits' figure on top.
set macro_mw [dict create]
foreach line [read_lines $::env(FLOW_ROOT)/$limits_file] {
    if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro value]} {
        dict set macro_mw $macro $value
    }
}

# power/instances.tsv of the command's power run: instance, cell, internal,
# switching, leakage and total, in watts.
set watts [dict create]
set lines [read_lines $::env(TOP_IR_POWER)]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "top_ir: $::env(TOP_IR_POWER) has an unknown header"
}
foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        error "top_ir: unparsed line in $::env(TOP_IR_POWER): $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
}

set block_instances [dict create]
set parts_mw 0.0
set srams_mw 0.0
set cells_mw 0.0
set missing 0
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        incr missing
        continue
    }
    set power_w [dict get $watts $name]
    if {$master in $flow_blocks} {
        if {![dict exists $block_mw $master]} {
            error "top_ir: runs/signoff.csv records no power_mw of $block_run"
        }
        dict set block_instances $name $master
        set power_w [expr {1e-3 * [dict get $block_mw $master]}]
        set parts_mw [expr {$parts_mw + 1e3 * $power_w}]
    } elseif {$master in $flow_macros} {
        if {![dict exists $macro_mw $master]} {
            error "top_ir: the limits give no macro_mw for $master"
        }
        set power_w [expr {$power_w + 1e-3 * [dict get $macro_mw $master]}]
        set srams_mw [expr {$srams_mw + 1e3 * $power_w}]
    } else {
        set cells_mw [expr {$cells_mw + 1e3 * $power_w}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power_w
}
if {$missing > 0} {
    error "top_ir: $missing instances of the layout are not in $::env(TOP_IR_POWER)"
}
if {[dict size $block_instances] != 4} {
    error "top_ir: [dict size $block_instances] partitions found, not 4"
}

# --------------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------------

# Each point lies on an M9 strap of its net, and its square is as wide as
# that strap.
proc top_straps {net} {
    set straps {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $straps
}

proc strap_under {straps x y} {
    foreach strap $straps {
        lassign $strap x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
            return $strap
        }
    }
    return ""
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
        set strap [strap_under $straps [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {$strap eq ""} {
            error "top_ir: feed point ($x, $y) lies on no M9 wire of $rail"
        }
        lassign $strap x_min y_min x_max y_max
        set size [expr {double(min($x_max - $x_min, $y_max - $y_min)) / $dbu}]
        dict lappend points $rail [list $x $y $size]
    }
}

# --------------------------------------------------------------------------
# Drop on each net
# --------------------------------------------------------------------------

# Every supply net at its voltage before either is solved
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0.0
    }
}

set figures [open ${output}.txt w]
puts $figures "# npa_top [file tail $::env(TOP_IR_DEF)] at SS, fed only at the bump points"
puts $figures "# block abstract [file tail $::env(TOP_IR_BLOCK_LEF)]; load from [file tail [file dirname [file dirname $::env(TOP_IR_POWER)]]]/power/instances.tsv"
puts $figures "# ohms $ohms_line"
puts $figures [format "power total_mw %.2f partitions_mw %.2f srams_mw %.2f cells_mw %.2f" \
    [expr {$parts_mw + $srams_mw + $cells_mw}] $parts_mw $srams_mw $cells_mw]

foreach net {VDD VSS} {
    if {![dict exists $points $net]} {
        error "top_ir: no feed points for $net"
    }
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set sources [open ${output}_$net.vsrc w]
    foreach point [dict get $points $net] {
        lassign $point x y size
        puts $sources [format "%s, %s, %.3f, %.3f" $x $y $size $volts]
    }
    close $sources

    analyze_power_grid -net $net -vsrc ${output}_$net.vsrc -voltage_file ${output}_$net.voltage.csv

    # Worst supply terminal of any cell, SRAM or partition
    set worst -1.0
    set lines [read_lines ${output}_$net.voltage.csv]
    foreach line [lrange $lines 1 end] {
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

    # Each partition's terminal, for the sum with its own drop
    foreach line [lrange $lines 1 end] {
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
