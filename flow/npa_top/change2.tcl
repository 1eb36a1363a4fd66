# ==========================================================================
# change2.tcl: change 2 of revision B on routed spares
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

# carry_in = sign ^ guard. The inverter that drove the carry-in now
# drives the sign alone; its input is the sign's complement. A spare
# inverter gives the guard from its register's QN, and the group's AO22
# forms sign & ~guard | ~sign & guard.
global_route -start_incremental

dict for {name fields} $taps {
    set inverter [dict get $fields inverter]
    set carry    [dict get $fields carry]
    set prefix   change2_[string map {. _} $name]
    set sign_n   [[$inverter findITerm A] getNet]
    set guard_n  [[[dict get $fields guard] findITerm QN] getNet]

    lassign [take_spares [dict get $fields inverter] {inv ao22}] guard_inverter gate

    set sign  [new_net ${prefix}_sign]
    set guard [new_net ${prefix}_guard]
    connect $inverter Y $sign
    connect $guard_inverter A $guard_n
    connect $guard_inverter Y $guard
    connect $gate A1 $sign
    connect $gate A2 $guard_n
    connect $gate B1 $sign_n
    connect $gate B2 $guard
    connect $gate Y $carry

    dict set taps $name cells [list $guard_inverter $gate]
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

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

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
