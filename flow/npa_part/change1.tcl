# ==========================================================================
# change1.tcl: change 1 of revision B on routed spares
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_part/setup.tcl

set ::clock_tree_built 1
flow_load {SS FF}
flow_shift_scenes
set_routing_layers -signal $route_signal -clock $route_clock

set start_time [clock seconds]
set eco_name change1
set reports [file dirname $::env(FLOW_OUTPUT)]/reports
file mkdir $reports
set scenes {SS FF shift_SS shift_FF}
source $::env(FLOW_ROOT)/flow/eco/common.tcl

# --------------------------------------------------------------------------
# Accumulate-loop registers of each lane
# --------------------------------------------------------------------------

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
    error "change1: no sum_valid_q register"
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

set l0_flop [register u_merge.rb_data\[32\]]
set l0_before [worst_setup [sta_pin $l0_flop D]]

set placed_before [placement_list]

set lengths_before [wire_lengths]

# --------------------------------------------------------------------------
# Reference of the L0 adder
# --------------------------------------------------------------------------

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
            error "change1: [[dict get $lane sum] getName] is not bit 31 of the L0 sum"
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
global_route -start_incremental

dict for {lane fields} $lanes {
    set flop [dict get $fields flop]
    set sum [dict get $fields sum]
    set valid [dict get $fields valid]
    set prefix change1_lane$lane
    set operands [find_operands $fields]
    puts [format "change1: lane %s, nets of row\[31\] %d, ~row\[31\] %d, increment\[0\]\[31\] %d, ~increment\[0\]\[31\] %d" \
        $lane {*}[lmap key {row row_n increment increment_n} {llength [dict get $operands $key]}]]

    # An operand found only in true polarity takes a spare inverter.
    set kinds {nor nand inv nor aoi mux}
    foreach key {row increment} {
        if {![llength [dict get $operands ${key}_n]]} {
            if {![llength [dict get $operands $key]]} {
                error "change1: lane $lane, no net carries $key bit 31 in either polarity"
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

# --------------------------------------------------------------------------
# Lane sum of L0
# --------------------------------------------------------------------------

# Field 0 of the read-back in the RTL: the lanes' L0 (or G0 while
# gradient_clear_q is set) summed signed and unsigned. Bit 32 of the
# signed sum is maj(a31, b31, ~c31) and of the unsigned sum maj(a31, b31,
# c31), where c31 is the carry into bit 31.
proc l0_reference {} {
    set fresh [register_value u_merge.fresh_d2_q]
    set clear [register_value u_merge.gradient_clear_q]
    set carry 0
    for {set bit 0} {$bit < 32} {incr bit} {
        foreach lane {0 1} {
            set row [register_value g_lane\[$lane\].u_lane.u_acc.memory_row_q\[$bit\]]
            set gradient [register_value g_lane\[$lane\].u_lane.u_grad.gradient_q\[$bit\]]
            set value($lane) [expr {($fresh & $row) | ($clear & $gradient)}]
        }
        if {$bit == 31} {
            set carry31 $carry
        }
        set carry [expr {($value(0) & $value(1)) | ($carry & ($value(0) | $value(1)))}]
    }
    set a $value(0)
    set b $value(1)
    set bit31 [expr {$a ^ $b ^ $carry31}]
    set signed [expr {(($a & $b) | ((~$carry31 & $::word_mask) & ($a | $b)))}]
    set unsigned [expr {(($a & $b) | ($carry31 & ($a | $b)))}]
    dict create clear $clear carry31 $carry31 signed $signed bit31 $bit31 \
        wanted [expr {($clear & $signed) | ((~$clear & $::word_mask) & $unsigned)}]
}

# The register's next state is the carry output of the full adder of bit
# 31, on ~a31, ~b31 and c31, whose sum output is bit 31. That adder stays.
# The unsigned carry u = maj(a31, b31, c31) comes from spares beside it,
# ~u = AOI21(c31, NAND2(~a31, ~b31), NOR2(~a31, ~b31)), and an AO22 passes
# the old carry while gradient_clear_q is set and u otherwise.
set l0_next [[$l0_flop findITerm D] getNet]
set l0_adder [[net_driver $l0_next] getInst]
if {![string match FAx* [[$l0_adder getMaster] getName]] ||
    [$l0_next getName] ne [[[$l0_adder findITerm CON] getNet] getName]} {
    error "change1: u_merge.rb_data\[32\] is not driven by a full adder's carry"
}
set l0_carry [[$l0_adder findITerm CI] getNet]
set l0_a_n [[$l0_adder findITerm A] getNet]
set l0_b_n [[$l0_adder findITerm B] getNet]
set clear {}
set clear_n {}
for {set word 0} {$word < $word_count} {incr word} {
    array unset net_values
    set reference [l0_reference]
    if {[net_value $l0_next] != [dict get $reference signed]} {
        error "change1: u_merge.rb_data\[32\] is not bit 32 of the signed lane sum"
    }
    if {[net_value $l0_carry] != [dict get $reference carry31]} {
        error "change1: [$l0_carry getName] is not the carry into bit 31 of the lane sum"
    }
    foreach key {clear clear_n} {
        set value [expr {$key eq "clear" ? [dict get $reference clear] : (~[dict get $reference clear] & $word_mask)}]
        set matches {}
        foreach net [concat [cone_nets $l0_next] [list [[[register u_merge.gradient_clear_q] findITerm QN] getNet]]] {
            if {[net_value $net] == $value} {
                lappend matches $net
            }
        }
        if {$word == 0} {
            set $key $matches
        } else {
            set $key [lmap net [set $key] {if {$net in $matches} {set net} else continue}]
        }
    }
}
if {![llength $clear_n]} {
    error "change1: no net carries ~gradient_clear_q"
}

set kinds {nand nor aoi inv mux}
if {![llength $clear]} {
    lappend kinds inv
}
set l0_cells [take_spares $l0_adder $kinds]
lassign $l0_cells l0_either_gate l0_both_gate l0_carry_gate l0_carry_inverter l0_mux l0_clear_inverter
set l0_clear_n [nearest_net $clear_n $l0_mux]
if {[llength $clear]} {
    set l0_clear [nearest_net $clear $l0_mux]
} else {
    set l0_clear [new_net change1_l0_clear]
    connect $l0_clear_inverter A $l0_clear_n
    connect $l0_clear_inverter Y $l0_clear
}
set l0_either [new_net change1_l0_either]
set l0_both [new_net change1_l0_both]
set l0_unsigned_n [new_net change1_l0_unsigned_n]
set l0_unsigned [new_net change1_l0_unsigned]
set l0_next_new [new_net change1_l0_next]
connect $l0_either_gate A $l0_a_n
connect $l0_either_gate B $l0_b_n
connect $l0_either_gate Y $l0_either
connect $l0_both_gate A $l0_a_n
connect $l0_both_gate B $l0_b_n
connect $l0_both_gate Y $l0_both
connect $l0_carry_gate A1 $l0_carry
connect $l0_carry_gate A2 $l0_either
connect $l0_carry_gate B $l0_both
connect $l0_carry_gate Y $l0_unsigned_n
connect $l0_carry_inverter A $l0_unsigned_n
connect $l0_carry_inverter Y $l0_unsigned
connect $l0_mux A1 $l0_clear
connect $l0_mux A2 $l0_next
connect $l0_mux B1 $l0_clear_n
connect $l0_mux B2 $l0_unsigned
connect $l0_mux Y $l0_next_new
connect $l0_flop D $l0_next_new
set l0_cells [lrange $l0_cells 0 [expr {[llength $clear] ? 4 : 5}]]

hold_spares

# --------------------------------------------------------------------------
# Check of the new next state
# --------------------------------------------------------------------------

for {set word 0} {$word < $word_count} {incr word} {
    array unset net_values
    set reference [l0_reference]
    if {[net_value [[$l0_flop findITerm D] getNet]] != [dict get $reference wanted]} {
        error "change1: the new next state of u_merge.rb_data\[32\] is not the RTL's field 0 bit 32"
    }
    if {[net_value [[[register u_merge.rb_data\[31\]] findITerm D] getNet]] != [dict get $reference bit31]} {
        error "change1: the next state of u_merge.rb_data\[31\] changed"
    }
}
puts "change1: next state of u_merge.rb_data\[32\] equals field 0 bit 32 (unsigned outside row 64) on [expr {64 * $word_count}] patterns"

# New D against the old D and not the carry
dict for {lane fields} $lanes {
    for {set word 0} {$word < $word_count} {incr word} {
        array unset net_values
        set reference [adder_reference $fields]
        set expected [expr {[net_value [dict get $fields valid]] & ~[dict get $reference carry] & $word_mask}]
        if {[net_value [dict get $fields next_valid]] != $expected} {
            error "change1: lane $lane, the new next state of sum_valid_q is not valid & ~carry"
        }
    }
    puts "change1: lane $lane, next state of sum_valid_q equals valid & ~carry on [expr {64 * $word_count}] patterns"
}

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

set keep_neighbours 1
route_touched

# --------------------------------------------------------------------------
# Database and extracted timing after the change
# --------------------------------------------------------------------------

# Extraction refuses a layout with shorts, so a route with violations is
# reported without timing.
save_extracted
set after {}
set timing_after {}
if {$violations == 0} {
    set after [design_slacks]

    dict for {lane fields} $lanes {
        dict set timing_after $lane [lane_timing $fields]
        set gate [lindex [dict get $fields cells] 5]
        dict set timing_after $lane through_sum \
            [worst_setup [sta_pin [dict get $fields flop] D] [sta_pin $gate A1]]
        report_checks -scenes SS -path_delay max -to [sta_pin [dict get $fields flop] D] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $reports/change1_lane${lane}_valid.rpt
    }
    set l0_after [worst_setup [sta_pin $l0_flop D]]
    report_checks -scenes SS -path_delay max -to [sta_pin $l0_flop D] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/change1_lane_sum.rpt
    set worst [worst_setup [all_registers -data_pins]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set file [open $reports/change1.rpt w]
puts $file "Change 1 on [file tail $::env(FLOW_INPUT)], written to [file tail $::env(FLOW_OUTPUT)].odb"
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
puts $file "Lane sum: [string map {\\ {}} [$l0_flop getName]] from [$l0_adder getName]"
puts $file [format "  %-20s %-22s %14s" "spare cell" master "to the adder"]
foreach inst $l0_cells {
    puts $file [format "  %-20s %-22s %11.2f um" [$inst getName] [[$inst getMaster] getName] [distance $l0_adder $inst]]
}
puts $file [format "  %-36s %8s %8s" "setup slack at SS in func (ps)" before after]
puts $file [format "  %-36s %8.1f %8s" "into rb_data\[32\]" [dict get $l0_before slack] \
    [expr {[info exists l0_after] ? [format %.1f [dict get $l0_after slack]] : "-"}]]
puts $file ""
report_scenes $file $before $after
puts $file ""
if {[info exists worst]} {
    puts $file [format "Worst setup path at SS after: %.1f ps, %s to %s" \
        [dict get $worst slack] [dict get $worst from] [dict get $worst to]]
}
puts $file "Router violations after: $violations"
puts $file "Untouched nets 10 um and 25% longer than before: [llength $detoured] $detoured"
puts $file "Run time: [expr {[clock seconds] - $start_time}] s"
close $file

set file [open $reports/change1.rpt]
puts [read $file]
close $file

if {$violations > 0} {
    error "change1: $violations router violations left"
}

flow_report 6_final
