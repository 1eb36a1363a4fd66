# ==========================================================================
# abstract.tcl: LEF and one corner's Liberty view of the top
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl

# The views come from the routed top with its extracted wires and the
# partitions' views of the same corner, so the clock latency in them is
# the one that the SoC's tree must balance.
set ::clock_tree_built 1
set corner $::env(FLOW_CORNER)
flow_load $corner
read_spef [file rootname $::env(FLOW_INPUT)].spef

write_timing_model -library_name npa_top_$corner -cell_name npa_top $::env(FLOW_OUTPUT)_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
}
