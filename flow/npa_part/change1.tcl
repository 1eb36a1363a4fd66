# ==========================================================================
# trial_change1.tcl: trial of change 1 on routed spares
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_part/setup.tcl

set ::clock_tree_built 1
flow_load {SS FF}
flow_shift_scenes
set_routing_layers -signal $route_signal -clock $route_clock

set start_time [clock seconds]
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set scenes {SS FF shift_SS shift_FF}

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
# Accumulate-loop registers of each lane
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
        error "trial_change1: no register $name"
    }
    dict get $::registers $name
}

proc centre {inst} {
    set box [$inst getBBox]
    list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set lanes {}
foreach flop [flow_insts {*.u_acc.sum_valid_q*}] {
    regsub {\$.*$} [string map {\\ {}} [$flop getName]] {} name
    set acc [string range $name 0 end-[string length .sum_valid_q]]
    regexp {\[(\d+)\]} $acc -> lane
    set sum_flop [register $acc.sum_row_q\[31\]]
    dict set lanes $lane [dict create \
        acc      $acc \
        lag      [regsub {\.u_acc$} $acc .u_lag] \
        flop     $flop \
        sum_flop $sum_flop \
        sum      [[$sum_flop findITerm D] getNet] \
        valid    [[$flop findITerm D] getNet]]
}
if {![dict size $lanes]} {
    error "trial_change1: no sum_valid_q register"
}

# --------------------------------------------------------------------------
# Timing before the change
# --------------------------------------------------------------------------

read_spef [file rootname $::env(FLOW_INPUT)].spef
set before [design_slacks]

proc lane_timing {lane} {
    set adder {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend adder [sta_pin [register [dict get $lane acc].sum_row_q\[$bit\]] D]
    }
    dict create \
        valid [worst_setup [sta_pin [dict get $lane flop] D]] \
        adder [worst_setup $adder] \
        bit31 [worst_setup [sta_pin [dict get $lane sum_flop] D]]
}

dict for {lane fields} $lanes {
    dict set timing_before $lane [lane_timing $fields]
}

# Placement and wire length of every instance and net
proc placement_list {} {
    set placed {}
    foreach inst [[flow_block] getInsts] {
        lappend placed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort -index 0 $placed
}
set placed_before [placement_list]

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
set lengths_before [wire_lengths]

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

# L0 add of the RTL
proc adder_reference {lane} {
    set acc [dict get $lane acc]
    set lag [dict get $lane lag]
    set take_d1 [expr {[register_value $acc.take_d1_q] & [register_value $acc.sum_valid_q]}]
    set take_d2 [register_value $acc.take_d2_q]
    set take_d3 [register_value $acc.take_d3_q]
    set take_memory [register_value $acc.take_memory_q]
    set carry 0
    for {set bit 0} {$bit < 32} {incr bit} {
        set early [expr {($take_d2 & [register_value $acc.row_d2_q\[$bit\]])
                       | ($take_d3 & [register_value $acc.row_d3_q\[$bit\]])
                       | ($take_memory & [register_value $acc.memory_row_q\[$bit\]])}]
        set row [expr {($take_d1 & [register_value $acc.sum_row_q\[$bit\]]) | (~$take_d1 & $early)}]
        set increment [register_value $lag.products_q\[[expr {min($bit, 23)}]\]]
        set sum [expr {($row ^ $increment ^ $carry) & $::word_mask}]
        set carry [expr {(($row & $increment) | ($carry & ($row | $increment))) & $::word_mask}]
    }
    dict create row $row increment $increment sum $sum carry $carry
}

# --------------------------------------------------------------------------
# Operands of bit 31 of each lane's L0 adder
# --------------------------------------------------------------------------

# Each net of the sum bit's cone against row[31] and increment[0][31]
proc find_operands {lane} {
    set candidates [cone_nets [dict get $lane sum]]
    set matches {}
    for {set word 0} {$word < $::word_count} {incr word} {
        array unset ::net_values
        set reference [adder_reference $lane]
        if {[net_value [dict get $lane sum]] != [dict get $reference sum]} {
            error "trial_change1: [[dict get $lane sum] getName] is not bit 31 of the L0 sum"
        }
        foreach net $candidates {
            set value [net_value $net]
            foreach key {row increment} {
                set true [dict get $reference $key]
                dict lappend matches [$net getName] \
                    [expr {$value == $true ? "$key" : ($value == (~$true & $::word_mask) ? "${key}_n" : "")}]
            }
        }
    }
    set operands {row {} row_n {} increment {} increment_n {}}
    foreach net $candidates {
        foreach key {row row_n increment increment_n} {
            if {[llength [lsearch -all -exact [dict get $matches [$net getName]] $key]] == $::word_count} {
                dict lappend operands $key $net
            }
        }
    }
    return $operands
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
# lane has claimed it.
set claimed {}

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

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {hypot($ax - $bx, $ay - $by)}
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
                if {[regexp "^$kind\\d+$" $role] && [spare_free $group $role] && $inst ni $taken} {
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
        error "trial_change1: no spare group has free $kinds"
    }
    foreach inst $best {
        lappend ::claimed [$inst getName]
        unset_dont_touch [get_cells [$inst getName]]
    }
    unset_dont_touch [get_nets spare_${best_group}_low]
    dict set ::used_groups $best_group 1
    return $best
}

# --------------------------------------------------------------------------
# Edit
# --------------------------------------------------------------------------

# The sum register's next state becomes valid & ~carry, where valid is the
# flop's present D net, so any reset gating in it stays. With a = row[31],
# b = increment[0][31] and s = sum[31]:
#   valid & ~carry = s & valid & ~(a & b) | valid & ~(a | b)
# so the late sum bit passes only the group's mux cell (AO22). The whole
# edit stands in the group nearest the flop, although the flop can be 50 um
# from the adder's top bit. Gates beside the adder that drive ~s or the
# carry up to the flop were slower, because a spare INVx2 or AOI21x1 drives
# that wire worse than the adder's own XNOR2x2, and their extra long nets
# sent neighbouring nets on detours.
set touched [dict create]
set used_groups {}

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

global_route -start_incremental

dict for {lane fields} $lanes {
    set flop [dict get $fields flop]
    set sum [dict get $fields sum]
    set valid [dict get $fields valid]
    set prefix change1_lane$lane
    set operands [find_operands $fields]
    puts [format "trial_change1: lane %s, nets of row\[31\] %d, ~row\[31\] %d, increment\[0\]\[31\] %d, ~increment\[0\]\[31\] %d" \
        $lane {*}[lmap key {row row_n increment increment_n} {llength [dict get $operands $key]}]]

    # An operand found only in true polarity takes a spare inverter.
    set kinds {nor nand inv nor aoi mux}
    foreach key {row increment} {
        if {![llength [dict get $operands ${key}_n]]} {
            if {![llength [dict get $operands $key]]} {
                error "trial_change1: lane $lane, no net carries $key bit 31 in either polarity"
            }
            lappend kinds inv
        }
    }
    set cells [take_spares $flop $kinds]
    set inverters [lassign $cells both_gate either_gate valid_inverter keep_gate keep_all_gate gate]
    foreach key {row increment} {
        set nets [dict get $operands ${key}_n]
        if {[llength $nets]} {
            set operand($key) [nearest_net $nets $gate]
        } else {
            set inverters [lassign $inverters inverter]
            set operand($key) [new_net ${prefix}_${key}_n]
            connect $inverter A [nearest_net [dict get $operands $key] $inverter]
            connect $inverter Y $operand($key)
        }
    }

    # both = a & b, either = a | b
    set both        [new_net ${prefix}_both]
    set either      [new_net ${prefix}_either]
    connect $both_gate A $operand(row)
    connect $both_gate B $operand(increment)
    connect $both_gate Y $both
    connect $either_gate A $operand(row)
    connect $either_gate B $operand(increment)
    connect $either_gate Y $either

    # keep_if_sum = valid & ~(a & b), keep = valid & ~(a | b)
    set valid_n     [new_net ${prefix}_valid_n]
    set keep_if_sum [new_net ${prefix}_keep_if_sum]
    set keep        [new_net ${prefix}_keep]
    connect $valid_inverter A $valid
    connect $valid_inverter Y $valid_n
    connect $keep_gate A $valid_n
    connect $keep_gate B $both
    connect $keep_gate Y $keep_if_sum
    connect $keep_all_gate A1 $either
    connect $keep_all_gate A2 $either
    connect $keep_all_gate B $valid_n
    connect $keep_all_gate Y $keep

    set next_valid [new_net ${prefix}_next_valid]
    connect $gate A1 $sum
    connect $gate A2 $keep_if_sum
    connect $gate B1 $keep
    connect $gate B2 $keep
    connect $gate Y $next_valid
    connect $flop D $next_valid

    dict set lanes $lane cells $cells
    dict set lanes $lane next_valid $next_valid
}

# Used spares and the tie nets stay untouchable for later repair.
set_dont_touch [get_cells $claimed]
foreach group [dict keys $used_groups] {
    set_dont_touch [get_nets spare_${group}_low]
}

# --------------------------------------------------------------------------
# Check of the new next state
# --------------------------------------------------------------------------

# New D against the old D and not the carry
dict for {lane fields} $lanes {
    for {set word 0} {$word < $word_count} {incr word} {
        array unset net_values
        set reference [adder_reference $fields]
        set expected [expr {[net_value [dict get $fields valid]] & ~[dict get $reference carry] & $word_mask}]
        if {[net_value [dict get $fields next_valid]] != $expected} {
            error "trial_change1: lane $lane, the new next state of sum_valid_q is not valid & ~carry"
        }
    }
    puts "trial_change1: lane $lane, next state of sum_valid_q equals valid & ~carry on [expr {64 * $word_count}] patterns"
}

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/trial_change1_congestion.rpt

detailed_route -output_drc $reports/trial_change1_drc.rpt -droute_end_iter 64 -verbose 1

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

proc route_violations {} {
    set file [open $::reports/trial_change1_drc.rpt]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

set detoured [detours]
if {[llength $detoured]} {
    puts "trial_change1: routing again [llength $detoured] detoured nets: $detoured"
    foreach name $detoured {
        odb::dbWire_destroy [[[flow_block] findNet $name] getWire]
    }
    detailed_route -output_drc $reports/trial_change1_drc.rpt -droute_end_iter 64 -verbose 1
}

# A route that stops with violations goes on from its wires, twice at most.
for {set round 0} {$round < 2 && [route_violations] > 0} {incr round} {
    detailed_route -output_drc $reports/trial_change1_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [route_violations]
set detoured [detours]

if {[placement_list] ne $placed_before} {
    error "trial_change1: an instance was added, removed or moved"
}

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

# Written before extraction, as in the final stage
flow_save

# --------------------------------------------------------------------------
# Extracted timing after the change
# --------------------------------------------------------------------------

# Extraction refuses a layout with shorts, so a route with violations is
# reported without timing.
set after {}
set timing_after {}
if {$violations == 0} {
    extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
    write_spef $::env(FLOW_OUTPUT).spef
    read_spef $::env(FLOW_OUTPUT).spef
    set after [design_slacks]

    dict for {lane fields} $lanes {
        dict set timing_after $lane [lane_timing $fields]
        set gate [lindex [dict get $fields cells] 5]
        dict set timing_after $lane through_sum \
            [worst_setup [sta_pin [dict get $fields flop] D] [sta_pin $gate A1]]
        report_checks -scenes SS -path_delay max -to [sta_pin [dict get $fields flop] D] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $reports/trial_change1_lane${lane}_valid.rpt
    }
    set worst [worst_setup [all_registers -data_pins]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc figure {table args} {
    if {![dict exists $table {*}$args]} {
        return -
    }
    format %.1f [dict get $table {*}$args]
}

set file [open $reports/trial_change1.rpt w]
puts $file "Trial of change 1 on [file tail $::env(FLOW_INPUT)], written to [file tail $::env(FLOW_OUTPUT)].odb"
puts $file ""
dict for {lane fields} $lanes {
    set flop [dict get $fields flop]
    set sum_flop [dict get $fields sum_flop]
    puts $file "Lane $lane: [string map {\\ {}} [$flop getName]]"
    puts $file [format "  %-20s %-22s %14s %17s" "spare cell" master "to sum_valid_q" "to sum_row_q\[31\]"]
    foreach inst [dict get $fields cells] {
        puts $file [format "  %-20s %-22s %11.2f um %14.2f um" [$inst getName] [[$inst getMaster] getName] \
            [distance $flop $inst] [distance $sum_flop $inst]]
    }
    puts $file [format "  %-36s %8s %8s" "setup slack at SS in func (ps)" before after]
    foreach {key label} {valid "into sum_valid_q" through_sum "into sum_valid_q through sum\[31\]"
                         adder "worst L0 path" bit31 "into sum_row_q\[31\]"} {
        puts $file [format "  %-36s %8s %8s" $label \
            [figure $timing_before $lane $key slack] [figure $timing_after $lane $key slack]]
    }
    if {[dict exists $timing_after $lane]} {
        set added [expr {[dict get $timing_after $lane through_sum arrival] - [dict get $timing_after $lane bit31 arrival]}]
        puts $file [format "  %-36s %8s %8.1f" "delay from sum\[31\] (ps)" "" $added]
        set used [expr {[dict get $timing_before $lane bit31 slack] - [dict get $timing_after $lane through_sum slack]}]
        puts $file [format "  %-36s %8s %8.1f" "margin used on sum\[31\] (ps)" "" $used]
        puts $file "  worst path into sum_valid_q from [dict get $timing_after $lane valid from]"
    }
    puts $file ""
}
puts $file [format "%-10s %12s %12s %12s %12s" Scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
    lassign [dict get $before $scene] setup_before hold_before
    lassign {- -} setup_after hold_after
    if {[dict exists $after $scene]} {
        lassign [lmap slack [dict get $after $scene] {format %.1f $slack}] setup_after hold_after
    }
    puts $file [format "%-10s %12.1f %12s %12.1f %12s" $scene $setup_before $setup_after $hold_before $hold_after]
}
puts $file ""
if {[info exists worst]} {
    puts $file [format "Worst setup path at SS after: %.1f ps, %s to %s" \
        [dict get $worst slack] [dict get $worst from] [dict get $worst to]]
}
puts $file "Router violations after: $violations"
puts $file "Untouched nets 10 um and 25% longer than before: [llength $detoured] $detoured"
puts $file "Run time: [expr {[clock seconds] - $start_time}] s"
close $file

set file [open $reports/trial_change1.rpt]
puts [read $file]
close $file

if {$violations > 0} {
    error "trial_change1: $violations router violations left"
}
