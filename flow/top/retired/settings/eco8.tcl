# Top routed timing ECO settings, eighth round

# The eighth round starts from the seventh round's routed database and
# takes its settings with these changes.
source [file join [file dirname [info script]] eco7.tcl]

# The sixth round's moves are checked again on the seventh round's routed
# timing (top run 31: grant[0] into lane 0 at -45.3 ps, through the moved
# rebuffer33423 and a slew mend buffer that the seventh round put in
# front of it), and the seventh round's hold mend buffers at capture
# registers short of setup come off by the unmend (capture_im[4]: two
# buffers, 78 ps, after its skew pad left it under the mend margin).
# A buffer or inverter at its largest size gets a BUFx16f beside it from
# the slew mend, not a BUFx4f.
set eco_slew_strong_buffer BUFx16f_ASAP7_75t_SL
# No global routing of every net after the incremental one: on top run 32
# this round stopped twice inside it (vector::_M_range_check on an empty
# vector; neither the unretap move nor the unmend alone reproduced it on
# the seventh round's database), and on top run 30 it had not given the
# restored nets their upper layers back.
set eco_final_groute 0
