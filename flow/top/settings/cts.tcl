# Top clock tree settings

# Clock plan targets at the slow corner, in ps
set gate_target 435
set sram_target 550
set register_target 595
set sample_lane_target 540
set axi_target 714
set pad_tolerance 4

# Routing lag of the core_clk tree, in ps
# The gates, SRAM branches and core_clk register trees are built this much
# ahead of the plan. Top run 13's gates came 26 to 36 ps later extracted
# than built, on minimum-spaced wires estimated at 16 ohm and 0.20 fF per
# um. Its spaced trunk has not been measured yet, so the lag is 0.
set core_routed_lag 0

# Trunk and branches
# The trunk runs east along the south band from the root and north to the
# channel under the lanes at the die's centre, with a repeater at least
# every 180 um, then halves along the channel to the eight gates.
set repeater_spacing 180
set trunk_buffer BUFx16f_ASAP7_75t_SL
set branch_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx2_ASAP7_75t_L
set pad_step 18
set divider_pattern u_clock_reset/divider*

# Core reset synchronizer and the divider's release detector, clocked at
# the gates' target
set early_sync_patterns {u_clock_reset/u_core_reset_sync/* u_clock_reset/core_release_seen*}
set early_sync_count 4

# Falling-edge reset copies beside the gates, clocked this much after their
# gate, in ps
# Each copy takes the synchronized reset in half a cycle and drives its
# gate's enable in the next half. As ordinary registers (595 ps) they
# launched 160 ps after the gate's clock, and the enable paths missed by
# up to 68 ps at sign-off on top run 15 while the paths into them kept
# 141 ps. At 100 ps after the gate both halves keep about 40 ps.
set reset_copy_patterns {u_gate_ctrl/reset_open*}
set reset_copy_count 9
set reset_copy_offset 100

# axi_phase flop
set phase_target 570

# Register trees
# Every leaf buffer drives at most 30 sinks, at the same depth, and each
# level splits its sinks four ways in x and four ways in y. A sink more
# than 40 um from its leaf buffer gets a buffer of its own.
set clock_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 30
set tree_split 4
set leaf_reach 40
# A branch longer than this, in um, starts with a buffer at its parent
set tree_stub_reach 80
# Where a leaf's far paths add up to more than this, in um, of wire to
# their first buffers, each far path longer than tree_stub_reach starts with
# a buffer beside the leaf, so that the leaf's net is no long star
set leaf_star_length 400

# Clock wire estimate, kOhm and fF per um
# The inner clock nets route on M6 and M7 at three times the minimum
# spacing. Top run 13's trunk nets extracted at 13.2 to 14.5 ohm per um,
# and the extraction rules give an M6 wire 0.096 um from both neighbours
# 0.127 fF/um, so the estimate takes 14 ohm and 0.13 fF per um.
set clock_wire_rc {0.0140 0.130}
set clock_ndr clock_spaced
set clock_ndr_spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.096 M7 0.096}
# Nets whose pins span less than this, in um, keep the default rule
set clock_ndr_min_span 20
# Drivers of the spaced nets: the trunk, the H-tree, the gate buffers and
# the branches
set clock_ndr_drivers {clk_trunk* clk_htree_* clk_gate_* clk_engine_branch* clk_store* clk_table* clk_divider* clk_reset_sync* clk_free*_root clk_engine_root clk_axi_root clk_smp* clk_phase*}

# Register trees are estimated at the spaced trunk's figures but route at
# the minimum spacing, about 0.20 fF per um (top run 13), so their groups
# are built this much early, in ps (estimate from their inner nets'
# length).
set register_tree_lag 15

# Further routing lag of the axi_clk tree, in ps
# The register file's tree spreads over the south-west corner on long
# minimum-spaced branches, and top run 15's axi_clk registers came 45 ps
# later extracted (mean of early and late, before the ECO) than built.
set axi_routed_lag 45

# Repair margins with the built tree, in ps
set setup_margin 5
set hold_margin 5
set max_fanout 30
