# Top routed timing ECO settings, third round

# The third round starts from the second round's routed database and takes
# its settings, to mend what the second round's routing leaves, with no
# more pads taken off the clock roots.
source [file join [file dirname [info script]] eco2.tcl]
set eco_clock_unpad {}
# Up to two registers that launch five or more endpoints short of setup
# hang earlier on their clock tree (rehang_launch in eco.tcl): on top run
# 36 the core logic's reset flop launched the worst paths after the first
# round (-80.9 ps at SS), clocked at 637.0 ps at SS.
set eco_launch_rehang_count 2
