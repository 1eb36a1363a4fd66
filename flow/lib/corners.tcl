# ==========================================================================
# corners.tcl: Liberty files of each timing corner
# ==========================================================================

# Macros have a single typical view, which every corner takes. The
# constraints derate it by 10%.
proc flow_liberty {corner} {
    global flow_platform flow_macros flow_blocks
    set nldm $flow_platform/lib/NLDM
    set libs {}
    foreach vt {LVT RVT SLVT} {
        lappend libs $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $flow_macros {
        lappend libs $nldm/$macro.lib
    }
    foreach block $flow_blocks {
        lappend libs $::env(FLOW_PART_VIEWS)/${block}_${corner}.lib
    }
    return $libs
}

# Shift has paths of its own (scan inputs, scan_en to every SE and the
# reset bypass) that func holds by case analysis, so every stage from the
# tree on times it beside func at both corners. This adds the shift scenes,
# reads both modes' constraints and leaves func current.
proc flow_shift_scenes {} {
    set_mode func
    set_mode shift
    foreach corner {SS FF} {
        define_scene shift_$corner -mode shift -liberty [flow_liberty $corner]
    }
    flow_read_modes
}

# Reads both modes' constraints again, on a built tree or after an edit,
# and leaves func current.
proc flow_read_modes {} {
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift [file dirname $::env(FLOW_SDC)]/$::env(FLOW_LEVEL)_shift.sdc
    set_mode func
}
