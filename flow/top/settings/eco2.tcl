# Top routed timing ECO settings, second round

# The second round starts from the first round's routed database and
# extracted wires, and takes the first round's settings with these changes.
source [file join [file dirname [info script]] eco.tcl]

# The first round leaves the long nets buffered and routed; repair_design
# sees placement estimates only, so this round leaves it out and mends
# slew on the extracted wires alone. A buffer or inverter at its largest
# size gets a BUFx16f beside it, not a BUFx4f.
set eco_repair_design 0
set eco_slew_strong_buffer BUFx16f_ASAP7_75t_SL
# Clock nets over the slew limit are split before the port registers are
# balanced.
set eco_clock_slew 1
# Pads come off the roots of trees that came out later than the clock plan
# (top run 36 routed, before the ECO: make check-insertion and the clock
# plan check on the first round's extraction, with BUFx2 pads of 18 to 19
# ps at SS): two of the divider's six, for axi_clk's mean of 762.0 ps
# against 714 +- 30, which leaves the AXI port registers (658.5 to 728.8
# ps, mean 696.0 ps) about 37 ps earlier, below their plan of 684 to 744
# ps; one of the 28 ahead of lane 4, whose delay-line end came at 574.9
# ps against 515 to 565 ps (smp_clk4's mean 621.2 ps). Lane 6's end
# (557.8 ps) and smp_clk6 (605.0 ps) lie inside.
set eco_clock_unpad {clk_pad_divider_ 2 clk_pad_smp4_lane_ 1}
# The registers and clock cells stay in place, so that their clock nets
# keep their wires, and nets that the repair changes take placement
# estimates.
set eco_lock_registers 1
set eco_estimate_changed 1
# Hold on the extracted wires of the first round: the mend takes what
# repair leaves within a smaller margin, at output ports and lane inputs
# too.
set eco_hold_margin 10
set eco_mend_margin 15
set eco_mend_outputs 1
set eco_mend_output_launch 1
# Endpoints short of setup take their delay buffer up their worst hold path
set eco_mend_upstream 1
set eco_mend_block_pins 1
# core_clk's port registers are brought within reach of its mean, 8 ps
# inside the limit, in two passes that read the arrivals again on the
# estimated wires; late ones that pad removal cannot bring within reach
# hang higher up their tree.
set eco_port_mend 1
set eco_port_guard 8
set eco_port_passes 2
set eco_port_rehang 1
# A register hung far from its tap gets drivers at most 50 um apart: one
# driver before 138 um of wire gave re_ready[7] 183.8 ps of slew at TT on
# top run 35; the wire's slew grows with the square of its length, so a
# third of it should give about a ninth of that.
set eco_port_rehang_span 50
# Delay buffers of the first round stay: on top run 33b the timer stopped
# with signal 11 (sta::SearchThru::searchThru) soon after they were taken
# off endpoints short of setup, for a cause not known.
set eco_unmend 0
# Registers that miss setup take pad buffers at their clock pins where
# hold keeps 5 ps, launch registers shed pads before their leaf, and cells
# on paths short of setup are sized along the path, with a buffer half way
# along long wires to far loads.
set eco_skew 1
set eco_skew_hold_margin 5
set eco_unpad_launch 1
# Up to two registers that launch five or more endpoints short of setup
# hang earlier on their clock tree (rehang_launch in eco.tcl): on top run
# 36 the core logic's reset flop launched the worst paths after the first
# round (-80.9 ps at SS), clocked at 637.0 ps at SS.
set eco_launch_rehang_count 2
set eco_path_rounds 3
set eco_path_wire_slew 90
# Half-way buffers that legalization moved off their line go.
set eco_wire_stray 8
# The lanes' reset comes late enough for the removal check in shift mode
# that the lane's views do not carry (see pad_lane_resets in eco.tcl): the
# reset's early rise at a lane's core_rst_n pin must come so much later
# than the clock's late rise at its smp_clk pin, by corner, in ps. From
# flat timing of top run 34 with lane run 18 (make check-flat-timing, shift
# mode, lanes 0 and 1), the removal slack at the synchronizer's three
# flops less the reset's lead at the lane pins over the clock: 72.0 and
# 72.4 ps at SS, 55.9 and 56.3 ps at FF. The figures take the common
# clock path's credit (5.6 ps at SS, 2.6 ps at FF on lane 0).
set eco_lane_reset_removal {slow 73 fast 57}
# The stage's other steps leave the lanes' reset buffers alone
lappend eco_path_skip eco_lane_reset*
