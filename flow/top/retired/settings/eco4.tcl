# Top routed timing ECO settings, fourth round

# The fourth round starts from the third round's routed database and takes
# its settings with these changes.
source [file join [file dirname [info script]] eco3.tcl]

# Late port registers that pad removal cannot help hang higher up their
# tree (top run 26: armed[7] 74.8 ps after the mean with no pad in front).
# Faster pads are left out: on top run 27's first two attempts the one leaf
# that tried them gained 8.3 of the 31.5 ps that it needed and kept its
# pads, and these master swaps on clock cells came before the timer's
# crash (signal 11) in both attempts.
set eco_port_pad_flavour ""
set eco_port_rehang 1
# On top run 26 the DFE words that the third round had reckoned 27 to 32 ps
# after the mean read 44 to 45 ps at sign-off, likely because the leaves
# that lost their pads load their parents more than the pads did. A second
# pass reads the arrivals again on the estimated wires.
set eco_port_passes 2
# The engine's gate towards its planned 355 ps (top run 26: 339.5 ps
# routed, its enable 41.4 ps short of setup at SS).
set eco_gate_aims {u_gate_ctrl/u_engine_gate/u_icg 355}
