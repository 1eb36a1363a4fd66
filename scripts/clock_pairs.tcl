# ==========================================================================
# clock_pairs.tcl: clock paths of every register pair that talks
# ==========================================================================

# Every endpoint's worst setup path at SS in func, with its clock paths
# in full, for clock_pairs.py.
set flow_platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_ROOT)/flow/lib/corners.tcl
set flow_macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}
set flow_blocks {}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

foreach lib [flow_liberty SS] {
    read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design npa_top

read_spef $::env(FLAT_TOP_SPEF)
foreach partition [get_cells -filter "ref_name == npa_part"] {
    read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
}
set ::clock_tree_built 1
# FLAT_FUNC_SDC names another func constraints file (the grade's).
if {[info exists ::env(FLAT_FUNC_SDC)] && $::env(FLAT_FUNC_SDC) ne ""} {
    read_sdc $::env(FLAT_FUNC_SDC)
} else {
    read_sdc $::env(FLOW_ROOT)/constraints/npa_top_func.sdc
}

# --------------------------------------------------------------------------
# Pairs of registers by clock
# --------------------------------------------------------------------------

# Each path's launch clock path runs from the clock's port to the clock
# pin of its startpoint (CLK of a flop, clk, rclk or wclk of an SRAM),
# which is followed by an output of the same cell; a clock gate's GCLK
# stays in the clock path. A timing query frees the path ends, so the pin
# names are gathered first.
proc instance_of {name} {
    string range $name 0 [expr {[string last / $name] - 1}]
}

proc clock_pairs {clock} {
    set pairs {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
                          -path_group $clock] {
        set capture_path [$path_end target_clk_path]
        if {$capture_path eq "NULL" || $capture_path eq ""} {
            continue
        }
        set launch [lmap pin [lreverse [[$path_end path] pins]] {get_full_name $pin}]
        set capture [lmap pin [lreverse [$capture_path pins]] {get_full_name $pin}]
        for {set leaf 0} {$leaf + 1 < [llength $launch]} {incr leaf} {
            set next [lindex $launch $leaf+1]
            if {[regexp {/(CLK|clk|rclk|wclk)$} [lindex $launch $leaf]] && ![string match */GCLK $next]
                && [instance_of [lindex $launch $leaf]] eq [instance_of $next]} {
                break
            }
        }
        if {$leaf + 1 >= [llength $launch] || [lindex $launch 0] ne [lindex $capture 0]} {
            continue
        }
        lappend pairs [list [lrange $launch 0 $leaf] $capture]
    }
    return $pairs
}

# The first pin that both clock paths do not share is where they part,
# and the late arrivals behind it are brought back to nominal by the late
# derate.
set late_derate 1.05
proc arrival {name} {
    if {![info exists ::arrivals($name)]} {
        set ::arrivals($name) [get_property [get_pins $name] arrival_max_rise]
    }
    return $::arrivals($name)
}

# Skew counts between flops. A clock gate's enable is checked at its own
# clock pin, early in the tree, and the SRAMs' clock pins hang one stage
# above the leaves to spare hold buffers on their inputs, so such pairs
# count towards the non-common latency alone.
proc flop {name} {
    regexp {^(SDF|DFF)} [get_property [get_cells [instance_of $name]] ref_name]
}

# A partition flop's clock enters its block at the first pin inside it.
proc entry {path} {
    foreach name $path {
        if {[string first / [instance_of $name]] >= 0} {
            return [format %.1f [expr {[arrival $name] / $::late_derate}]]
        }
    }
    return -
}

# The branch is the first cell of a clock path behind the split.
proc branch {path common} {
    set name [instance_of [lindex $path $common+1]]
    expr {$name eq "" ? "-" : $name}
}

# Every pair with its latencies, when a file is named for them
set detail ""
if {[info exists ::env(FLAT_DETAIL)] && $::env(FLAT_DETAIL) ne ""} {
    set detail [open $::env(FLAT_DETAIL) w]
}

set out [open $::env(FLAT_OUTPUT) w]
foreach clock {core_clk axi_clk} {
    set pairs [clock_pairs $clock]
    set noncommon_max 0.0
    set skew_max 0.0
    set noncommon_pair ""
    set skew_pair ""
    foreach pair $pairs {
        lassign $pair launch capture
        set common 0
        while {$common + 1 < [llength $launch] && $common + 1 < [llength $capture]
               && [lindex $launch $common+1] eq [lindex $capture $common+1]} {
            incr common
        }
        set split [arrival [lindex $launch $common]]
        set launch_latency [expr {([arrival [lindex $launch end]] - $split) / $late_derate}]
        set capture_latency [expr {([arrival [lindex $capture end]] - $split) / $late_derate}]
        set noncommon [expr {max($launch_latency, $capture_latency)}]
        set skew 0.0
        if {[flop [lindex $launch end]] && [flop [lindex $capture end]]} {
            set skew [expr {abs($capture_latency - $launch_latency)}]
        }
        if {$noncommon > $noncommon_max} {
            set noncommon_max $noncommon
            set noncommon_pair "[lindex $launch end] [lindex $capture end]"
        }
        if {$skew > $skew_max} {
            set skew_max $skew
            set skew_pair "[lindex $launch end] [lindex $capture end]"
        }
        if {$detail ne ""} {
            puts $detail [format "pair %s %.1f %.1f %.1f %.1f %.1f %s %s %s %s %s %s %s" $clock $skew $noncommon \
                $launch_latency $capture_latency [expr {$split / $late_derate}] \
                [lindex $launch end] [lindex $capture end] [lindex $launch $common] \
                [branch $launch $common] [branch $capture $common] \
                [entry $launch] [entry $capture]]
        }
    }
    puts $out [format "clock %s period %.1f pairs %d noncommon_max %.1f skew_max %.1f" \
        $clock [get_property [get_clocks $clock] period] [llength $pairs] $noncommon_max $skew_max]
    puts $out "# $clock noncommon: $noncommon_pair"
    puts $out "# $clock skew: $skew_pair"
}
close $out
if {$detail ne ""} {
    close $detail
}
