# ==========================================================================
# port_latency.tcl: clock latency of a partition's port registers
# ==========================================================================
#
# The top's tree builder balances the top's registers against a partition
# pin plus the partition's latest internal latency (max_clock_tree_path of
# its view), while the partition's registers that exchange data with the
# top are its port registers, registered next to the pins. This session
# times the routed partition alone at SS, with its parasitics, and writes
# the mean clock latency of those registers, taken as the top's clock
# stage takes arrivals (the mean of early and late), for that stage to
# bring them level with the top's registers that they talk to.
#   PORT_NETLIST, PORT_SPEF, PORT_SDC, PORT_OUTPUT
set flow_platform $::env(FLOW_HOME)/platforms/asap7
source $::env(FLOW_ROOT)/flow/lib/corners.tcl
set flow_macros {fakeregfile_64x64}
set flow_blocks {}

foreach lib [flow_liberty SS] {
    read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design npa_part
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
read_spef $::env(PORT_SPEF)

# Data ports that the top drives or reads: not the clock, reset, test or
# scan ports
set data_inputs  [get_ports {det_* tgt_* tw_* ctl_* rb_req rb_addr*}]
set data_outputs [get_ports {rb_ack rb_data*}]
set all_registers [dict create]
foreach cell [all_registers -cells] {
    dict set all_registers [get_full_name $cell] 1
}
set registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                    [get_fanin -to $data_outputs -startpoints_only -flat]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $all_registers $cell]} {
        dict set registers $cell 1
    }
}
if {[dict size $registers] == 0} {
    error "port_latency: no port registers found"
}
# Mean, least and most latency of the registers named
proc latency {names} {
    set sum 0.0
    set count 0
    set least ""
    set most ""
    foreach name $names {
        set pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
        if {[llength $pin] != 1} {
            continue
        }
        sta::redirect_string_begin
        report_arrival -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "port_latency: no core_clk arrival at [get_full_name $pin]"
        }
        set mean [expr {($early + $late) / 2}]
        set sum [expr {$sum + $mean}]
        if {$least eq "" || $mean < $least} {
            set least $mean
        }
        if {$most eq "" || $mean > $most} {
            set most $mean
        }
        incr count
    }
    if {$count == 0} {
        error "port_latency: no register with a clock pin"
    }
    return [format "%.1f min %.1f max %.1f registers %d" [expr {$sum / $count}] $least $most $count]
}

# The port registers, and every register, which a reset register at the
# top talks to through rst_n
set file [open $::env(PORT_OUTPUT) w]
puts $file "port_latency_ps SS [latency [dict keys $registers]]"
puts $file "all_latency_ps SS [latency [dict keys $all_registers]]"
close $file
