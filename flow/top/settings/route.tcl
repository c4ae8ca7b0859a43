# Top detailed routing settings

# Detailed routing starts only from a global route within this setup
# slack, in ps. The first full pass routes with the reset fan-out and the
# core_clk to axi_clk paths still short, so that sign-off measures them:
# top run 9 left global routing at -526.9 ps without timing repair there.
set route_min_slack -600
# Clock nets route on M6 and M7, the layers that the tree stage's wire
# estimate stands for. On M4 to M7, top run 10's global routes made the
# clocks slower than the tree stage had built them (fast hold -59.6 ps
# after the tree, -258.7 ps on the global routes).
set min_clock_routing_layer M6

# The router's last iteration (its default is 64)
set route_end_iteration 30
