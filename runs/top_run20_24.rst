Top runs 20 to 24: the DFE relay built, strobes across the lanes, the clock routed first
========================================================================================

All five runs are built on the RTL with the DFE relay (5500251) and on lane
run 16's signed-off views (copied to ``build/lane16bviews`` and
``build/lane16b.gds``), each from a checkout of the commit named for its
stages. Run 20 ran with 8 threads, runs 21 and 22 with 7, runs 23 and 24
with 8. Figures marked (flow) are the flow's own timing with the stage's
parasitics; sign-off figures come from ``signoff run`` subsets named below.

Run 20: the relay placed, from synthesis
----------------------------------------

Run 20 ran every stage to detailed routing at 93597ca (relay placement of
5500251, the fixed scan swap of aed6b44, the ECO mending fix of 8064cdc).
``gates.tcl`` placed the 328 relay registers halfway from each lane's DFE
pins to the east edge, and they stayed there (run 19 had lost them in
global placement).

.. list-table::
   :header-rows: 1

   * - Stage (flow, slow corner)
     - Run 18
     - Run 20
   * - tree, after repair: setup WNS / TNS
     - -62.4 ps / -10.6 ns
     - -182.0 ps / -66.1 ns
   * - global routes before repair
     - -266.2 ps / -64.3 ns
     - -266.7 ps / -120.0 ns
   * - global routes after repair
     - -108.5 ps / -4.5 ns
     - -84.2 ps / -14.7 ns
   * - spaced rule given up (GRT-0273)
     - 9 nets
     - 9 nets

Cause of the new misses: the worst paths after the tree are the register
file's table data enables. ``u_coef_stream/tbl_done`` (east, about x = 623
um) enables the 256 ``u_regs/tbl_data`` registers, on axi_clk, in one
core_clk period. Those registers sit beside the stream, near x = 635 um, but
the enable logic that merges tbl_done with the AXI write decode stands
halfway to the register file in the south-west corner, so the path crosses
the die twice: 790 ps of data path, three segments of 170 to 190 um, on the
tree (-181.9 ps). A trial that moved the tbl_done flop to the centre of its
271 endpoint registers was dropped, because the centre lies beside the flop
already. Placing the merging logic beside the registers is open.

Run 20 was stopped in detailed routing once run 22 had passed it.

Run 21: the tree changes (a750078)
----------------------------------

Run 21 took run 20's placement (to the detail stage) and ran the tree stage
of a750078; it was stopped after the tree to give its cores to run 22.

- The ``axi_phase`` flop hangs on a buffered branch of 202.3 um from gate 0's
  input and is padded to its target with 3 pad buffers (577.9 ps against
  577.4 ps; the plan's 570 ps plus the 7.4 ps by which the gates came late).
  In run 18 it took 30 pad buffers at the root.
- Pad chains in chain order: after legalization 3 groups left their window
  and were padded again (free7, smp7 and smp7_lane; run 18: 33 groups), and
  the lanes' smp_clk pins ended at 540.0 to 555.2 ps against 547.4 ps.

Run 22: strobes across the lanes, the clock routed first (3f89c27)
-----------------------------------------------------------------

Run 22 took run 20's placement to the stitch stage and ran the repair stage
onward at 3f89c27, the ECO with the slew mend of 1cc0548.

Strobes. The repair stage makes each strobe's port buffer a BUFx16f (SLVT)
at the north pin and places the rest of the path beside the gate. On run
20's placement, with placement estimates at the M6/M7 figures of 15 ohm and
0.20 fF per um and the planned clock arrivals:

.. list-table::
   :header-rows: 1

   * - Strobe slack, estimate (ps)
     - lanes 0 to 3
     - lane 4
     - lane 5
     - lanes 6 and 7
   * - run 20's repair stage
     - 112.2 to 113.1
     - 75.4
     - 114.4
     - 74.7 and 77.9
   * - run 22's repair stage
     - 103.9 to 106.0
     - 108.1
     - 124.2
     - 103.6 and 107.9

Clock first. The global routing stage routed the 4,842 clock nets alone
(global routing in 12 s without overflow, detailed routing to 0 violations),
and then the signals: no clock net gave up the spaced rule (run 20: 9). Two
faults showed on the routed clock:

- The clock's own detailed routing put the western 177 um of
  ``clk_trunk_3_out`` on M2 (176.7 um on M6 for the eastern half). Extracted
  before the ECO, gates 0 to 3 came at 514.5 to 518.3 ps and gates 4 to 7 at
  446.1 to 448.7 ps, lane pins 0 to 3 at 547.9 to 552.1 ps and 4 to 7 at
  479.5 to 482.5 ps, the core_clk registers at 612.8 ps (every 16th) and the
  axi_clk registers at 766.1 ps.
- Only 2,177 of the 4,842 routed clock nets kept their wires to the end of
  the stage; 11 of the 14 H-tree nets lost theirs and were routed with the
  signals.

The global route's guide of ``clk_trunk_3_out`` lies on M6 over its whole
length (356.8 um), so the detailed router left the guide for the 177 um on
M2. Why is open.

Where the clock's own routing held, it met the plan. The routed check of
the final database (``flow/top/check_clock_plan.tcl``, SS, extracted; table
in ``runs/top22_clock_plan_routed.rst``):

.. list-table::
   :header-rows: 1

   * - Rows (ps)
     - Run 18
     - Run 22
   * - gates 0 to 3
     - 428.4 to 432.5
     - 513.3 to 516.8 (the M2 trunk)
   * - gates 4 to 7
     - 466.1 to 470.2
     - 444.7 to 447.1
   * - lane pins 4 to 7
     - 499.7 to 503.4
     - 478.0 to 481.1
   * - store pins 4 to 7
     - 576.2 to 581.0
     - 554.0 to 558.8
   * - delay-line ends outside 515 to 565
     - 3 (up to 592.7)
     - 2 (565.2 and 574.3)
   * - AXI port registers, mean / outside
     - 681.7 / 66 of 104
     - 702.8 / 7 of 90
   * - axi_phase flop
     - 573.5
     - 640.8 (behind gate 0)
   * - misses in all
     - 482
     - 290

The ECO then repaired on that skew: before it, setup -96.7 ps (func slow),
hold -60.8 and -70.6 ps (func), -127.0 and -125.2 ps (shift). The slew mend
took the 52 slew misses that repair_design left to 3 (9 drivers sized up, 8
buffers). Hold mending put 1,814 delay buffers in six rounds and still left
388 endpoints under the margin, 244 of them lane and SRAM input pins, which
it leaves to the report; the hold misses come from the 70 ps between the two
halves of the tree.

Run 22 at sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/columnar_agc.toml --only slack,clocks,electrical``
on run 22's final database (``build/signoff/top22-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 18
     - Run 22
   * - func setup, SS
     - -246.1 ps, 92 endpoints, TNS -3.02 ns
     - -144.9 ps, 129 endpoints, TNS -7.11 ns
   * - func setup, TT / FF
     - -62.2 ps / +36.5 ps
     - +24.2 ps / +36.4 ps
   * - DFE words into the output bank (worst)
     - -145.7 ps
     - +14.3 ps
   * - strobe to gate, lanes 0 to 7
     - -18.5 to +13.7 ps
     - +11.1 (lane 4), +22.6 (6), +28.8 (5), +58.8 (7), +85.2 to +108.0 (0 to 3)
   * - func hold, SS / TT / FF
     - +13.6 / -1.9 / -13.7 ps
     - +8.4 / -13.9 / -30.8 ps (173 endpoints at FF)
   * - shift hold, SS / TT / FF
     - +5.8 / -1.9 / -14.1 ps
     - -9.6 / -21.5 / -38.4 ps (275 endpoints at FF)
   * - axi_phase output hold, FF (func / shift)
     - -45.1 / -66.3 ps
     - passes
   * - port registers off the core_clk mean, SS / TT / FF
     - 52.8 / 75.0 / 107.5 ps (47 of 606 over at FF)
     - 72.8 / 74.7 / 80.0 ps (5, 5 and 6 of 606 over, the gate control's
       armed registers behind the late gates 0 to 3)
   * - slew over 0.32 ns, SS / TT / FF
     - 62 / 2 / 0 pins
     - 11 / 1 / 1 pins (worst 0.369 ns at an ECO slew buffer's input;
       0.326 ns at clk_htree_1_183_1/A, the trunk's M2 leg)
   * - clock-pin slew (limit 60 ps)
     - passes
     - passes (52.6 ps)

The setup misses at SS: 69 power_sync registers of carrier 0 behind
``u_clock_reset/lane_rst_n[7]`` (-144.9 ps), 14 table data enables
(``tbl_done``), 13 AXI read data registers behind ``read_addr``, 16 engine
captures behind the arbiter's grant, and a few strobe-armed, reset-copy and
status picks. The hold misses at FF are mostly the lanes' inputs from the
top (``re_sos1`` into lane 1 at -30.8 ps), behind lane pins 0 to 3 that
arrive 72 to 76 ps late, and scan inputs into lane 0 in shift. So the DFE
relay, the misplaced mending and the ``axi_phase`` port skew are closed at
sign-off, and the largest classes left come from the M2 trunk.

Run 23: the clock's cells fixed (c29371f)
-----------------------------------------

Run 23 took run 22's tree and ran global routing at c29371f, which fixes the
clock's buffers and gates in place between the clock's routing and the
stage's end. 2,184 clock nets kept their wires (run 22: 2,177), the same 11
H-tree nets among those that lost them, and the trunk had the same 177 um
on M2. So legalization does not take the wires off; the cause is open.
Global routes: -251.5 ps before repair, -9.7 ps (TNS -67.6 ps) after it
(flow; clock nets without global routes are estimated as placed). Run 23
was stopped at the start of its ECO. Routing the clock first is switched off
(9906215).

Run 24: run 22's tree, the clock routed with the signals (9906215)
-----------------------------------------------------------------

Run 24 took run 22's tree and ran global routing onward at 9906215.

.. list-table::
   :header-rows: 1

   * - Global routes (flow)
     - Run 20
     - Run 24
   * - before repair
     - -266.7 ps / -120.0 ns
     - -289.1 ps / -116.2 ns
   * - after repair
     - -84.2 ps / -14.7 ns
     - -197.3 ps / -25.5 ns
   * - spaced rule given up (GRT-0273)
     - 9 nets
     - 5 nets

After repair the worst paths on run 24's global routes are the engine's
response level to lanes 0 and 1 (-197.3 and -126.5 ps), the table data
enables (-109.9 ps) and the strobes of lanes 0 to 4 (-51.0 to -20.5 ps): on
the global routes' estimate the strobe wire across the lane is slower than
on the M6/M7 figures above.

Run 24 from the global routes to GDS: global routing, routing and the ECO
ran at 9906215, the ECO with the slew mend's buffer placement of 4e8e475.
Routing left 0 violations. Extracted before the ECO every gate (416.0 to
453.1 ps), lane pin (449.4 to 486.8 ps), store and table pin lay inside or
at the edge of its window, with the core_clk registers at 598.2 ps and
the axi_clk registers at 732.3 ps (every 16th register, flow). The ECO:

.. list-table::
   :header-rows: 1

   * - ECO (flow, extracted)
     - before
     - after
   * - func setup, slow
     - -170.1 ps
     - -185.2 ps
   * - func hold, slow / fast
     - -59.7 / -78.0 ps
     - +7.6 / -21.2 ps
   * - shift hold, slow / fast
     - -77.7 / -122.7 ps
     - +7.6 / -31.1 ps
   * - slew misses
     - 80 after repair_design, 4 after the slew mend
     - 3

Hold mending took 570 delay buffers and converged (196 endpoints under the
margin in its first round, 28 in its sixth); the slew mend sized up 6
drivers and added 9 buffers, and on two nets it added a buffer in each
round without clearing the miss. The ECO moved the sampled register means
by +0.5 ps (core_clk) and -3.4 ps (axi_clk).

The ECO's worst setup path is new: ``re_sos5`` into the gate control's
``armed[5]`` register, -185.2 ps. The repair stage had moved the strobe
buffer's other loads onto the port buffer's net at the north pin, hold
repair then put a BUFx2 (RVT) there that drives the whole wire across the
lane (185.6 ps), and the ECO's mending added five delay buffers on the
register's input while its setup slack still allowed them. A trial on run
20's placement that gives those loads a buffer of their own beside the
gate brought the strobes to 119.2 to 127.0 ps and the armed paths to 35.8
to 234.4 ps (placement estimate at the M6/M7 figures, run 22's repair
stage: 49.6 to 250.0 ps); it has not run in a top run and is not in the
flow.

The routed clock plan of the final database
(``runs/top24_clock_plan_routed.rst``): every gate (417.5 to 453.0 ps), lane
clock pin (450.9 to 486.7 ps), store pin (545.3 to 563.4 ps) and table pin
inside its window, for the first time; delay-line ends 4 and 5 at 575.1
and 569.4 ps outside; 495 misses in all, all but those two port registers:
every DFE port register (mean 636.6 ps, +41.6), 52 of 261 coefficient
registers, the 8 re_ready registers, 103 of 105 AXI port registers (mean
658.8 ps against 714, while the sampled axi_clk registers stand at
728.8 ps) and the axi_phase flop (544.7 ps against 560 to 580).

Run 24 at sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/columnar_agc.toml --only slack,electrical`` on run
24's final database (``build/signoff/top24-timing``); the clocks check was
not run on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22
     - Run 24
   * - func setup, SS
     - -144.9 ps, 129 endpoints, TNS -7.11 ns
     - -185.7 ps, 70 endpoints, TNS -1.56 ns
   * - func setup, TT / FF
     - +24.2 / +36.4 ps
     - -4.7 ps (1 endpoint) / passes
   * - DFE words (worst)
     - +14.3 ps
     - +16.1 ps
   * - strobe to gate, lanes 0 to 7
     - +11.1 to +108.0 ps
     - -6.8 (lane 1), +10.9 (3), +13.6 (5), +16.7 (6), +20.1 (4), +20.4 (2), +42.0 (0), +54.6 (7)
   * - func hold, SS / TT / FF
     - +8.4 / -13.9 / -30.8 ps (173 endpoints at FF)
     - passes / -8.0 / -21.2 ps (22 endpoints at FF)
   * - shift hold, SS / TT / FF
     - -9.6 / -21.5 / -38.4 ps (275 endpoints at FF)
     - passes / -10.0 / -27.6 ps (28 endpoints at FF)
   * - slew over 0.32 ns, SS / TT / FF
     - 11 / 1 / 1 pins
     - 3 / 1 / 0 pins (worst 0.378 ns, u_regs/_38651_/A1)

Run 24's setup misses at SS: the strobe-armed register of lane 5
(-185.7 ps, above), 21 table data enables, 18 power_sync registers behind
``lane_rst_n``, 7 engine response levels from the lanes, 12 engine captures
behind the grant and 4 from lane requests, and single paths into the gate
enables and the coefficient valid. Its hold misses at FF are register-file
shadow-to-configuration hops (func) and the strobes into the armed
registers (shift). With the gates on plan, the strobes keep less than in
run 22, whose western gates came late: lane 1 misses by 6.8 ps.
