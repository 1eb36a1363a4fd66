# ==========================================================================
# synth_units.tcl: gatesyn synthesis with units kept, for cell counts
# ==========================================================================

set top      $env(SYNTH_TOP)
set output   $env(SYNTH_OUTPUT)
set reports  $env(SYNTH_REPORTS)
set platform $env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# --------------------------------------------------------------------------
# Libraries, as in synth.tcl
# --------------------------------------------------------------------------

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

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Logic is optimised across the module borders and only then grouped
# into the modules, so the cells are those of the flow's flat netlist.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# --------------------------------------------------------------------------
# Build and netlist
# --------------------------------------------------------------------------

set_thread_count $env(SYNTH_THREADS)
synthesize

report_results > $reports/units_results.rpt
report_cell_usage > $reports/units_cells.rpt

# One module whose cell names begin with their instance path
write_netlist -flat -paths $output
