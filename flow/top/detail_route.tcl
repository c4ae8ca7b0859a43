# Top detailed routing
# It repeats flow/common/detail_route.tcl but for the bound on the router's
# iterations. The bound stays out of that script because any change there
# changes the routed lane's stage stamps and would route the lane again.

source [file join [file dirname [info script]] .. common open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Start only from global routes with timing within the stage's bound
if {![grt::have_routes]} {
    error "route: the database has no global routes"
}
estimate_parasitics -global_routing
set worst [sta::worst_slack -max -scene slow]
if {$worst < $route_min_slack} {
    error [format "route: setup WNS %.1f ps at global route is below %.1f ps" $worst $route_min_slack]
}

# Route with a bounded number of repair iterations
# Global routing leaves overflow over the lanes' east pins (runs/top_full.rst),
# so the router's later iterations work on those spots alone. They stop
# after $route_end_iteration iterations, and the violations left are
# counted and reported for sign-off to judge.
detailed_route -output_drc $report_dir/route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
set markers 0
if {[file exists $report_dir/route.drc.rpt]} {
    set channel [open $report_dir/route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers violations left"

write_stage
