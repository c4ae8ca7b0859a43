# Top global routing settings

set routing_adjustment 0.25
# Clock nets route on M6 and M7, the layers that the tree stage's wire
# estimate stands for. On M4 to M7, top run 10's global routes made the
# clocks slower than the tree stage had built them (fast hold -59.6 ps
# after the tree, -258.7 ps on the global routes).
set min_clock_routing_layer M6
set setup_margin 5
set hold_margin 5
set max_fanout 30

# Congestion iterations before the overflow is left to detailed routing
set groute_iterations 5

# Timing repair on the global routes (1) or not (0)
# The first full pass leaves it out; see global_route.tcl.
set groute_repair_timing 0
