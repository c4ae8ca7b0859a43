# Top global routing

source [file join [file dirname [info script]] .. common open.tcl]
source [file join [file dirname [info script]] query.tcl]

# Route on the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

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
    repair_timing -setup -setup_margin $setup_margin -repair_tns $groute_repair_tns -max_passes $groute_max_passes
    hold_strobe_nets 1
    global_route -start_incremental
    detailed_placement
    check_placement
    global_route -end_incremental -allow_congestion -congestion_iterations $groute_iterations \
        -congestion_report_file $report_dir/groute.timing.congestion.rpt
} else {
    puts "groute: timing repair skipped (groute_repair_timing 0)"
}

estimate_parasitics -global_routing
report_stage_timing groute
puts [format "timing: groute fast hold WNS %.1f ps" [sta::worst_slack -min -scene fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/groute.electrical.rpt
report_vt_share groute

write_stage
