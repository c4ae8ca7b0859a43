# Top routed timing ECO settings, third round

# The third round starts from the second round's routed database and takes
# its settings unchanged: it mends what the second round's routing leaves.
source [file join [file dirname [info script]] eco2.tcl]
