# ==========================================================================
# synth.tcl: gatesyn synthesis of one level at ASAP7 SS
# ==========================================================================

set top      $env(SYNTH_TOP)
set output   $env(SYNTH_OUTPUT)
set reports  $env(SYNTH_REPORTS)
set platform $env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Macros come last, because the first Liberty read sets the time unit (ps)
# and theirs is in ns.
foreach vt {LVT RVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64} {
    read_liberty $nldm/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Flops must be DFFHQNx1-3, whose QN twins SDFHx1-3 the scan swap takes.
# The fractional sizes stay barred as in the platform, for pin access.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# Registers keep their RTL names, values and polarity for the equivalence
# and sign-off checks, which pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

if {[info exists env(SYNTH_BLACKBOX)] && $env(SYNTH_BLACKBOX) ne ""} {
    foreach module $env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $module
    }
}
# For the cell count by unit, logic is optimised across the module
# borders and only then grouped into the modules, so the cells are those
# of the flat netlist.
set units [expr {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS) ne ""}]
if {$units} {
    set_keep_hierarchy -all -across
}
read_rtl -top $top {*}$env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Nets that a later metal-only change rewires keep a driver of their own
# and are not merged into the logic around them.
if {[info exists env(SYNTH_KEEP_NETS)]} {
    foreach net $env(SYNTH_KEEP_NETS) {
        set_dont_touch [get_nets $net]
    }
}

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)

# --------------------------------------------------------------------------
# Reports and netlist
# --------------------------------------------------------------------------

# The count by unit writes one module whose cell names begin with their
# instance path.
if {$units} {
    synthesize
    report_results > $reports/units_results.rpt
    report_cell_usage > $reports/units_cells.rpt
    write_netlist -flat -paths $output
} else {
    synthesize -stages $env(SYNTH_STAGES)
    report_results > $reports/1_synth_results.rpt
    report_cell_usage -flat > $reports/1_synth_cells.rpt
    report_estimate -path_count 4 > $reports/1_synth_estimate.rpt
    report_checks -path_count 20 > $reports/1_synth_paths.rpt
    write_netlist $output
}
