# Top detailed routing settings

# Detailed routing starts only from a global route within this setup
# slack, in ps. The first full pass routes with the reset fan-out and the
# core_clk to axi_clk paths still short, so that sign-off measures them.
set route_min_slack -250
set min_clock_routing_layer M4
