# Detailed routing

source [file join [file dirname [info script]] open.tcl]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Start only from clean global routes with timing nearly met
if {![grt::have_routes]} {
    error "route: the database has no global routes"
}
estimate_parasitics -global_routing
set worst [sta::worst_slack -max -scene slow]
if {$worst < $route_min_slack} {
    error [format "route: setup WNS %.1f ps at global route is below %.1f ps" $worst $route_min_slack]
}

# Route
detailed_route -output_drc $report_dir/route.drc.rpt -verbose 1
set markers 0
if {[file exists $report_dir/route.drc.rpt]} {
    set channel [open $report_dir/route.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers violations left"

write_stage
