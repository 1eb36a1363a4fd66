# ==========================================================================
# clock.tcl: core_clk tree, SRAM clock pins and repair
# ==========================================================================

source $::env(FLOW_ROOT)/flow/npa_part/setup.tcl
flow_load {SS FF}

set block [flow_block]
set_routing_layers -signal $route_signal -clock $route_clock

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before the lane's flops. Their clock pins leave the
# lane's gated net here and go back on the register tree once it stands.
set ram_branches {}
foreach ram [flow_insts_of fakeregfile_64x64] {
    lappend ram_branches $ram [[$ram findITerm rclk] getNet]
    foreach pin {rclk wclk} {
        [$ram findITerm $pin] disconnect
    }
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# The platform's clock wire value (51 ohm/um) lies far above M5's 19. The
# tree is routed on M4 and M5, and M5 is the closer guide for its trunks.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root    BUFx16f_ASAP7_75t_L
set clock_skew    25

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers {*}[flow_skew_bound $clock_skew]

# --------------------------------------------------------------------------
# SRAM clock pins back on the register tree
# --------------------------------------------------------------------------

# Leaves below a net: nets that drive a register clock pin, found through
# the tree's buffers.
proc clock_leaves {net buffers} {
    set leaves {}
    set register 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] in $buffers} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[clock_leaves $output $buffers]
            }
        } elseif {[$master isSequential]} {
            set register 1
        }
    }
    if {$register} {
        lappend leaves $net
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "clock: net [$net getName] has no driver"
}

# An SRAM's two clock pins load 50 fF, more than a leaf's 40 flops, so each
# SRAM gets a leaf buffer of its own beside its pins, fed from the net that
# feeds the nearest register leaf. It then sees the registers' latency.
set tree_cells  [concat $clock_buffers $clock_root]
set leaf_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach {ram branch} $ram_branches {
    lassign [[$ram findITerm rclk] getAvgXY] found pin_x pin_y
    set nearest ""
    foreach leaf [clock_leaves $branch $tree_cells] {
        lassign [[net_driver $leaf] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "clock: no register leaf below [$branch getName] for [$ram getName]"
    }
    set driver [[net_driver $nearest] getInst]
    set feed $nearest
    if {[[$driver getMaster] getName] in $tree_cells} {
        set feed [[$driver findITerm A] getNet]
    }

    set index [llength [flow_insts clkbuf_ram_*]]
    set name clkbuf_ram_$index
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block clknet_ram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$ram findITerm $pin] connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s from %s, %.1f um from the nearest register leaf" \
        [$ram getName] $name [$feed getName] [flow_um $best]]
}

# --------------------------------------------------------------------------
# Modes on the built tree
# --------------------------------------------------------------------------

# Shift has paths of its own (scan_en to every SE, the chains between the
# ports) that func holds by case analysis, so it is repaired beside func
# at both corners. From here on the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
flow_shift_scenes
part_hold_change1_margin

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold at both corners from a single
# typical view. The extra hold margin covers what flat timing at the top
# takes from a block.
set cts_hold_margin 10

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

part_release_change1_margin
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(FLOW_BUILD)/reports/4_cts_skew.rpt
report_clock_latency -digits 1 >> $::env(FLOW_BUILD)/reports/4_cts_skew.rpt
flow_report 4_cts
flow_save
