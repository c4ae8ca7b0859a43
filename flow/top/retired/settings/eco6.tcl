# Top routed timing ECO settings, sixth round

# The sixth round starts from the fifth round's routed database and takes
# its settings with these changes.
source [file join [file dirname [info script]] eco5.tcl]

# Half-way buffers that legalization moved off their line go (top run
# 28: seven at 14 to 30 um off, none of the four others over 1 um)
set eco_wire_stray 8
# Loads below buffer chains move to the chain's head (top run 27: the
# engine gate's enable behind four buffers of grant[7]'s fan-out tree)
set eco_retap_chain 2
# Port registers are aimed 8 ps inside the limit, not 16: on a trial of
# this round on top run 28's routed database, an engine leaf 0.7 ps past
# the 16 ps aim lost a 35.8 ps pad and the table write data paths on it
# fell to -30 ps on placement estimates; armed[7], 45.3 ps after the
# mean, still hangs higher with the 8 ps aim
set eco_port_guard 8
# The changed nets take upper layers where they are critical: top run
# 29 (this round without it) routed the nets that the stray buffers had
# split on M2 to M5, and the engine's captures read -114.5 ps
set eco_final_groute 1
# Launch registers shed pads before their leaf: the enables of gates 4
# and 6 from their reset copies, behind five pads each (top run 29: -6.1
# and -3.9 ps on the flow's routed timing)
set eco_unpad_launch 1
