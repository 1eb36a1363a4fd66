# ==========================================================================
# design.tcl: reading, saving and querying a level's design
# ==========================================================================

set flow_platform $::env(FLOW_HOME)/platforms/asap7

proc flow_lefs {} {
    global flow_platform flow_macros
    set lefs [list $flow_platform/lef/asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        lappend lefs $flow_platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $flow_macros {
        lappend lefs $flow_platform/lef/$macro.lef
    }
    foreach block $::flow_blocks {
        lappend lefs $::env(FLOW_PART_VIEWS)/$block.lef
    }
    return $lefs
}

# With several corners, each corner reads its own Liberty files, and the
# wire values and constraints serve them all.
proc flow_load {{corners SS}} {
    global flow_platform
    set input $::env(FLOW_INPUT)
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        foreach lef [flow_lefs] {
            read_lef $lef
        }
    }
    foreach corner $corners {
        foreach lib [flow_liberty $corner] {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $lib
            } else {
                read_liberty $lib
            }
        }
    }
    if {[file extension $input] ne ".odb"} {
        read_verilog $input
        link_design $::env(FLOW_LEVEL)
    }
    read_sdc $::env(FLOW_SDC)
    source $flow_platform/setRC.tcl
    set_thread_count $::env(FLOW_THREADS)
    set_dont_use $::flow_dont_use

    # Settings that belong to one layout tool alone
    if {[info exists ::env(FLOW_TOOL_HOOK)] && $::env(FLOW_TOOL_HOOK) ne ""} {
        source $::env(FLOW_TOOL_HOOK)
    }
}

proc flow_save {} {
    write_db $::env(FLOW_OUTPUT).odb
    write_def $::env(FLOW_OUTPUT).def
    write_verilog $::env(FLOW_OUTPUT).v
}

# One round of repair on extracted wires, whose changes are placed and
# globally routed in place; the caller routes them in detail.
proc flow_repair_routed {setup_margin hold_margin} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
}

proc flow_block {} {
    return [ord::get_db_block]
}

proc flow_insts {pattern} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command flow_by_name $found]
}

proc flow_insts_of {master_pattern} {
    set found {}
    foreach inst [[flow_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command flow_by_name $found]
}

proc flow_by_name {a b} {
    string compare [$a getName] [$b getName]
}

proc flow_um {dbu} {
    expr {double($dbu) / [[flow_block] getDbUnitsPerMicron]}
}

proc flow_dbu {um} {
    expr {round($um * [[flow_block] getDbUnitsPerMicron])}
}

# --------------------------------------------------------------------------
# Derivatives on a released floorplan
# --------------------------------------------------------------------------

# A derivative (the 1.25 GHz grade) keeps the released outline and pins.
# FLOW_RELEASED names the Tcl file that scripts/released_floorplan.py wrote
# from the released routed DEF; without it this returns 0 and the level
# sizes its own floorplan.
proc flow_released {} {
    if {![info exists ::env(FLOW_RELEASED)] || $::env(FLOW_RELEASED) eq ""} {
        return 0
    }
    uplevel #0 [list source $::env(FLOW_RELEASED)]
    return 1
}

# Moves every signal pin to its released rectangle. A pin of the block
# that the release does not hold, or the reverse, stops the stage.
proc flow_place_released_pins {} {
    set block [flow_block]
    set tech  [ord::get_db_tech]
    set placed 0
    foreach pin $::released_pins {
        lassign $pin name layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || $bterm eq ""} {
            error "floorplan: released pin $name is not a port of [$block getName]"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus PLACED
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "floorplan: port [$bterm getName] has no released pin"
        }
    }
    puts "floorplan: $placed pins at their released places"
}
