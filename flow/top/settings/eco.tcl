# Top routed timing ECO settings

# The stage also reads the global and detailed routing stages' settings
# (settings/groute.tcl, settings/route.tcl).

# Repair margins on the extracted parasitics, in ps
# Hold repair's margin, and the mend's below, stand for what the stage
# cannot see before it routes again. Top run 24's ECO left register file
# hops at -21.2 ps of hold at FF with margins of 5 ps; its legalization
# had moved registers, and 291 clock nets lost their wires and were routed
# again. At a mend margin of 25 ps, top run 25's first round put 7,322
# delay buffers at hold endpoints in six rounds, about 1,000 a round
# without running out, since thousands of scan hops lie within 25 ps.
set eco_setup_margin 5
set eco_hold_margin 10
set eco_mend_margin 25
# Share of the failing setup endpoints that setup repair works on, in
# percent (0 is the worst alone)
set eco_repair_tns 100
# Passes of each repair, and the hold buffers allowed as a share of the
# instances, in percent
set eco_max_passes 10
set eco_max_buffer_percent 5

# Delay buffers at the hold endpoints that repair leaves: rounds, endpoints
# looked at in each scene and round, the buffer, and the setup slack that
# an endpoint must keep for one more, in ps
set eco_mend_rounds 6
set eco_mend_count 500
set eco_mend_buffer BUFx2_ASAP7_75t_R
set eco_mend_setup_cost 40

# Clocks whose port registers are balanced, and the pad buffer with its
# nominal delay at the slow corner, in ps
# None for now: on top run 10 the pads left sign-off's port registers
# further from their mean than before (core_clk 256.1 ps off against run
# 9's 114.2 ps, axi_clk 385.0 ps against 154.3 ps), and the padded AXI
# write data registers gave the worst shift hold (-273.0 ps). The stage
# still counts and reports the port registers.
set eco_port_clocks {}
# Leaves are padded until their means lie within this share of the spread
# that sign-off allows (twice 5% of the period) below the latest leaf.
# Padding every leaf up to the latest cost 1,794 hold buffers on top run 9.
set eco_port_spread_share 0.7
set eco_clock_pad_buffer BUFx2_ASAP7_75t_L
set eco_clock_pad_step 18
# Inputs whose registers are no port registers: the asynchronous resets,
# which have no port budget (sign-off counted 606 core_clk port registers
# in top run 9, the two reset catch flops not among them)
set eco_port_exclude {core_rst_n axi_rst_n}

# Slew, capacitance and fan-out repair after setup repair (1) or not (0)
set eco_repair_design 1
# Slew mend on the extracted parasitics: rounds (0 for none), and the
# buffer put beside a failing net's driver where the driver cannot be
# sized up
set eco_slew_rounds 3
set eco_slew_buffer BUFx4f_ASAP7_75t_R

# Clock nets routed again even where the ECO left their cells in place
set eco_clock_reroute_nets {}
# Registers sampled for the mean clock arrival, every nth in name order
set eco_clock_sample_step 16

# Buffer beside each gate that drives a strobe's loads other than its
# enable logic (the lane's strobe pin and the armed logic)
set eco_strobe_side_buffer BUFx4f_ASAP7_75t_SL

# Registers and clock cells that the repair left unchanged stay in place
# while the new cells are legalized (1), or may move (0). Top run 25's
# first round let them move; the second round locks them.
set eco_lock_registers 0

# Nets whose pins the repair changed take placement estimates in place of
# their stale extracted wires (1), or keep the extracted wires (0). Top
# run 25's first round kept them; the second round estimates them.
set eco_estimate_changed 0

# Pad buffers taken from late leaves of a clock's port registers and put
# in front of early ones (1), or not (0), and how far inside the limit the
# registers are aimed, in ps
set eco_port_mend 0
set eco_port_clock core_clk
set eco_port_guard 6
# Passes of the port-register mend, each after the last one's changed
# clock nets are estimated again
set eco_port_passes 1

# Delay buffers of the mend taken off endpoints that miss setup (1) or not
# (0), and a buffer's nominal worth: its delay at SS, which setup gains, and
# at FF, which hold loses, in ps (BUFx2_ASAP7_75t_R on top run 25: 28.3 to
# 30.0 ps at SS; 11.5 ps at FF on run 24)
set eco_unmend 0
set eco_mend_setup_gain 28
set eco_mend_hold_cost 12

# Pad buffers at the clock pins of registers that miss setup (1) or not
# (0): a pad's nominal worth at SS and its hold cost at FF, in ps, and the
# most that one register takes (BUFx2_ASAP7_75t_L at a single clock pin;
# run 25's pads at clock pins read 19 to 24 ps at SS)
set eco_skew 0
set eco_skew_pad_gain 18
set eco_skew_pad_cost 12
set eco_skew_max_pads 3

# Sizing along the paths short of setup: rounds (0 for none), the output
# slew over which a cell takes a stronger drive (twice that for a buffer
# beside a gate at its strongest), in ps, the buffer, and the flavour that
# path cells take
set eco_path_rounds 0
set eco_path_slew 45
set eco_path_buffer BUFx12f_ASAP7_75t_SL
set eco_path_flavour SL
# Loads over this slew, in ps, behind a driver whose own output is under
# eco_path_slew take a buffer half way along the wire (0 for none)
set eco_path_wire_slew 0
# Cells that the path mend leaves alone, by name: the delay buffers of hold
# repair and of the hold mend
set eco_path_skip {hold* eco_hold_mend*}

# Late port registers that pad removal cannot bring within reach: their
# leaves' pads take a faster flavour ("" for none), or the registers hang
# higher up their tree (1) or not (0), within so many buffer levels; the
# wire to a hung register and a pad at its clock pin are reckoned at these
# delays at SS, in ps (BUFx2_ASAP7_75t_L at a single clock pin: 19 to 24 ps
# on top run 25, 24.3 to 24.8 ps on run 26)
set eco_port_pad_flavour ""
set eco_port_rehang 0
# A register hangs higher only where it lies this far past the aim, in ps
# (the aim is eco_port_guard inside the limit), so that registers inside
# the limit keep their leaves
set eco_port_rehang_excess 10
set eco_port_rehang_depth 6
set eco_port_wire 5
set eco_port_pad_delay 24
# A hung register further than this from the buffer that it hangs beside,
# in um, gets a driver of this master there, reckoned at this delay in ps
set eco_port_rehang_near 30
set eco_port_driver BUFx6f_ASAP7_75t_SL
set eco_port_driver_delay 18
# Drivers of that master at equal steps between the tap and a far register,
# no step longer than this, in um (0: the driver at the tap alone)
set eco_port_rehang_span 0

# Gates that take a pad buffer towards their planned arrival where their
# enable misses setup: instance and planned arrival at SS in ps, pairs in a
# list, and how far past the plan the pad may land, in ps
set eco_gate_aims {}
set eco_gate_tolerance 8
# The pad at such a gate's clock pin (BUFx2_ASAP7_75t_SL put the engine's
# gate 19.4 ps later on top run 26's third-round database)
set eco_gate_pad_buffer BUFx2_ASAP7_75t_SL

# Half-way buffers further than this from the line between their driver
# and their loads, in um, are taken out (0 for none); half-way points keep
# this far clear of blocks and the core's edge, in um
set eco_wire_stray 0
set eco_wire_halo 2
# Loads on paths short of setup that hang below a chain of at least this
# many buffers move to the chain's head (0 for none), looking up to
# eco_retap_depth buffers, where the head net has fewer than
# eco_retap_fanout loads; a move stays where its endpoint gains at least
# eco_retap_gain, in ps, on placement estimates
set eco_retap_chain 0
set eco_retap_depth 8
set eco_retap_fanout 24
set eco_retap_gain 10
# After the incremental routing of the changed nets, every net is routed
# globally again with the critical ones by wire resistance (1) or not (0)
set eco_final_groute 0
# Registers that launch paths short of setup and are the only sink of a
# leaf with pad buffers in front shed pads (1) or not (0)
set eco_unpad_launch 0
# Registers that launch at least so many endpoints short of setup hang
# earlier on their clock tree, at most so many registers (0 for none)
set eco_launch_rehang_endpoints 5
set eco_launch_rehang_count 0
# Hold slack below zero, in ps, that such a move may leave on the paths
# that the register launches
set eco_launch_rehang_hold_debt 40
# How much later than the late rise of the clock at a lane's smp_clk pin
# the early rise of the reset must reach its core_rst_n pin in shift mode,
# by corner, in ps (empty for no padding); the margin on top, in ps, and
# the rounds of delay buffers
set eco_lane_reset_removal {}
set eco_lane_reset_margin 10
set eco_lane_reset_rounds 3
# The hold slack that a register must keep after skew pads at its clock
# pin, in ps
set eco_skew_hold_margin 10
# The earlier round whose retap moves are checked on the routed timing and
# moved back where they lost ("" for none)
set eco_unretap ""
# The slew mend's side buffer beside a buffer or inverter at its largest
# size ("" for eco_slew_buffer there too)
set eco_slew_strong_buffer ""
# Clock nets over the slew limit get a buffer for their failing loads (1)
# or not (0)
set eco_clock_slew 0
# Pad buffers taken off clock roots: pairs of a pad name prefix and a count
set eco_clock_unpad {}
# Passes of the router that route again the signal nets named by the
# violations it left (0 for none; flow/top/route_mend.tcl). A pass reruns
# the router's first two full iterations: on lane run 18's routed
# database, two nets routed again took 20 minutes at 2 threads.
set eco_route_mend_passes 1
# The hold mend puts delay buffers after the drivers of output ports (1)
# or not (0), and at lanes' input pins (1) or not (0)
set eco_mend_outputs 0
# An endpoint whose setup slack cannot keep the buffer takes it at the
# nearest input pin up its worst hold path whose setup can (1), or is left
# (0)
set eco_mend_upstream 0
# An output whose setup slack cannot keep that buffer takes a clock pad at
# its launch register instead, where the register's slacks and clock
# arrival allow (1), or not (0)
set eco_mend_output_launch 0
set eco_mend_block_pins 0
# The hold mend leaves endpoints that the unmend cleared in the same round
# while their hold keeps eco_hold_margin (1) or not (0)
set eco_mend_spare_unmended 0
