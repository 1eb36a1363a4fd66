# ==========================================================================
# gap_timing.tcl: every failing setup endpoint of a routed layout
# ==========================================================================
#
# Times a routed level, or the whole strip flat, at SS in func under the
# constraints given, and writes one line for each endpoint whose worst
# setup path fails: slack, start point, end point and the two clocks. The
# classes are taken by scripts/gap_classes.py. Runs in the open timer.
#   GAP_LEVEL      npa_part, npa_top or flat
#   GAP_SDC        the func constraints of the top (flat, npa_top) or of
#                  the partition
#   GAP_PART, GAP_TOP   build folders of the levels (6_final.v, .spef,
#                  abstract/npa_part_SS.lib)
#   GAP_OUTPUT     prefix of the files written
set flow_platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_ROOT)/flow/lib/corners.tcl

set level $::env(GAP_LEVEL)
set part  $::env(GAP_PART)
set top   $::env(GAP_TOP)

switch $level {
    npa_part {
        set flow_macros {fakeregfile_64x64}
        set flow_blocks {}
        set netlists [list $part/6_final.v]
        set design npa_part
    }
    npa_top {
        set flow_macros {fakeram7_64x256 fakeram7_128x64}
        set flow_blocks {npa_part}
        set ::env(FLOW_PART_VIEWS) $part/abstract
        set netlists [list $top/6_final.v]
        set design npa_top
    }
    flat {
        set flow_macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}
        set flow_blocks {}
        set netlists [list $part/6_final.v $top/6_final.v]
        set design npa_top
    }
    default {
        error "gap_timing: unknown level $level"
    }
}

foreach lib [flow_liberty SS] {
    read_liberty $lib
}
foreach netlist $netlists {
    read_verilog $netlist
}
link_design $design

proc read_parasitics {} {
    global level part top
    if {$level eq "npa_part"} {
        read_spef $part/6_final.spef
        return
    }
    read_spef $top/6_final.spef
    if {$level eq "flat"} {
        foreach partition [get_cells -filter "ref_name == npa_part"] {
            read_spef -path [get_full_name $partition] $part/6_final.spef
        }
    }
}

# Port delays stand at the registers' mean clock arrival, which needs the
# parasitics, and the output loads need them read once more.
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(GAP_SDC)
read_parasitics
if {$level eq "flat"} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
}

set output $::env(GAP_OUTPUT)
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max 0.0 -sort_by_slack]
set file [open ${output}_endpoints.tsv w]
puts $file "slack_ps\tstartpoint\tendpoint\tstart_clock\tend_clock"
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set launch  [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $file [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path slack] \
        [get_full_name $start] [get_full_name $end] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}]]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > ${output}_setup.rpt
set summary [open ${output}.txt w]
puts $summary [format "level %s setup_wns %.1f setup_tns %.1f failing_endpoints %d" \
    $level [worst_slack -max] [total_negative_slack -max] [llength $paths]]
close $summary
