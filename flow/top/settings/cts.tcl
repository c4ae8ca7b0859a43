# Top clock tree settings

# Clock plan targets at the slow corner, in ps
set gate_target 410
set sram_target 550
set register_target 595
set sample_lane_target 495
set axi_target 714
set pad_tolerance 4

# Trunk and branches
# The trunk runs up the west column, whose centre is 7 um from the die
# edge, with a repeater at least every 180 um.
set west_column_x 7.0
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

# Clock wire estimate, kOhm and fF per um
# Clock nets route on M6 and M7, but the extracted trunk nets of top run 11
# came to 13.5 to 19 ohm and 0.20 fF per um of their span against M6's
# 11.9 ohm and 0.176 fF, and each 167 um trunk segment arrived 13 to 19 ps
# later than estimated. The estimate takes the measured values.
set clock_wire_rc {0.0160 0.200}

# Repair margins with the built tree, in ps
set setup_margin 5
set hold_margin 5
set max_fanout 30
