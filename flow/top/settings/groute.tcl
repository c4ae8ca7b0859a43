# Top global routing settings

set routing_adjustment 0.25
set min_clock_routing_layer M4
set setup_margin 5
set hold_margin 5
set max_fanout 30

# Congestion iterations before the overflow is left to detailed routing
set groute_iterations 5

# Timing repair on the global routes (1) or not (0)
# The first full pass leaves it out; see global_route.tcl.
set groute_repair_timing 0
