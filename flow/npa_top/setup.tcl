# ==========================================================================
# setup.tcl: settings of the top level npa_top, by stage
# ==========================================================================

foreach file {design corners report} {
    source $::env(FLOW_ROOT)/flow/lib/$file.tcl
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

set flow_macros {fakeram7_64x256 fakeram7_128x64}
set flow_blocks {npa_part}

# Fractional sizes stay barred for pin access, as in the platform. The
# plain DFFHQN flops are barred so that repair keeps the scan flops.
set flow_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* DFFHQN*}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

set top_aspect               6.0
set top_channel_max          10.0
set top_end_utilization_max  0.62

# Macro origins sit on 0.432 um in x, the least common multiple of the
# 0.054 um site and the 0.048 um M5 pitch, and on the 0.048 um M4 pitch in
# y, so that the pins of a partition or SRAM land on the top's tracks.
set top_x_grid               0.432
set top_y_grid               0.048

set top_part_halo            1.08
set top_sram_halo            2.0
set top_tap_master           TAPCELL_ASAP7_75t_R
set top_tap_distance         25.0
set top_pin_hor_layer        M6
set top_pin_ver_layer        M7

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

set scan_flop_map            {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_column_width        5.0

# --------------------------------------------------------------------------
# Placement and routing
# --------------------------------------------------------------------------

set place_density            0.60

# Another seed gives a second placement on which to judge a change
set place_seed               [expr {[info exists ::env(FLOW_PLACE_SEED)] ? $::env(FLOW_PLACE_SEED) : 1}]
set route_signal             M2-M7
set route_clock              M4-M7

# --------------------------------------------------------------------------
# Margin kept for change 2
# --------------------------------------------------------------------------

# Change 2 of the B-stepping drives each tap's carry-in from the sign and
# the guard bit through two spare gates in place of one inverter, and the
# nearest spares stand up to about 17 um away, which cost a tap's path up
# to 71 ps (run top-b-02). Placement and both repairs hold the paths
# through the eight carry-in nets that much and more short of the period,
# so that revision A keeps the margin. Each stage's report is taken
# without it. A derivative on the released floorplan (the 1.25 GHz grade)
# has change 2 in its logic and keeps no margin for it.
set top_change2_margin [expr {[info exists ::env(FLOW_RELEASED)] ? 0.0 : 80.0}]

proc top_change2_nets {} {
    set nets [get_nets {u_eng*.u_solver.u_tap*.carry_in}]
    if {[llength $nets] != 8} {
        error "setup: [llength $nets] tap carry-in nets, not 8"
    }
    return $nets
}

proc top_hold_change2_margin {} {
    if {$::top_change2_margin == 0} {
        return
    }
    set period [get_property [get_clocks core_clk] period]
    set_max_delay [expr {$period - $::top_change2_margin}] -through [top_change2_nets]
    puts [format "setup: paths through the tap carry-ins held to %.1f ps" [expr {$period - $::top_change2_margin}]]
}

proc top_release_change2_margin {} {
    if {$::top_change2_margin == 0} {
        return
    }
    unset_path_exceptions -through [top_change2_nets]
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# buffer_ports gives each input port a buffer of its own, and the sign-off
# wants a cell at each port that switches. Timing repair can still take a
# buffer off a port's net and hang its loads on the port itself, so that
# the port's net reaches a partition's pin or a gate directly. Each input
# port's loads other than buffers get a buffer of their own after every
# repair.
proc top_port_loads {} {
    set found {}
    foreach port [get_ports -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        set loads {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend loads $pin
            }
        }
        if {[llength $loads]} {
            dict set found [get_full_name $port] $loads
        }
    }
    return $found
}

proc top_port_buffers {} {
    set added 0
    dict for {port loads} [top_port_loads] {
        set name [string map {[ _ ] _} $port]_port
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads -buffer_name $name -net_name $name
        puts "setup: $port reached [join [lmap pin $loads {get_full_name $pin}] {, }] unbuffered; buffer $name added"
        incr added
    }
    return $added
}

# --------------------------------------------------------------------------
# Clock arrivals and delay cells
# --------------------------------------------------------------------------

# Mean of the early and late arrival of a clock's rising edge at pins
proc mean_clock_pin_arrival {pins clock scene} {
    set sum 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [llength $pins]}
}

# The largest distance from an arrival to any of the partners' arrivals
proc worst_distance {arrival partners} {
    set worst 0.0
    foreach partner $partners {
        set worst [expr {max($worst, abs($arrival - $partner))}]
    }
    return $worst
}

# Takes a delay cell out again: its loads return to its input net.
proc remove_delay_cell {buffer} {
    set block [ord::get_db_block]
    set inst [$block findInst [expr {[catch {get_full_name $buffer} name] ? [$buffer getName] : $name}]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Adds delay cells, one at a time and three at most, while each leaves the
# worst skew lower: insert places one and returns it, evaluate returns the
# worst skew, both run in the caller's frame. A cell that does not help
# is taken out again. Returns the cells kept and the worst skew left, and
# adds the cells to top_delay_cells.
proc add_delay_cells {worst insert evaluate} {
    set count 0
    while {$count < 3} {
        set buffer [uplevel 1 $insert]
        set trial [uplevel 1 $evaluate]
        if {$trial >= $worst} {
            remove_delay_cell $buffer
            break
        }
        lappend ::top_delay_cells $buffer
        set worst $trial
        incr count
    }
    return [list $count $worst]
}

# The worst skew between any register of a leaf and its partners: pairs
# holds each register with its partners' arrivals.
proc leaf_worst {pairs} {
    set worst 0.0
    foreach {cell times} $pairs {
        set worst [expr {max($worst, [worst_distance [mean_clock_pin_arrival [get_pins $cell/CLK] core_clk SS] $times])}]
    }
    return $worst
}

# The partitions' register latencies that scripts/port_latency.tcl wrote
# (FLOW_PART_PORT_LATENCY): sets port_latency, port_least, port_most, all_least
# and all_most, or returns
# 0 where FLOW_PART_PORT_LATENCY is not given.
proc top_part_latencies {} {
    if {![info exists ::env(FLOW_PART_PORT_LATENCY)] || $::env(FLOW_PART_PORT_LATENCY) eq ""} {
        return 0
    }
    set file [open $::env(FLOW_PART_PORT_LATENCY)]
    set text [read $file]
    close $file
    if {![regexp -line {^port_latency_ps SS ([0-9.]+) min ([0-9.]+) max ([0-9.]+) } $text -> \
            ::port_latency ::port_least ::port_most] ||
        ![regexp -line {^all_latency_ps SS [0-9.]+ min ([0-9.]+) max ([0-9.]+) } $text -> ::all_least ::all_most]} {
        error "setup: no latencies in $::env(FLOW_PART_PORT_LATENCY)"
    }
    return 1
}

# On extracted wires: a register at the top that drives a partition's
# reset talks to all the partition's registers and to the register
# before it. Each takes the number of delay cells (none to three) that
# leaves the least skew to the farthest of those: the partition's earliest
# and latest register (its clock pin plus all_least and all_most) and each
# register before it. The trial cell's own short nets go without
# parasitics. Returns the number of cells placed, and adds them to
# top_delay_cells, which the caller holds with set_dont_touch once every
# leveling has run.
proc top_level_reset_registers {} {
    set core_registers [dict create]
    foreach cell [all_registers -clock core_clk -cells] {
        dict set core_registers [get_full_name $cell] 1
    }
    set placed 0
    foreach inst [flow_insts_of npa_part] {
        set name [$inst getName]
        set pin_arrival [mean_clock_pin_arrival [get_pins $name/core_clk] core_clk SS]
        set partners [list [expr {$pin_arrival + $::all_least}] [expr {$pin_arrival + $::all_most}]]
        foreach pin [get_fanin -to [get_pins $name/rst_n] -startpoints_only -flat] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $core_registers $cell]} {
                continue
            }
            set reset_partners $partners
            foreach before [get_fanin -to [get_pins $cell/D] -startpoints_only -flat] {
                set before_cell [get_full_name [get_cells -of_objects $before]]
                if {[dict exists $core_registers $before_cell] && $before_cell ne $cell} {
                    lappend reset_partners [mean_clock_pin_arrival [get_pins $before_cell/CLK] core_clk SS]
                }
            }
            set reset_clock [get_pins $cell/CLK]
            set worst [worst_distance [mean_clock_pin_arrival $reset_clock core_clk SS] $reset_partners]
            set first_worst $worst
            lassign [add_delay_cells $worst \
                {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $reset_clock \
                     -buffer_name ${name}_reset_clock_delay -net_name ${name}_reset_clock_delay} \
                {worst_distance [mean_clock_pin_arrival $reset_clock core_clk SS] $reset_partners}] count worst
            incr placed $count
            puts [format "setup: %s drives %s's reset: %d delay cells, skew to its farthest partner %.1f ps (%.1f ps before)" \
                $cell $name $count $worst $first_worst]
        }
    }
    return $placed
}

# On extracted wires: the engines' merge registers. The read-back's
# partial-sum registers (part*_q) and the sum registers that add them
# come out on both halves of the root, and the two halves part by up to
# 50 ps once the wires are extracted (record g125-03-skew-and-drop). Each
# leaf clock net that drives merge registers takes the number of delay
# cells (none to three, after its leaf buffer) that leaves the least skew
# between any register on it and any register it talks to: the top's
# registers at their arrival, a partition's port registers at its clock
# pin plus port_least and port_most. Returns the number of cells placed,
# as top_level_reset_registers does.
proc top_level_merge_leaves {} {
    set core_registers [dict create]
    foreach cell [all_registers -clock core_clk -cells] {
        dict set core_registers [get_full_name $cell] 1
    }
    set partitions [dict create]
    foreach inst [flow_insts_of npa_part] {
        dict set partitions [$inst getName] 1
    }
    # The partners of a register: top registers by name, partitions by
    # instance name
    proc partners_of {cell core_registers partitions} {
        set found [dict create]
        foreach pin [concat [get_fanin -to [get_pins $cell/D] -startpoints_only -flat] \
                            [get_fanout -from [get_pins $cell/QN] -endpoints_only -flat]] {
            set other [get_full_name [get_cells -of_objects $pin]]
            if {$other eq $cell} {
                continue
            }
            if {[dict exists $core_registers $other] || [dict exists $partitions $other]} {
                dict set found $other 1
            }
        }
        return [dict keys $found]
    }
    proc arrivals_of {names partitions} {
        set times {}
        foreach name $names {
            if {[dict exists $partitions $name]} {
                set pin [mean_clock_pin_arrival [get_pins $name/core_clk] core_clk SS]
                lappend times [expr {$pin + $::port_least}] [expr {$pin + $::port_most}]
            } elseif {[llength [get_pins -quiet $name/CLK]] == 1} {
                # SRAMs hang above the leaves and count for no skew
                lappend times [mean_clock_pin_arrival [get_pins $name/CLK] core_clk SS]
            }
        }
        return $times
    }
    # Leaf nets of the merge registers, and the registers on each
    set leaves [dict create]
    foreach cell [dict keys $core_registers] {
        if {[string match {u_eng*.u_merge.*} $cell] && [llength [get_pins -quiet $cell/CLK]] == 1} {
            dict lappend leaves [get_full_name [get_nets -of_objects [get_pins $cell/CLK]]] $cell
        }
    }
    set placed 0
    foreach net [lsort [dict keys $leaves]] {
        set members {}
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $core_registers $cell] && [llength [get_pins -quiet $cell/CLK]] == 1} {
                lappend members $cell
            }
        }
        set pairs {}
        foreach cell $members {
            lappend pairs $cell [arrivals_of [partners_of $cell $core_registers $partitions] $partitions]
        }
        set worst [leaf_worst $pairs]
        set first_worst $worst
        set count 0
        if {$first_worst > 0} {
            lassign [add_delay_cells $worst \
                {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $net] \
                     -buffer_name merge_clock_delay -net_name merge_clock_delay} \
                {leaf_worst $pairs}] count worst
            incr placed $count
        }
        if {$count > 0} {
            puts [format "setup: leaf %s (%d registers): %d delay cells, worst skew %.1f ps (%.1f ps before)" \
                $net [llength $members] $count $worst $first_worst]
        }
    }
    return $placed
}

