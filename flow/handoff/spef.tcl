# ==========================================================================
# spef.tcl: parasitics of a routed level at one corner
# ==========================================================================

source $::env(FLOW_ROOT)/flow/$::env(FLOW_LEVEL)/setup.tcl

read_db $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)

# The kit's extraction rules hold a single model, which every corner
# takes, so the three files carry the same values.
set rule_model [dict create SS 0 TT 0 FF 0]
set corner $::env(FLOW_CORNER)
define_process_corner -ext_model_index [dict get $rule_model $corner] $corner

extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
