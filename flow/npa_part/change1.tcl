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

hold_spares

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
