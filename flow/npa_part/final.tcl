# ==========================================================================
# final.tcl: fill, spare check and extracted timing of the partition
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_part/setup.tcl

set ::clock_tree_built 1
flow_load {SS FF}

set reports $::env(FLOW_BUILD)/reports

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

flow_shift_scenes

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Each threshold flavour takes fill of its own implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Spares at the accumulate loops
# --------------------------------------------------------------------------

# Every accumulate-loop flop must have a whole spare group, each of its
# cells, within 15 um of its centre.
set loop_patterns {*.u_acc.sum_row_q* *.u_acc.sum_valid_q* *.u_acc.row_d2_q*}
set loop_reach    15.0

proc centre {inst} {
    set box [$inst getBBox]
    list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set groups {}
foreach inst [flow_insts spare_*] {
    regexp {^spare_(\d+)_} [$inst getName] -> group
    dict lappend groups $group [centre $inst]
}

set worst 0.0
set worst_flop ""
set flops 0
set file [open $reports/6_final_spares.rpt w]
foreach pattern $loop_patterns {
    foreach flop [flow_insts $pattern] {
        lassign [centre $flop] fx fy
        set nearest Inf
        dict for {group cells} $groups {
            set farthest 0.0
            foreach cell $cells {
                lassign $cell x y
                set farthest [expr {max($farthest, hypot($x - $fx, $y - $fy))}]
            }
            set nearest [expr {min($nearest, $farthest)}]
        }
        puts $file [format "%-60s %6.2f" [$flop getName] $nearest]
        incr flops
        if {$nearest > $worst} {
            set worst $nearest
            set worst_flop [$flop getName]
        }
    }
}
close $file
puts [format "final: %d spare groups, %d loop flops, farthest whole group %.2f um (%s)" \
    [dict size $groups] $flops $worst $worst_flop]
if {$flops == 0 || $worst > $loop_reach} {
    error "final: no whole spare group within $loop_reach um of $worst_flop"
}

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

# Database and DEF are written before extraction, which drops the
# router's patches from the session.
flow_save

# --------------------------------------------------------------------------
# Extracted timing at SS and FF in both modes
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef

set file [open $reports/6_final_corners.txt w]
foreach scene {SS FF shift_SS shift_FF} {
    report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/6_final_${scene}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/6_final_${scene}_hold.rpt
    set line [format "%-8s  setup_wns_ps %7.1f  setup_tns_ps %8.1f  hold_wns_ps %7.1f  hold_tns_ps %8.1f" \
        $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    puts $file $line
    puts "final: $line"
}
close $file

# Hand-off constraints, with the port budgets resolved against this tree
write_sdc $::env(FLOW_OUTPUT).sdc

report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_clock_latency -digits 1 >> $reports/6_final_skew.rpt
flow_report 6_final
