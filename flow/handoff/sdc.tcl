# ==========================================================================
# sdc.tcl: one mode's constraints with the port budgets resolved
# ==========================================================================

source $::env(FLOW_ROOT)/flow/$::env(FLOW_LEVEL)/setup.tcl

# --------------------------------------------------------------------------
# Routed design at every hand-off corner
# --------------------------------------------------------------------------

set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
read_db $::env(FLOW_INPUT)
foreach corner $corners {
    foreach lib [flow_liberty $corner] {
        read_liberty -corner $corner $lib
    }
}
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)_$corner.spef
}
source $flow_platform/setRC.tcl
set_thread_count $::env(FLOW_THREADS)

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Read after the parasitics, the port budgets count from the register
# whose extracted clock arrival lies nearest the mean at every corner.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

set output $::env(FLOW_OUTPUT).sdc
write_sdc $output

# write_sdc names the slow library in each set_driving_cell, which a
# session at TT or FF does not hold. The name is dropped so that every
# corner takes its own BUFx4.
set file [open $output]
set text [read $file]
close $file
set dropped [regsub -all {(set_driving_cell) -library \S+} $text {\1} text]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "sdc: $dropped driving cells made corner-neutral in $output"
