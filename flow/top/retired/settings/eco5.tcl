# Top routed timing ECO settings, fifth round

# The fifth round starts from the fourth round's routed database and takes
# its settings with these changes.
source [file join [file dirname [info script]] eco4.tcl]

# The engine's gate has its pad from the fourth round (358.9 ps on top
# run 27's estimate).
set eco_gate_aims {}
# Loads at the far end of long wires on failing paths take a buffer half
# way (top run 27: the table data enables behind 216 ps of slew at an
# INVx5 fed by a BUFx16f over 72 ps of wire).
set eco_path_wire_slew 90
