# ==========================================================================
# change2.tcl: changes 2 and 1 of revision B at the top
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl

set ::clock_tree_built 1
flow_load {SS FF}
flow_shift_scenes
set_routing_layers -signal $route_signal -clock $route_clock

set start_time [clock seconds]
set eco_name change2
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set scenes {SS FF shift_SS shift_FF}
source $::env(FLOW_ROOT)/flow/eco/common.tcl

# --------------------------------------------------------------------------
# Tap conversions of each engine
# --------------------------------------------------------------------------

# The solver's ring slot 0 is one packed register of 288 bits. Each tap
# takes its sign and its guard bit (bit 5 of the magnitude) from it:
# p1, p2 and p3 at bits 95, 71 and 47 down, r1 at bit 283 down.
set tap_bits {
    u_tap1 {sign 95  guard 77}
    u_tap2 {sign 71  guard 53}
    u_tap3 {sign 47  guard 29}
    u_tap4 {sign 283 guard 266}
}

set taps {}
foreach engine {u_eng0 u_eng1} {
    dict for {tap bits} $tap_bits {
        set carry [[flow_block] findNet $engine.u_solver.$tap.carry_in]
        if {$carry eq "NULL"} {
            error "change2: no net $engine.u_solver.$tap.carry_in"
        }
        set driver [net_driver $carry]
        if {$driver eq "NULL" || [gate_function [[[$driver getInst] getMaster] getName] Y] ne {~$in(A)}} {
            error "change2: $engine.u_solver.$tap.carry_in is not driven by an inverter"
        }
        set first [expr {16 * ([string index $tap end] - 1)}]
        set flops {}
        for {set bit $first} {$bit < $first + 16} {incr bit} {
            lappend flops [register $engine.u_solver.coef_write_data\[$bit\]]
        }
        dict set taps $engine.$tap [dict create \
            carry    $carry \
            inverter [$driver getInst] \
            sign     $engine.u_solver.ring\[0\]\[[dict get $bits sign]\] \
            guard    [register $engine.u_solver.ring\[0\]\[[dict get $bits guard]\]] \
            flops    $flops]
    }
}

# The carry-in of revision A is the sign. The check holds the bit
# numbers above to the netlist before anything is changed.
for {set word 0} {$word < $word_count} {incr word} {
    array unset net_values
    dict for {name fields} $taps {
        if {[net_value [dict get $fields carry]] != [register_value [dict get $fields sign]]} {
            error "change2: the carry-in of $name is not [dict get $fields sign]"
        }
    }
}

# --------------------------------------------------------------------------
# Timing before the change
# --------------------------------------------------------------------------

read_spef [file rootname $::env(FLOW_INPUT)].spef
set before [design_slacks]

proc tap_timing {fields} {
    dict create conversion [worst_setup [lmap flop [dict get $fields flops] {sta_pin $flop D}]]
}

dict for {name fields} $taps {
    dict set timing_before $name [tap_timing $fields]
}

set placed_before [placement_list]
set lengths_before [wire_lengths]

# --------------------------------------------------------------------------
# Edit
# --------------------------------------------------------------------------

# carry_in = sign ^ guard, which equals ~sign ^ ~guard. Both complements
# are at hand, the sign's at the input of the inverter that drove the
# carry-in and the guard's at its register's QN, so the group's NOR2 and
# AOI21 form it in two stages: AOI21(~s, ~g, NOR2(~s, ~g)). The old
# inverter is left without a load.
# Spare groups by tap. The carry-in starts a ripple chain, so its gates
# must stand near the chain's first cells. Each engine's four taps lie
# close together and share the nearest groups, so the groups are given
# out as a whole: of the six nearest each tap, the assignment whose
# farthest group is nearest wins.
proc carry_anchor {fields} {
    foreach iterm [[dict get $fields carry] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    error "$::eco_name: [[dict get $fields carry] getName] has no load"
}

proc group_distance {group fields} {
    set anchor [carry_anchor $fields]
    set farthest 0.0
    foreach role {nor2 aoi21} {
        set farthest [expr {max($farthest, [distance [dict get $::spare_groups $group $role] $anchor])}]
    }
    return $farthest
}

proc permutations {items count} {
    if {$count == 0} {
        return {{}}
    }
    set result {}
    foreach item $items {
        set rest [lsearch -all -inline -not -exact $items $item]
        foreach tail [permutations $rest [expr {$count - 1}]] {
            lappend result [concat [list $item] $tail]
        }
    }
    return $result
}

set assignment {}
foreach engine {u_eng0 u_eng1} {
    set names [lsearch -all -inline [dict keys $taps] $engine.*]
    set candidates {}
    foreach name $names {
        set ranked [lsort -real -index 1 [lmap group [dict keys $spare_groups] {
            if {![spare_free $group nor2] || ![spare_free $group aoi21]} continue
            list $group [group_distance $group [dict get $taps $name]]
        }]]
        foreach entry [lrange $ranked 0 5] {
            lappend candidates [lindex $entry 0]
        }
    }
    set candidates [lsort -unique $candidates]
    set best {}
    set best_cost {Inf Inf}
    foreach choice [permutations $candidates [llength $names]] {
        set worst 0.0
        set total 0.0
        foreach name $names group $choice {
            set gap [group_distance $group [dict get $taps $name]]
            set worst [expr {max($worst, $gap)}]
            set total [expr {$total + $gap}]
        }
        if {$worst < [lindex $best_cost 0] || ($worst == [lindex $best_cost 0] && $total < [lindex $best_cost 1])} {
            set best $choice
            set best_cost [list $worst $total]
        }
    }
    foreach name $names group $best {
        dict set assignment $name $group
    }
    puts [format "change2: %s, spare groups %s, farthest %.1f um from a carry-in's first load" \
        $engine [join $best {, }] [lindex $best_cost 0]]
}

global_route -start_incremental

dict for {name fields} $taps {
    set inverter [dict get $fields inverter]
    set carry    [dict get $fields carry]
    set prefix   change2_[string map {. _} $name]
    set sign_n   [[$inverter findITerm A] getNet]
    set guard_n  [[[dict get $fields guard] findITerm QN] getNet]

    set group [dict get $assignment $name]
    set both_gate [dict get $spare_groups $group nor2]
    set gate [dict get $spare_groups $group aoi21]
    foreach inst [list $both_gate $gate] {
        lappend claimed [$inst getName]
        unset_dont_touch [get_cells [$inst getName]]
    }
    unset_dont_touch [get_nets spare_${group}_low]
    dict set used_groups $group 1

    set both [new_net ${prefix}_both]
    [$inverter findITerm Y] disconnect
    connect $both_gate A $sign_n
    connect $both_gate B $guard_n
    connect $both_gate Y $both
    connect $gate A1 $sign_n
    connect $gate A2 $guard_n
    connect $gate B $both
    connect $gate Y $carry

    dict set taps $name cells [list $both_gate $gate]
}

hold_spares

# --------------------------------------------------------------------------
# Check of the new carry-in
# --------------------------------------------------------------------------

for {set word 0} {$word < $word_count} {incr word} {
    array unset net_values
    dict for {name fields} $taps {
        set expected [expr {[register_value [dict get $fields sign]] ^ ~[net_value [[[dict get $fields guard] findITerm QN] getNet]]}]
        if {[net_value [dict get $fields carry]] != ($expected & $word_mask)} {
            error "change2: the new carry-in of $name is not sign ^ guard"
        }
    }
}
puts "change2: every carry-in equals sign ^ guard on [expr {64 * $word_count}] patterns"

# The whole conversion against the patched RTL: each tap's 16 bits, from
# random slots and from magnitudes of 32,767 and 32,768 with the guard
# bit set, which must now saturate. The solver is held in its store
# phase at slot 0 (phase 4, base and slot 0), where the register takes
# the tap.
proc ring_bit {engine bit} {
    register $::engine_prefix($engine)\[$bit\]
}

proc set_register {inst word} {
    set ::net_values([[[$inst findITerm QN] getNet] getName]) [expr {~$word & $::word_mask}]
}

proc inst_value {inst} {
    expr {~[net_value [[$inst findITerm QN] getNet]] & $::word_mask}
}

proc lane_bit {word lane} {
    expr {($word >> $lane) & 1}
}

proc converted {negative guard magnitude} {
    set value [expr {((($negative ? 0x3FFFF : 0) ^ $magnitude) + ($negative ^ $guard)) & 0x3FFFF}]
    set top [expr {$value >> 15}]
    if {$top != 0 && $top != 7} {
        return [expr {$negative ? 0x8000 : 0x7FFF}]
    }
    expr {$value & 0xFFFF}
}

set slot_fields {u_tap1 {95 72} u_tap2 {71 48} u_tap3 {47 24} u_tap4 {283 261}}
foreach engine {u_eng0 u_eng1} {
    set engine_prefix($engine) $engine.u_solver.ring\[0\]
}

set misses 0
set patterns 0
for {set word 0} {$word < 16} {incr word} {
    array unset net_values
    foreach engine {u_eng0 u_eng1} {
        foreach {bit value} {0 0 1 0 2 1} {
            set_register [register $engine.u_solver.phase\[$bit\]] [expr {$value ? $word_mask : 0}]
        }
        foreach name [dict keys $registers] {
            if {[string first "$engine.u_solver.base\[" $name] != 0 && [string first "$engine.u_solver.slot\[" $name] != 0} {
                continue
            }
            set_register [register $name] 0
        }
    }
    dict for {name fields} $taps {
        lassign [split $name .] engine tap
        lassign [dict get $slot_fields $tap] sign_bit low_bit
        set width [expr {$sign_bit - $low_bit - 6}]
        for {set bit $low_bit} {$bit <= $sign_bit} {incr bit} {
            set value [random_word]
            set offset [expr {$bit - $low_bit - 6}]
            if {$word < 4 && $offset >= 0 && $offset < $width} {
                set edge [expr {$word % 2 ? 32768 : 32767}]
                set value [expr {($value & ~0xFFFF) | (($edge >> $offset) & 1 ? 0xFFFF : 0)}]
            } elseif {$word < 4 && $offset == -1} {
                set value [expr {$value | 0xFFFF}]
            }
            set_register [ring_bit $engine $bit] $value
        }
    }
    dict for {name fields} $taps {
        lassign [split $name .] engine tap
        lassign [dict get $slot_fields $tap] sign_bit low_bit
        set width [expr {$sign_bit - $low_bit - 6}]
        set got [lmap flop [dict get $fields flops] {net_value [[$flop findITerm D] getNet]}]
        for {set lane 0} {$lane < 64} {incr lane} {
            set negative [lane_bit [inst_value [ring_bit $engine $sign_bit]] $lane]
            set guard [lane_bit [inst_value [ring_bit $engine [expr {$low_bit + 5}]]] $lane]
            set magnitude 0
            for {set i 0} {$i < $width} {incr i} {
                set bit [lane_bit [inst_value [ring_bit $engine [expr {$low_bit + 6 + $i}]]] $lane]
                set magnitude [expr {$magnitude | ($bit << $i)}]
            }
            set value 0
            for {set i 0} {$i < 16} {incr i} {
                set value [expr {$value | ([lane_bit [lindex $got $i] $lane] << $i)}]
            }
            set expected [converted $negative $guard $magnitude]
            incr patterns
            if {$value != $expected} {
                incr misses
                if {$misses <= 10} {
                    puts [format "change2: %s, sign %d, guard %d, magnitude %d: tap %04x, expected %04x" \
                        $name $negative $guard $magnitude $value $expected]
                }
            }
        }
    }
}
if {$misses > 0} {
    error "change2: $misses of $patterns conversions differ from the patched RTL"
}
puts "change2: $patterns conversions as the patched RTL"

# Change 1's part at the top
source $::env(FLOW_ROOT)/flow/npa_top/change1.tcl

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

# Every untouched net keeps its wires, so that only the nets of the two
# changes are routed again (route_touched, flow/eco/common.tcl).
set keep_neighbours 1
route_touched

# --------------------------------------------------------------------------
# Database and extracted timing after the change
# --------------------------------------------------------------------------

save_extracted
set after {}
set timing_after {}
if {$violations == 0} {
    set after [design_slacks]
    dict for {name fields} $taps {
        dict set timing_after $name [tap_timing $fields]
    }
    set change1_after [change1_timing]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set file [open $reports/change2.rpt w]
puts $file "Change 2 on [file tail $::env(FLOW_INPUT)], written to [file tail $::env(FLOW_OUTPUT)].odb"
puts $file ""
dict for {name fields} $taps {
    set flop [lindex [dict get $fields flops] 0]
    puts $file "$name: carry-in [[dict get $fields carry] getName]"
    puts $file [format "  %-20s %-22s %16s" "spare cell" master "to the tap bit 0"]
    foreach inst [dict get $fields cells] {
        puts $file [format "  %-20s %-22s %13.2f um" [$inst getName] [[$inst getMaster] getName] [distance $flop $inst]]
    }
    puts $file [format "  %-36s %8s %8s" "setup slack into the tap at SS (ps)" \
        [figure $timing_before $name conversion slack] [figure $timing_after $name conversion slack]]
    puts $file ""
}
change1_report $file $change1_before [expr {[info exists change1_after] ? $change1_after : {}}]
report_scenes $file $before $after
puts $file ""
puts $file "Spare cells used: [llength $claimed]"
puts $file "Router violations after: $violations"
puts $file "Untouched nets 10 um and 25% longer than before: [llength $detoured] $detoured"
puts $file "Run time: [expr {[clock seconds] - $start_time}] s"
close $file

set file [open $reports/change2.rpt]
puts [read $file]
close $file

if {$violations > 0} {
    error "change2: $violations router violations left"
}

flow_report 6_final
