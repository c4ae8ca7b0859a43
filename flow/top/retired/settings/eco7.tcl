# Top routed timing ECO settings, seventh round

# The seventh round starts from the sixth round's routed database and takes
# its settings with these changes.
source [file join [file dirname [info script]] eco6.tcl]

# The sixth round's moves to a chain's head are checked on the routed
# timing and moved back where they lost (top run 31: mt_rsp_level[3] into
# lane 0 at -128.9 ps, grant[6] into capture_im[4] at -73.4 ps), and no
# new ones are made: the step judges them on placement estimates.
set eco_unretap eco6
set eco_retap_chain 0
# Skew pads at a capture register may leave it 5 ps of hold, not 10: on
# top run 31's sixth round the engine's capture_re[3] missed setup by
# 11.6 ps with 20.2 ps of hold, and one pad (18 ps at SS, about 12 ps of
# hold) did not fit the 10 ps margin.
set eco_skew_hold_margin 5
# The lanes' reset comes late enough for the removal check in shift mode
# that the lane's views do not carry (see pad_lane_resets in eco.tcl).
# The lane's own part, from flat timing of top run 30 with lane run 16
# (make check-flat-timing, shift mode) against this stage's arrivals at
# the lane pins on run 30's final database: the removal slack at the
# power meter's catch_n flop less the reset's lead at the pins over the
# clock's late arrival. At SS: 51.6 (lanes 0 and 6), 50.8 (lane 1), 50.2
# (lane 4), 47.4 ps (lane 3); at FF: 42.2 (lanes 0 and 6), 42.0 (lane
# 1), 40.9 (lane 3), 39.8 ps (lane 2). The flat figures take the common
# clock path's credit (5.6 ps at SS, 2.6 ps at FF on lane 0).
set eco_lane_reset_removal {slow 52 fast 43}
# The stage's other steps leave the lanes' reset buffers alone
lappend eco_path_skip eco_lane_reset*
