# ==========================================================================
# clock.tcl: clock trees and timing repair of the top level
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_top/setup.tcl
flow_load {SS FF}

set_routing_layers -signal $route_signal -clock $route_clock

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro branch of their own, which
# clocks them well before the registers around them. Their clock pins are
# taken off the net here and joined after the tree to the branch one stage
# above the leaves, at the branch buffer nearest to each pin. Every SRAM
# input needs 50 ps of hold, which at a leaf cost about a thousand hold
# buffers, while the inputs keep over 100 ps of setup slack a stage earlier.
set sram_clock_pins {}
foreach sram [concat [flow_insts_of fakeram7_64x256] [flow_insts_of fakeram7_128x64]] {
    set pin [$sram findITerm clk]
    lappend sram_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

# Routed, the tree lies a third on M6 and M7 and a third on M4 and M5, the
# rest being pin access. It is estimated with M5 wires in place of the
# platform's clock value, whose resistance is above that of M2.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# LVT buffers and large sink clusters keep the tree shallow: the top's
# registers are balanced to the partitions' flops, whose own tree takes
# about 240 ps behind their pins, and the sum must stay within 400 ps.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root    BUFx24_ASAP7_75t_L
set clock_max_skew 30
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -sink_clustering_size 30 \
    {*}[flow_skew_bound $clock_max_skew]

foreach {pin root} $sram_clock_pins {
    set branches [dict create]
    foreach register [all_registers -clock [get_clocks $root] -clock_pins] {
        set leaf [[[sta::sta_to_db_pin $register] getNet] getFirstOutput]
        if {$leaf eq "NULL"} {
            continue
        }
        foreach iterm [[$leaf getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                dict set branches [[$iterm getNet] getFirstOutput] 1
            }
        }
    }
    set box [$pin getBBox]
    set nearest ""
    foreach driver [dict keys $branches] {
        if {$driver eq "NULL"} {
            continue
        }
        set gap [expr {abs([[$driver getBBox] xCenter] - [$box xCenter]) + abs([[$driver getBBox] yCenter] - [$box yCenter])}]
        if {$nearest eq "" || $gap < $distance} {
            set nearest $driver
            set distance $gap
        }
    }
    $pin connect [$nearest getNet]
    puts [format "clock: %s clocked from %s, %.1f um from its buffer" \
        [[$pin getInst] getName] [[$nearest getNet] getName] [flow_um $distance]]
}

# --------------------------------------------------------------------------
# Shift mode
# --------------------------------------------------------------------------

# Shift has paths of its own (scan inputs, scan_en and the reset bypass)
# that func leaves out, so it is timed and repaired beside func at both
# corners. From here on the port budgets count from the tree's mean
# arrival.
set ::clock_tree_built 1
flow_shift_scenes

estimate_parasitics -placement

# --------------------------------------------------------------------------
# axi_clk against core_clk
# --------------------------------------------------------------------------

# The core tree spans the strip and the AXI tree only the west end, so the
# AXI tree comes out several hundred ps earlier, and every path between
# the clocks would pay that in setup one way and in hold buffers the
# other. Delay cells at the root of axi_clk bring the mean arrival at its
# registers to that of the core registers that exchange data with them.
# The means are taken at FF, where hold between the clocks is tightest
# (mean_clock_pin_arrival, flow/npa_top/setup.tcl).

set axi_clock_pins [all_registers -clock axi_clk -clock_pins]
set core_registers [dict create]
foreach cell [all_registers -clock core_clk -cells] {
    dict set core_registers [get_full_name $cell] 1
}
set crossing [dict create]
foreach pin [concat [get_fanin -to [all_registers -clock axi_clk -data_pins] -startpoints_only -flat] \
                    [get_fanout -from [all_registers -clock axi_clk -output_pins] -endpoints_only -flat]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $core_registers $cell]} {
        dict set crossing $cell 1
    }
}
set core_clock_pins [get_pins -of_objects [get_cells [dict keys $crossing]] -filter "name == CLK"]

set axi_delay_cell BUFx4_ASAP7_75t_R
set axi_delay_cells {}
set gap [expr {[mean_clock_pin_arrival $core_clock_pins core_clk FF] \
             - [mean_clock_pin_arrival $axi_clock_pins axi_clk FF]}]
puts [format "clock: %d core registers exchange data with axi_clk, %.1f ps later than its own" \
    [llength $core_clock_pins] $gap]
set step 0.0
while {$gap > $step / 2} {
    lappend axi_delay_cells [insert_buffer -buffer_cell $axi_delay_cell -net axi_clk -buffer_name axi_clk_delay]
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_clock_pin_arrival $core_clock_pins core_clk FF] \
                 - [mean_clock_pin_arrival $axi_clock_pins axi_clk FF]}]
    set step [expr {$before - $gap}]
}
set_dont_touch $axi_delay_cells
puts [format "clock: %d delay cells at the root of axi_clk leave %.1f ps between the means" \
    [llength $axi_delay_cells] $gap]

# --------------------------------------------------------------------------
# Partition pins against the top's registers
# --------------------------------------------------------------------------

# The builder balances the top's registers against a partition's pin plus
# the partition's latest internal latency, but the partition's registers
# that talk to the top are its port registers, which the partition's own
# tree reaches earlier. Where FLOW_PART_PORT_LATENCY gives their latency
# (scripts/port_latency.tcl, run on the routed partition; both revisions'
# top and the grade's), delay cells before each partition's clock pin
# bring them level with the top registers that exchange data with the
# partition, at SS, where skew is judged: a cell stays only where it
# lowers the largest skew between the two sides (add_delay_cells,
# flow/npa_top/setup.tcl).
if {[top_part_latencies]} {
    set part_delay_cell BUFx2_ASAP7_75t_R
    set ::top_delay_cells {}

    # The largest skew between a partition's port registers (its clock pin
    # plus port_least to port_most) and the top registers' arrivals
    proc port_worst {clock_pin partners} {
        set pin [mean_clock_pin_arrival $clock_pin core_clk SS]
        worst_distance $pin [concat [lmap partner $partners {expr {$partner - $::port_least}}] \
            [lmap partner $partners {expr {$partner - $::port_most}}]]
    }
    foreach inst [flow_insts_of npa_part] {
        set name [$inst getName]
        set talking [dict create]
        foreach pin [concat \
                [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -flat] \
                [get_fanout -from [get_pins $name/* -filter "direction == output"] -endpoints_only -flat]] {
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $core_registers $cell]} {
                dict set talking $cell 1
            }
        }
        set talking_pins [get_pins -of_objects [get_cells [dict keys $talking]] -filter "name == CLK"]
        set clock_pin [get_pins $name/core_clk]
        set partners {}
        foreach pin $talking_pins {
            lappend partners [mean_clock_pin_arrival $pin core_clk SS]
        }
        set top_mean [expr {([tcl::mathop::+ {*}$partners]) / [llength $partners]}]
        set first_worst [port_worst $clock_pin $partners]
        lassign [add_delay_cells $first_worst \
            {insert_buffer -buffer_cell $part_delay_cell -load_pins $clock_pin \
                 -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay} \
            {estimate_parasitics -placement; port_worst $clock_pin $partners}] count worst
        estimate_parasitics -placement
        puts [format "clock: %s: %d top registers talk to it, at %.1f ps on average; %d delay cells, skew to the farthest %.1f ps (%.1f ps without)" \
            $name [dict size $talking] $top_mean $count $worst $first_worst]
    }
    if {[llength $::top_delay_cells] > 0} {
        set_dont_touch $::top_delay_cells
    }
}

global_connect

# --------------------------------------------------------------------------
# Port budgets on the built tree
# --------------------------------------------------------------------------

flow_read_modes
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# --------------------------------------------------------------------------
# Test controls
# --------------------------------------------------------------------------

# scan_en and test_mode are held constant in func, which leaves their
# nets out of repair. The case analysis is lifted for one repair, so that
# both get buffer trees, and then restored.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc -mode func $::env(FLOW_SDC)
detailed_placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

set_mode func
source $::env(FLOW_ROOT)/flow/npa_top/axi_window.tcl
top_hold_change2_margin

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
top_port_buffers
detailed_placement
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

top_release_change2_margin
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
foreach scene {SS FF shift_SS shift_FF} {
    puts [format "clock: %s setup %.1f ps, hold %.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
flow_report 4_cts
flow_save
