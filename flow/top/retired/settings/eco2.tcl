# Top routed timing ECO settings, second round

# The second round starts from the first round's routed database and
# extracted wires, and takes the first round's settings with these changes.
source [file join [file dirname [info script]] eco.tcl]

# The first round leaves the long nets buffered and routed; repair_design
# sees placement estimates only, so the second round leaves it out and
# mends slew on the extracted wires alone.
set eco_repair_design 0
# The registers and clock cells stay in place, so that their clock nets
# keep their wires.
set eco_lock_registers 1
# Hold on the extracted wires of the first round: the mend takes what
# repair leaves within a smaller margin.
set eco_hold_margin 10
set eco_mend_margin 15
# Nets that the repair changes take placement estimates.
set eco_estimate_changed 1
# core_clk's port registers are brought within reach of its mean.
set eco_port_mend 1
# Delay buffers of the first round come off endpoints that miss setup.
set eco_unmend 1
