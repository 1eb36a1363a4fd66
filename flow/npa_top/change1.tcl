# ==========================================================================
# change1.tcl: change 1 of revision B at the top, on spares
# ==========================================================================

# Sourced by change2.tcl between global_route -start_incremental and the
# route of the touched nets.

# --------------------------------------------------------------------------
# Nets of one register bit
# --------------------------------------------------------------------------

# The QN net of a register and every net that buffers or inverters make of
# it, each with its polarity (1 for the register's value)
proc register_family {name} {
    set qn [[[register $name] findITerm QN] getNet]
    set family [list [list $qn 0]]
    set stack $family
    while {[llength $stack]} {
        set stack [lassign $stack entry]
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] || [$master isBlock]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            switch -- [gate_function [$master getName] Y] {
                {$in(A)}  { set next [list [$output getNet] $polarity] }
                {~$in(A)} { set next [list [$output getNet] [expr {!$polarity}]] }
                default   { continue }
            }
            lappend family $next
            lappend stack $next
        }
    }
    return $family
}

proc family_net {family polarity anchor} {
    set nets {}
    foreach entry $family {
        if {[lindex $entry 1] == $polarity} {
            lappend nets [lindex $entry 0]
        }
    }
    if {![llength $nets]} {
        return NULL
    }
    nearest_net $nets $anchor
}

# Input pins of a family that are not its own buffers and inverters
proc family_loads {family} {
    set nets [lmap entry $family {lindex $entry 0}]
    set loads {}
    foreach entry $family {
        lassign $entry net polarity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] in $nets} {
                continue
            }
            lappend loads [list $iterm $polarity]
        }
    }
    return $loads
}

# Register and macro pins that an input pin reaches through logic
proc pin_endpoints {iterm} {
    set found {}
    set seen {}
    set stack [list $iterm]
    while {[llength $stack]} {
        set stack [lassign $stack current]
        set inst [$current getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend found "[$inst getName]/[[$current getMTerm] getName]"
            continue
        }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            if {[$net getName] in $seen} {
                continue
            }
            lappend seen [$net getName]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend stack $load
                }
            }
        }
    }
    lsort -unique $found
}

proc bit_value {word bit} {
    expr {($word >> $bit) & 1}
}

# --------------------------------------------------------------------------
# Merge: L0 zero-extended into the sum, 2^33 added back at the write
# --------------------------------------------------------------------------

# The row adder of field 0 takes both partitions' bit 32 at one full adder
# only, through inverters of the capture registers. Fed with the registers'
# QN instead, it adds both fields zero-extended, less a constant 2^33 that
# the sign extension had folded into the upper bits. The write then adds
# 2^33 back: bit 33 takes ~x33, and bit j above it x_j ^ P_j, where P_j is
# the AND of x33 to x(j-1), from a prefix tree three gates deep.
proc ripple_add {first second} {
    set carry 0
    set sum {}
    foreach a $first b $second {
        lappend sum [expr {$a ^ $b ^ $carry}]
        set carry [expr {($a & $b) | ($carry & ($a | $b))}]
    }
    return $sum
}

# Field 0 of the row adder: revision A sign-extends both fields, and the
# changed adder zero-extends them and falls short by 2^33.
proc add_reference {engine revision} {
    foreach name {snap part0 part1 less} {
        set $name {}
    }
    for {set bit 0} {$bit < 42} {incr bit} {
        lappend snap [register_value $engine.u_merge.snap_q\[$bit\]]
        foreach part {part0 part1} {
            set source [expr {min($bit, 32)}]
            set value [register_value $engine.u_merge.${part}_q\[$source\]]
            lappend $part [expr {$bit < 33 || $revision eq "A" ? $value : 0}]
        }
        lappend less [expr {$bit >= 33 && $revision eq "B" ? $::word_mask : 0}]
    }
    ripple_add [ripple_add [ripple_add $snap $part0] $part1] $less
}

proc adder_check {engine revision} {
    set misses {}
    for {set word 0} {$word < 4} {incr word} {
        array unset ::net_values
        set_step $engine 21
        set reference [add_reference $engine $revision]
        for {set bit 0} {$bit < 42} {incr bit} {
            set inst [register $engine.u_merge.sum_q\[$bit\]]
            if {[net_value [[$inst findITerm D] getNet]] != [lindex $reference $bit]} {
                lappend misses $bit
            }
        }
    }
    if {[llength $misses]} {
        error "change1: $engine sum_q at a write step differs from revision $revision's field 0 in bits [lsort -unique -integer $misses]"
    }
}

proc set_step {engine step} {
    for {set bit 0} {$bit < 8} {incr bit} {
        set inst [register $engine.u_merge.step\[$bit\]]
        set ::net_values([[[$inst findITerm QN] getNet] getName]) [expr {($step >> $bit) & 1 ? 0 : $::word_mask}]
    }
    set inst [register $engine.u_merge.skip_q]
    set ::net_values([[[$inst findITerm QN] getNet] getName]) $::word_mask
}

proc merge_edit {engine} {
    set prefix change1_${engine}_merge
    adder_check $engine A

    # Bit 32 of both fields into the row adder's full adder
    set adder {}
    foreach part {part0_q part1_q} pin {A B} {
        set family [register_family $engine.u_merge.$part\[32\]]
        set loads {}
        foreach entry $family {
            lassign $entry net polarity
            if {!$polarity} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match FAx* [[[$iterm getInst] getMaster] getName]]} {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $loads] != 1} {
            error "change1: $engine $part\[32\] reaches [llength $loads] full adders, not one"
        }
        set iterm [lindex $loads 0]
        if {$adder ne "" && [$iterm getInst] ne $adder} {
            error "change1: $engine part0_q\[32\] and part1_q\[32\] reach different full adders"
        }
        set adder [$iterm getInst]
        dict set adder_pins $part [list $iterm [family_net $family 0 $adder]]
    }
    dict for {part entry} $adder_pins {
        lassign $entry iterm net
        connect $adder [[$iterm getMTerm] getName] $net
    }

    # The write pins of each bit, which take y in the register's polarity
    set targets {}
    for {set bit 33} {$bit < 42} {incr bit} {
        set family [register_family $engine.u_merge.sum_q\[$bit\]]
        set pins {}
        foreach load [family_loads $family] {
            lassign $load iterm polarity
            set ends [pin_endpoints $iterm]
            set write [lsearch -all -inline $ends $engine.u_snap_ram.u_macro/wd_in\\\[$bit\\\]]
            if {![llength $write]} {
                continue
            }
            if {[llength $ends] != [llength $write]} {
                error "change1: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches $ends beside the write"
            }
            lappend pins [list $iterm $polarity]
        }
        if {![llength $pins]} {
            error "change1: no load of $engine.u_merge.sum_q\[$bit\] reaches wd_in\[$bit\]"
        }
        dict set targets $bit [dict create family $family pins $pins anchor [[lindex $pins 0 0] getInst]]
    }

    # Both polarities of every x, a spare inverter where no net carries x
    set ::cells {}
    set centre [register $engine.u_merge.sum_q\[37\]]
    for {set bit 33} {$bit < 42} {incr bit} {
        set family [dict get $targets $bit family]
        set anchor [dict get $targets $bit anchor]
        set x(0,$bit) [family_net $family 0 $anchor]
        set x(1,$bit) [family_net $family 1 $anchor]
        if {$x(1,$bit) eq "NULL"} {
            set x(1,$bit) [spare_gate $prefix x$bit inv [list A $x(0,$bit)] $anchor]
        }
    }

    # Prefix AND of x33 to x40
    lassign [both $prefix p35 $x(0,33) $x(1,33) $x(0,34) $x(1,34) $centre] p(0,35) p(1,35)
    lassign [both $prefix t37 $x(0,35) $x(1,35) $x(0,36) $x(1,36) $centre] t37(0) t37(1)
    lassign [both $prefix t39 $x(0,37) $x(1,37) $x(0,38) $x(1,38) $centre] t39(0) t39(1)
    lassign [both $prefix t41 $x(0,39) $x(1,39) $x(0,40) $x(1,40) $centre] t41(0) t41(1)
    set p(1,34) $x(1,33)
    set p(0,34) $x(0,33)
    lassign [both $prefix p36 $p(0,35) $p(1,35) $x(0,35) $x(1,35) $centre] p(0,36) p(1,36)
    lassign [both $prefix p37 $p(0,35) $p(1,35) $t37(0) $t37(1) $centre] p(0,37) p(1,37)
    set p(1,38) [spare_gate $prefix p38 ao [list A1 $p(1,37) A2 $x(1,37)] $centre]
    set p(1,39) [spare_gate $prefix p39 ao [list A1 $p(1,37) A2 $t39(1)] $centre]
    set t40 [spare_gate $prefix t40 nor [list A $t39(0) B $x(0,39)] $centre]
    set p(1,40) [spare_gate $prefix p40 ao [list A1 $p(1,37) A2 $t40] $centre]
    set t41_all [spare_gate $prefix t41_all nor [list A $t39(0) B $t41(0)] $centre]
    set p(1,41) [spare_gate $prefix p41 ao [list A1 $p(1,37) A2 $t41_all] $centre]

    # Sums: bit 33 is ~x33, bit j is x_j ^ P_j
    set outputs {}
    for {set bit 33} {$bit < 42} {incr bit} {
        set anchor [dict get $targets $bit anchor]
        set wanted [lsort -unique [lmap entry [dict get $targets $bit pins] {lindex $entry 1}]]
        foreach polarity $wanted {
            if {$bit == 33} {
                set y($polarity) $x([expr {!$polarity}],33)
            } elseif {[info exists p(0,$bit)]} {
                set y($polarity) [spare_gate $prefix y${bit}_$polarity ao \
                    [list A1 $x(1,$bit) A2 $p([expr {$polarity ? 0 : 1}],$bit) \
                          B1 $x(0,$bit) B2 $p($polarity,$bit)] $anchor]
            } else {
                set operand $x($polarity,$bit)
                set either [spare_gate $prefix e${bit}_$polarity nor [list A $operand B $p(1,$bit)] $anchor]
                set y($polarity) [spare_gate $prefix y${bit}_$polarity aoi \
                    [list A1 $operand A2 $p(1,$bit) B $either] $anchor]
            }
        }
        foreach entry [dict get $targets $bit pins] {
            lassign $entry iterm polarity
            connect [$iterm getInst] [[$iterm getMTerm] getName] $y($polarity)
        }
        dict set outputs $bit [list [expr {1 in $wanted ? $y(1) : "NULL"}] [expr {0 in $wanted ? $y(0) : "NULL"}]]
        array unset y
    }
    dict create cells $::cells outputs $outputs targets $targets adder $adder
}

# One spare gate of a kind, from the group nearest the anchor that has one
# free, on a new output net
proc spare_gate {prefix name kind inputs anchor} {
    set inst [lindex [take_spares $anchor [list $kind]] 0]
    lappend ::cells $inst
    dict for {pin net} $inputs {
        connect $inst $pin $net
    }
    set net [new_net ${prefix}_$name]
    connect $inst Y $net
    return $net
}

# AND of two signals in both polarities: NAND2 of the true nets and NOR2 of
# the complements
proc both {prefix name a0 a1 b0 b1 anchor} {
    list [spare_gate $prefix ${name}_n nand [list A $a1 B $b1] $anchor] \
         [spare_gate $prefix $name nor [list A $a0 B $b0] $anchor]
}

# The row adder as the patched RTL's, for the rows' write step
proc merge_check {engine outputs} {
    adder_check $engine B
    for {set word 0} {$word < 4} {incr word} {
        array unset ::net_values
        set_step $engine 21
        if {$word >= 2} {
            for {set bit 33} {$bit < 42} {incr bit} {
                set inst [register $engine.u_merge.sum_q\[$bit\]]
                set ::net_values([[[$inst findITerm QN] getNet] getName]) [expr {[random_word] & [random_word]}]
            }
        }
        set carry $::word_mask
        dict for {bit nets} $outputs {
            set x [register_value $engine.u_merge.sum_q\[$bit\]]
            set expected [expr {$x ^ $carry}]
            set carry [expr {$carry & $x}]
            lassign $nets true complement
            if {$true ne "NULL" && [net_value $true] != $expected} {
                error "change1: $engine bit $bit of the written L0 is not sum_q + 2^33"
            }
            if {$complement ne "NULL" && [net_value $complement] != (~$expected & $::word_mask)} {
                error "change1: $engine bit $bit of the written L0 (inverted) is not sum_q + 2^33"
            }
        }
    }
    puts "change1: $engine field 0 sum zero-extended less 2^33, written L0 bits 41:33 equal sum_q + 2^33, on 256 patterns"
}

# --------------------------------------------------------------------------
# Normalization: L0 is its own magnitude and fails only at zero
# --------------------------------------------------------------------------

# Every gate of the negation reads lags_q[41] through one buffer of the
# register's QN, or the QN itself. Those take a constant 1 (a spare
# inverter on its group's tie net), which also drops bit 41 from the
# magnitude's and the test's gates. A spare inverter of the QN then drives
# the magnitude's bit 41 and its term of the shift, and an AO22 ands the
# old zero test with ~lags_q[41].
# The pins under a load of lags_q[41]'s QN that reach only the
# normalization's registers. A buffer that also drives another register
# (such as the scan input of the next flop on its chain) keeps its
# input, and its loads are taken one by one; any other gate that reaches
# both is refused.
proc norm_ends {ends} {
    lmap end $ends {
        expr {[regexp {u_norm\.(magnitude_q|first_lag_invalid_q|shift_q)} $end] ? 1 : 0}
    }
}

proc norm_loads {iterm} {
    set marks [norm_ends [pin_endpoints $iterm]]
    if {0 ni $marks} {
        return [list $iterm]
    }
    if {1 ni $marks} {
        return {}
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [gate_function [[$inst getMaster] getName] Y] ne {$in(A)}} {
        error "change1: [$inst getName] reaches the normalization and other registers"
    }
    set loads {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads {*}[norm_loads $load]
        }
    }
    return $loads
}

proc norm_edit {engine} {
    set prefix change1_${engine}_norm
    set name $engine.u_solver.u_norm.lags_q\[41\]
    set qn [[[register $name] findITerm QN] getNet]
    set magnitude [register $engine.u_solver.u_norm.magnitude_q\[41\]]
    set invalid [register $engine.u_solver.u_norm.first_lag_invalid_q]

    set magnitude_net [[$magnitude findITerm D] getNet]
    set magnitude_gate [[net_driver $magnitude_net] getInst]
    set invalid_net [[$invalid findITerm D] getNet]

    # Loads of the QN: the negation's buffers and gates go to the constant,
    # a scan input stays
    set moved {}
    foreach iterm [$qn getITerms] {
        if {[$iterm isInputSignal]} {
            lappend moved {*}[norm_loads $iterm]
        }
    }
    if {![llength $moved]} {
        error "change1: no load of $name reaches the normalization"
    }

    set anchor [register $name]
    lassign [take_spares $anchor {inv}] constant_gate
    lassign [take_spares $magnitude {inv ao}] top_gate test_gate
    set group [lindex [split [$constant_gate getName] _] 1]
    set low [[flow_block] findNet spare_${group}_low]
    set constant [new_net ${prefix}_high]
    connect $constant_gate A $low
    connect $constant_gate Y $constant
    foreach iterm $moved {
        connect [$iterm getInst] [[$iterm getMTerm] getName] $constant
    }

    # The old gate of bit 41 keeps its inputs and loses its load.
    [$magnitude_gate findITerm Y] disconnect
    connect $top_gate A $qn
    connect $top_gate Y $magnitude_net

    set group [lindex [split [$test_gate getName] _] 1]
    set low [[flow_block] findNet spare_${group}_low]
    set test [new_net ${prefix}_zero]
    connect $test_gate A1 $invalid_net
    connect $test_gate A2 $qn
    connect $test_gate B1 $low
    connect $test_gate B2 $low
    connect $test_gate Y $test
    connect $invalid D $test

    dict create cells [list $constant_gate $top_gate $test_gate] moved [llength $moved]
}

# Reference of the normalization's registers in revision B
proc norm_reference {engine} {
    set lags {}
    for {set bit 0} {$bit < 210} {incr bit} {
        lappend lags [register_value $engine.u_solver.u_norm.lags_q\[$bit\]]
    }
    set combined [lrepeat 42 0]
    set zero $::word_mask
    for {set k 0} {$k < 5} {incr k} {
        set sign [lindex $lags [expr {42 * $k + 41}]]
        set lower 0
        for {set bit 0} {$bit < 42} {incr bit} {
            set value [lindex $lags [expr {42 * $k + $bit}]]
            set magnitude [expr {$k == 0 ? $value : ($value ^ ($sign & $lower))}]
            dict set reference magnitude_q\[[expr {42 * $k + $bit}]\] $magnitude
            lset combined $bit [expr {[lindex $combined $bit] | $magnitude}]
            set lower [expr {$lower | $value}]
            if {$k == 0} {
                set zero [expr {$zero & ~$value & $::word_mask}]
            }
        }
    }
    dict set reference first_lag_invalid_q $zero
    set shift [lrepeat 5 0]
    for {set bit 22} {$bit < 42} {incr bit} {
        set mask [lindex $combined $bit]
        for {set i 0} {$i < 5} {incr i} {
            set one [expr {(($bit - 21) >> $i) & 1 ? $mask : 0}]
            lset shift $i [expr {([lindex $shift $i] & ~$mask & $::word_mask) | $one}]
        }
    }
    for {set i 0} {$i < 5} {incr i} {
        dict set reference shift_q\[$i\] [lindex $shift $i]
    }
    return $reference
}

# L0 patterns: random, sparse below bit 41 (so that some rows are zero
# there), and zero below bit 41
proc norm_patterns {engine word} {
    if {$word == 0} {
        return
    }
    for {set bit 0} {$bit < 41} {incr bit} {
        set value [expr {$word == 1 ? [random_word] & [random_word] & [random_word] & [random_word] : 0}]
        set inst [register $engine.u_solver.u_norm.lags_q\[$bit\]]
        set ::net_values([[[$inst findITerm QN] getNet] getName]) [expr {~$value & $::word_mask}]
    }
}

proc norm_check {engine} {
    set misses {}
    for {set word 0} {$word < 3} {incr word} {
        array unset ::net_values
        norm_patterns $engine $word
        set reference [norm_reference $engine]
        dict for {name expected} $reference {
            set inst [register $engine.u_solver.u_norm.$name]
            if {[net_value [[$inst findITerm D] getNet]] != $expected} {
                lappend misses $name
            }
        }
    }
    if {[llength $misses]} {
        error "change1: $engine normalization differs from revision B in [lsort -unique $misses]"
    }
    puts "change1: $engine normalization as revision B's RTL on 192 patterns, [dict size $reference] registers"
}

# --------------------------------------------------------------------------
# Timing of the changed paths
# --------------------------------------------------------------------------

proc worst_hold {pins} {
    set path [lindex [find_timing_paths -to $pins -path_delay min -scenes FF] 0]
    dict create slack [get_property $path slack]
}

proc change1_pins {engine} {
    set write {}
    for {set bit 33} {$bit < 42} {incr bit} {
        lappend write [get_pins $engine.u_snap_ram.u_macro/wd_in\[$bit\]]
    }
    set norm {}
    foreach name [dict keys $::registers $engine.u_solver.u_norm.*] {
        if {[regexp {magnitude_q\[([0-9]+)\]$|first_lag_invalid_q$|shift_q} $name -> bit] &&
            ($bit eq "" || $bit < 42)} {
            lappend norm [sta_pin [register $name] D]
        }
    }
    dict create write $write norm $norm
}

proc change1_timing {} {
    set timing {}
    foreach engine {u_eng0 u_eng1} {
        dict for {key pins} [change1_pins $engine] {
            dict set timing $engine $key setup [dict get [worst_setup $pins] slack]
            dict set timing $engine $key hold [dict get [worst_hold $pins] slack]
        }
    }
    return $timing
}

proc change1_report {file before after} {
    dict for {engine edits} $::change1_edits {
        puts $file "$engine, change 1: L0 written with 2^33 per set bit 32, L0 normalized unsigned"
        puts $file [format "  %-20s %-22s" "spare cell" master]
        foreach inst [concat [dict get $edits merge cells] [dict get $edits norm cells]] {
            puts $file [format "  %-20s %-22s" [$inst getName] [[$inst getMaster] getName]]
        }
        puts $file "  pins of the negation on the constant: [dict get $edits norm moved]"
        puts $file [format "  %-44s %8s %8s" "slack at SS (setup) and FF (hold), ps" before after]
        foreach key {write norm} label {"setup into the L0 write pins 41:33" "setup into the normalization"} {
            puts $file [format "  %-44s %8s %8s" $label [figure $before $engine $key setup] [figure $after $engine $key setup]]
        }
        foreach key {write norm} label {"hold into the L0 write pins 41:33" "hold into the normalization"} {
            puts $file [format "  %-44s %8s %8s" $label [figure $before $engine $key hold] [figure $after $engine $key hold]]
        }
        puts $file ""
    }
}

set change1_before [change1_timing]

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

set change1_edits {}
foreach engine {u_eng0 u_eng1} {
    dict set change1_edits $engine merge [merge_edit $engine]
    dict set change1_edits $engine norm [norm_edit $engine]
}
hold_spares

foreach engine {u_eng0 u_eng1} {
    merge_check $engine [dict get $change1_edits $engine merge outputs]
    norm_check $engine
}
