# Top routed timing ECO settings, third round

# The third round starts from the second round's routed database and takes
# its settings, to mend what the second round's routing leaves, with no
# more pads taken off the clock roots.
source [file join [file dirname [info script]] eco2.tcl]
set eco_clock_unpad {}
