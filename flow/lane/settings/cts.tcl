# Lane clock tree settings

# Large SLVT leaf buffers over clusters of up to 30 flops keep the tree
# shallow, since the lane's tree is budgeted at 150 ps.
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_wire_layer M5
set clock_budget 150

# Repair margins with the built tree, in ps
# Hold inside a block reads a few ps worse in the top's flat timing than
# alone, so hold is repaired to 10 ps beyond the 8 ps uncertainty.
set setup_margin 5
set hold_margin 10
set max_fanout 30
