# ==========================================================================
# common.tcl: spare-cell rewiring on a routed database
# ==========================================================================

# The caller sets eco_name, reports and scenes, loads the database and
# reads its parasitics.

# --------------------------------------------------------------------------
# Timing queries
# --------------------------------------------------------------------------

proc design_slacks {} {
    set slacks {}
    foreach scene $::scenes {
        dict set slacks $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}

# Worst setup path at SS in func into a list of pins
proc worst_setup {pins {through {}}} {
    set options [expr {[llength $through] ? [list -through $through] : {}}]
    set path [lindex [find_timing_paths {*}$options -to $pins -path_delay max -scenes SS] 0]
    dict create slack [get_property $path slack] arrival [get_property $path arrival] \
        from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]
}

proc sta_pin {inst pin} {
    get_pins [$inst getName]/$pin
}

# --------------------------------------------------------------------------
# Registers and places
# --------------------------------------------------------------------------

# Registers by RTL name
set registers {}
foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} name
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "$::eco_name: no register $name"
    }
    dict get $::registers $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {hypot($ax - $bx, $ay - $by)}
}

# Placement and wire length of every instance and net
proc placement_list {} {
    set placed {}
    foreach inst [[flow_block] getInsts] {
        lappend placed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort -index 0 $placed
}

proc wire_lengths {} {
    set lengths {}
    foreach net [[flow_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set lengths [$net getName] [$wire getLength]
        }
    }
    return $lengths
}

# --------------------------------------------------------------------------
# Random simulation of netlist cones
# --------------------------------------------------------------------------

# Bit-parallel words of 64 random patterns, set on the outputs of
# registers and ports and carried through the gates' Liberty functions.
set word_mask 0xFFFFFFFFFFFFFFFF
set word_count 4
expr {srand(1)}

proc random_word {} {
    set word 0
    for {set i 0} {$i < 4} {incr i} {
        set word [expr {($word << 16) | int(rand() * 65536)}]
    }
    return $word
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Tcl expression of a cell output, or "" for registers and macros
proc gate_function {master pin} {
    set key $master/$pin
    if {![info exists ::gate_functions($key)]} {
        set function ""
        set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
        if {$lib_pin ne ""} {
            set function [get_property $lib_pin function]
        }
        switch -regexp -- $function {
            {^0$}        { set function 0 }
            {^1$}        { set function $::word_mask }
            {^[^A-Za-z]*$} { set function "" }
        }
        set function [string map {! ~ * & + |} $function]
        set ::gate_functions($key) [regsub -all {\m([A-Za-z]\w*)\M} $function {$in(\1)}]
    }
    return $::gate_functions($key)
}

proc net_value {net} {
    set name [$net getName]
    if {[info exists ::net_values($name)]} {
        return $::net_values($name)
    }
    set driver [net_driver $net]
    set function ""
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![$master isSequential] && ![$master isBlock]} {
            set function [gate_function [$master getName] [[$driver getMTerm] getName]]
        }
    }
    if {$function eq ""} {
        set value [random_word]
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
            }
        }
        set value [expr {[expr $function] & $::word_mask}]
    }
    set ::net_values($name) $value
}

# Combinational fan-in of a net
proc cone_nets {net} {
    set found [dict create]
    set stack [list $net]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        if {[dict exists $found [$current getName]]} {
            continue
        }
        dict set found [$current getName] $current
        set driver [net_driver $current]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] ||
            [gate_function [$master getName] [[$driver getMTerm] getName]] eq ""} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend stack [$iterm getNet]
            }
        }
    }
    dict values $found
}

# A register's value is the complement of its QN net.
proc register_value {name} {
    set qn [[[register $name] findITerm QN] getNet]
    expr {~[net_value $qn] & $::word_mask}
}

# --------------------------------------------------------------------------
# Spare groups
# --------------------------------------------------------------------------

set spare_groups {}
foreach inst [flow_insts spare_*] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
        dict set spare_groups $group $role $inst
    }
}

# A spare is free while every input hangs on its group's tie net and no
# change has claimed it.
set claimed {}
set used_groups {}

proc spare_free {group role} {
    set inst [dict get $::spare_groups $group $role]
    if {[$inst getName] in $::claimed} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getName] ne "spare_${group}_low"} {
            return 0
        }
    }
    return 1
}

# Free cells of the given kinds (role names without their index) from the
# group whose cells stand nearest an instance, judged by the farthest cell
proc take_spares {anchor kinds} {
    set best {}
    set best_distance Inf
    dict for {group cells} $::spare_groups {
        set taken {}
        set farthest 0.0
        foreach kind $kinds {
            set found ""
            foreach role [lsort [dict keys $cells $kind*]] {
                set inst [dict get $cells $role]
                if {[regexp "^$kind\\d*$" $role] && [spare_free $group $role] && $inst ni $taken} {
                    set found $inst
                    break
                }
            }
            if {$found eq ""} {
                set farthest Inf
                break
            }
            lappend taken $found
            set farthest [expr {max($farthest, [distance $anchor $found])}]
        }
        if {$farthest < $best_distance} {
            set best $taken
            set best_distance $farthest
            set best_group $group
        }
    }
    if {![llength $best]} {
        error "$::eco_name: no spare group has free $kinds"
    }
    foreach inst $best {
        lappend ::claimed [$inst getName]
        unset_dont_touch [get_cells [$inst getName]]
    }
    unset_dont_touch [get_nets spare_${best_group}_low]
    dict set ::used_groups $best_group 1
    return $best
}

# Used spares and the tie nets stay untouchable for later repair.
proc hold_spares {} {
    set_dont_touch [get_cells $::claimed]
    foreach group [dict keys $::used_groups] {
        set_dont_touch [get_nets spare_${group}_low]
    }
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

set touched [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create [flow_block] $name]
    touch $net
    return $net
}

# Among nets of one function, the one whose driver stands nearest a cell
proc nearest_net {nets cell} {
    set best NULL
    set best_distance Inf
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [distance [$driver getInst] $cell] < $best_distance} {
            set best $net
            set best_distance [distance [$driver getInst] $cell]
        }
    }
    return $best
}

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

proc route_violations {} {
    set file [open $::reports/${::eco_name}_drc.rpt]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# The router rips up the neighbours of its first violations and can send
# one on a long detour (68 um of wire became 185 um in one trial). Such
# nets lose their wires and are routed once more.
proc detours {} {
    set found {}
    dict for {name length} [wire_lengths] {
        if {[dict exists $::touched $name] || ![dict exists $::lengths_before $name]} {
            continue
        }
        set old [dict get $::lengths_before $name]
        if {$length - $old > [flow_dbu 10.0] && $length > 1.25 * $old} {
            lappend found $name
        }
    }
    return $found
}

# Called between global_route -start_incremental and the edits' end: the
# touched nets lose their wires, and only they are routed again.
#
# The router may move the wires of sound nets to make way. On the
# partition, whose M5 straps stand every 1.488 um, that moved 270 nets
# beside the 22 touched by change 1 (the sign-off's nets_rerouted read 282
# against its goal of 80). With keep_neighbours set, every other net's
# wire is FIXED for the route and ROUTED again after it, so that only the
# touched nets get new wires; change 1 then routes clean with 22 nets.
set keep_neighbours 0

proc route_touched {} {
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set fixed {}
    if {$::keep_neighbours} {
        foreach net [[flow_block] getNets] {
            if {![dict exists $::touched [$net getName]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                $net setWireType FIXED
                lappend fixed $net
            }
        }
        puts "$::eco_name: the wires of [llength $fixed] untouched nets are held FIXED for the route"
    }
    global_route -end_incremental -congestion_report_file $::reports/${::eco_name}_congestion.rpt
    detailed_route -output_drc $::reports/${::eco_name}_drc.rpt -droute_end_iter 64 -verbose 1

    set detoured [detours]
    if {[llength $detoured]} {
        puts "$::eco_name: routing again [llength $detoured] detoured nets: $detoured"
        foreach name $detoured {
            odb::dbWire_destroy [[[flow_block] findNet $name] getWire]
        }
        detailed_route -output_drc $::reports/${::eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
    }

    # A route that stops with violations goes on from its wires, twice at most.
    for {set round 0} {$round < 2 && [route_violations] > 0} {incr round} {
        detailed_route -output_drc $::reports/${::eco_name}_drc.rpt -droute_end_iter 64 -verbose 1
    }
    foreach net $fixed {
        $net setWireType ROUTED
    }
    set ::violations [route_violations]
    set ::detoured [detours]

    if {[placement_list] ne $::placed_before} {
        error "$::eco_name: an instance was added, removed or moved"
    }
}

# Written before extraction, as in the final stage; the parasitics of the
# changed layout follow.
proc save_extracted {} {
    flow_save
    if {$::violations == 0} {
        extract_parasitics -ext_model_file $::flow_platform/rcx_patterns.rules
        write_spef $::env(FLOW_OUTPUT).spef
        read_spef $::env(FLOW_OUTPUT).spef
    }
}

proc figure {table args} {
    if {![dict exists $table {*}$args]} {
        return -
    }
    format %.1f [dict get $table {*}$args]
}

# Slack by scene before and after, into an open report
proc report_scenes {file before after} {
    puts $file [format "%-10s %12s %12s %12s %12s" Scene "setup before" "setup after" "hold before" "hold after"]
    foreach scene $::scenes {
        lassign [dict get $before $scene] setup_before hold_before
        lassign {- -} setup_after hold_after
        if {[dict exists $after $scene]} {
            lassign [lmap slack [dict get $after $scene] {format %.1f $slack}] setup_after hold_after
        }
        puts $file [format "%-10s %12.1f %12s %12.1f %12s" $scene $setup_before $setup_after $hold_before $hold_after]
    }
}
