# Top detailed routing settings

# Detailed routing starts only from a global route within this setup
# slack, in ps
set route_min_slack -10
set min_clock_routing_layer M6
