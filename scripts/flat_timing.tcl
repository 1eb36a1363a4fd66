# ==========================================================================
# flat_timing.tcl: one mode and corner of the whole strip
# ==========================================================================

# The layout tool's hierarchical link kept stale arc delays inside the
# partitions (run flat-01), so this session runs in the open timer, which
# reads no LEF and needs only the Liberty files of the corner.
set flow_platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_ROOT)/flow/lib/corners.tcl

# The partitions come in as netlists in place of their abstracts, and
# bring their row SRAMs with them.
set flow_macros {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64}
set flow_blocks {}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

foreach lib [flow_liberty $corner] {
    read_liberty $lib
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design npa_top

set partitions [get_cells -filter "ref_name == npa_part"]
if {[llength $partitions] != 4} {
    error "flat_timing: [llength $partitions] npa_part instances, not 4"
}

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

proc read_parasitics {partitions} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(FLAT_PART_SPEF)
    }
}

# The constraints place port delays at the registers' mean clock arrival,
# which needs the parasitics, and their output loads need the parasitics
# read once more.
read_parasitics $partitions
set ::clock_tree_built 1
# FLAT_FUNC_SDC names another func constraints file (the grade's).
if {$mode eq "func" && [info exists ::env(FLAT_FUNC_SDC)] && $::env(FLAT_FUNC_SDC) ne ""} {
    read_sdc $::env(FLAT_FUNC_SDC)
} else {
    read_sdc $::env(FLOW_ROOT)/constraints/npa_top_$mode.sdc
}
read_parasitics $partitions

# The top's constraints see each partition as a block, so the derate of
# the row SRAMs' typical view comes from the partition's constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::env(FLAT_OUTPUT)_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
    > $::env(FLAT_OUTPUT)_hold.rpt

set figures [open $::env(FLAT_OUTPUT).txt w]
puts $figures [format "session %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" \
    $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $figures

report_parasitic_annotation > $::env(FLAT_OUTPUT)_parasitics.rpt

