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

# Layer assignment by wire resistance for the worst nets, in percent
# On top run 17's tree, 10% took 2.6 ns from the global routes' setup TNS
# and moved the AXI read and arbiter paths off the worst list.
set critical_nets_percentage 10

# Setup repair on the global routes (1) or not (0), and its bounds
set groute_repair_timing 1
set groute_repair_tns 100
set groute_max_passes 10

# Clock nets routed globally and in detail before the signals (1) or with
# them (0), and the detailed router's last iteration on them
# Off: in top runs 22 and 23 the detailed router put the western half of
# the trunk's last net (clk_trunk_3_out, 177 um) on M2 in the clock's own
# pass, and gates 0 to 3 came 70 ps later than gates 4 to 7 (514.5 to
# 518.3 ps against 446.1 to 448.7 ps, extracted, before the ECO). The
# stage also lost the wires of 2,658 of the 4,842 routed clock nets,
# among them 11 of the 14 H-tree nets, with the clock's cells fixed in
# place, so something other than legalization takes them off.
set groute_clock_first 0
set groute_clock_end_iteration 10
