# Top global routing

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]
set block [ord::get_db_block]

# Route on the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route the clock first, globally and in detail, with the signals set aside
# Routed beside the signals, the clock lost its place in the crowded
# channel under the lanes: in top run 18 global routing gave up the spaced
# rule on nine clock nets (GRT-0273), and the eastern H-tree nets took
# detours of up to 60 um over the SRAMs, which brought gates 4 to 7 about
# 35 ps later than gates 0 to 3. Alone, the clock nets route globally in
# seconds without overflow. Their detailed wires then stand when the
# signals are routed, here and in the detailed routing stage, which routes
# only nets without wires. A clock net whose pins the later repair or
# legalization moves loses its wires at the end of this stage and is
# routed with the signals.
proc clock_net_states {} {
    global block
    set states [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        dict set states [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation] \
                [[$iterm getInst] getOrient] [[[$iterm getInst] getMaster] getName]}]]
    }
    return $states
}
if {$groute_clock_first} {
    set aside {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        $net setSpecial
        lappend aside $net
    }
    global_route -congestion_iterations $groute_iterations -allow_congestion \
        -congestion_report_file $report_dir/groute.clock.congestion.rpt -verbose
    detailed_route -output_drc $report_dir/groute.clock.drc.rpt -droute_end_iter $groute_clock_end_iteration -verbose 1
    foreach net $aside {
        $net clearSpecial
    }
    set clock_markers 0
    if {[file exists $report_dir/groute.clock.drc.rpt]} {
        set channel [open $report_dir/groute.clock.drc.rpt]
        set clock_markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    set clock_states [clock_net_states]
    puts "groute: [dict size $clock_states] clock nets routed ahead of [llength $aside] signal nets, $clock_markers violations left"
}

# Route with the overflow that a few iterations leave
# The channel under the lanes and the rows of lane pins along it keep a
# local overflow on M2, M4 and M6 that global routing's iterations clear
# only slowly, so the top leaves the rest to detailed routing. The
# congestion report shows where.
global_route -congestion_iterations $groute_iterations -allow_congestion \
    -resistance_aware -critical_nets_percentage $critical_nets_percentage \
    -congestion_report_file $report_dir/groute.congestion.rpt -verbose
puts "groute: routed with congestion allowed after $groute_iterations iterations"

# Time on the global routes
estimate_parasitics -global_routing
report_stage_timing groute_before_repair
puts [format "timing: groute_before_repair fast hold WNS %.1f ps" [sta::worst_slack -min -scene fast]]

# Repair what the routes show, then route the moved nets again
# Long wires are left to the earlier stages: with a wire length limit on
# the global routes' parasitics, repair_design had not finished its first
# pass over 70,960 nets after 25 minutes in top run 17.
# The incremental routes keep the same allowance: in top run 6 the first
# one, without it, had not ended after 20 minutes.
set_max_fanout $max_fanout [current_design]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations $groute_iterations \
    -congestion_report_file $report_dir/groute.design.congestion.rpt

# Setup repair on the global routes, where the stage's settings ask for it
# The placement estimate left cross-die nets with repeaters and drivers
# that the global routes show 100 to 200 ps slower (top run 17), so setup
# is repaired here once more, in a bounded number of passes. Hold waits
# for the ECO stage, which times each corner in a scene of its own: here
# the fast corner takes axi_clk's slow source latency, and hold repair
# lengthened core_clk to axi_clk paths that met hold at sign-off.
if {$groute_repair_timing} {
    estimate_parasitics -global_routing
    hold_strobe_nets 0
    # Without buffer removal, as in the repair stage (flow/top/repair.tcl):
    # in top run 33 the tree stage took 14 buffers out and this step 125,
    # and lane 0's response level pins, 100 um from their last buffer
    # after repair_design, lay 182 to 365 um from it on the global routes
    repair_timing -setup -setup_margin $setup_margin -repair_tns $groute_repair_tns -max_passes $groute_max_passes \
        -skip_buffer_removal
    hold_strobe_nets 1
    global_route -start_incremental
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $groute_iterations \
        -congestion_report_file $report_dir/groute.timing.congestion.rpt
} else {
    puts "groute: timing repair skipped (groute_repair_timing 0)"
}

# Take the wires off the clock nets whose pins moved, and count the clock
# nets that the stage left without wires
# Top run 22 kept the wires of 2,177 of its 4,842 routed clock nets to this
# point; top run 23, with the clock's cells fixed for the stage, kept 2,184,
# so legalization is not what takes them off, and the cells stay free.
if {$groute_clock_first} {
    set kept 0
    set unrouted 0
    set bare 0
    set after [clock_net_states]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        if {[$net getWire] eq "NULL"} {
            if {[dict exists $clock_states [$net getName]]} {
                incr bare
            }
            continue
        }
        set name [$net getName]
        if {[dict exists $clock_states $name] && [dict exists $after $name] && [dict get $clock_states $name] eq [dict get $after $name]} {
            incr kept
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
    puts "groute: $kept clock nets keep their wires, $unrouted lose them to pins that moved, $bare routed ahead lost them in the stage"
}

estimate_parasitics -global_routing
report_stage_timing groute
puts [format "timing: groute fast hold WNS %.1f ps" [sta::worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute.electrical.rpt
report_vt_share groute

write_stage
