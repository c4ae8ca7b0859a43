# Top fanout repair settings

set max_fanout 30

# Clock nets that keep double width and spacing
# None: with the trunk wide, global routing gave the rule up one net at a
# time, each after five more congestion iterations.
set wide_clock_nets {}
