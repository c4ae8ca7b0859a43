# Top routed timing ECO settings, third round

# The third round starts from the second round's routed database and takes
# its settings with these changes.
source [file join [file dirname [info script]] eco2.tcl]

# Registers that miss setup take pad buffers at their clock pins where
# hold allows (top run 25: engine captures clocked 67.6 ps before the
# arbiter's grant register).
set eco_skew 1
# The DFE word registers came out about 10 ps later routed than the second
# round's guard of 6 ps allowed for (top run 25, sign-off clocks).
set eco_port_guard 16
# Cells on paths short of setup are sized along the path.
set eco_path_rounds 3
