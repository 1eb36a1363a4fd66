# ==========================================================================
# final.tcl: fill, spare check and extracted timing of the top
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl

# The port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
flow_load {SS FF}

# --------------------------------------------------------------------------
# Shift mode
# --------------------------------------------------------------------------

# Shift has paths of its own (scan inputs, scan_en and the reset bypass)
# that func leaves out, so it is timed beside func at both corners.
flow_shift_scenes

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing
# to the wires above them.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Supply grid
# --------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, and the grid check stops on
# a layer without one. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Spare groups at the tap conversion
# --------------------------------------------------------------------------

set groups [dict create]
foreach inst [flow_insts spare_*] {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> group
    dict lappend groups $group [$inst getBBox]
}

set conversion_flops [concat \
    [flow_insts {u_eng*.u_solver.coef_write_data*}] \
    [flow_insts {u_eng*.u_solver.snap_status*}]]
if {![llength $conversion_flops]} {
    error "final: no tap conversion registers found"
}

set spare_reach 15.0
set farthest 0.0
set farthest_flop ""
foreach flop $conversion_flops {
    set flop_x [[$flop getBBox] xCenter]
    set flop_y [[$flop getBBox] yCenter]
    set nearest 1e9
    dict for {group boxes} $groups {
        set reach 0.0
        foreach box $boxes {
            set gap [expr {hypot([flow_um [expr {[$box xCenter] - $flop_x}]], [flow_um [expr {[$box yCenter] - $flop_y}]])}]
            set reach [expr {max($reach, $gap)}]
        }
        set nearest [expr {min($nearest, $reach)}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_flop [$flop getName]
    }
}
puts [format "final: %d spare groups, the farthest tap conversion register (%s) has one within %.1f um" \
    [dict size $groups] $farthest_flop $farthest]
if {$farthest > $spare_reach} {
    error "final: no spare group within $spare_reach um of $farthest_flop"
}

# --------------------------------------------------------------------------
# Database, DEF and netlist
# --------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the views
# are written first.
flow_save

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef

foreach scene {SS FF shift_SS shift_FF} {
    puts [format "final: %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Hand-off constraints, with the port budgets resolved against this tree
write_sdc $::env(FLOW_OUTPUT).sdc

report_clock_latency -digits 1
report_clock_skew -digits 1
flow_report 6_final
