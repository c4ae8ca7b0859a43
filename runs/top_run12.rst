Top runs 12 and 13: register trees and the clock wire estimate
==============================================================

Top runs 12 and 13 rebuild the top from the floorplan with the flow of
run 11 and three changes to the tree stage, each found on run 11's routed
database. Both ran with 6 threads from checkouts of the commits named
below, beside the whole sign-off run of top run 10. Figures are the
flow's own (slow-corner setup, fast-corner hold) unless a sign-off run is
named.

Causes found on run 11
----------------------

The worst paths before run 11's ECO (-273.8 ps) went from the AXI read
address to the per-lane status picks, and most of the loss was in the
clock: the launching register's axi_clk arrived at 974 ps and the
capturing one at 733 ps. Timing run 11's tree database and its extracted
routed database side by side, leaf by leaf, gave three causes.

- Each register tree's first level was one net from the sinks' centroid
  to sixteen branch buffers up to 180 um away. Routed, the far end of
  axi_clk's came 462 ps after its driver, against 204 ps estimated, and
  axi_clk's leaves ended up 250 to 270 ps later than built.
- The trunk and H-tree nets came to 13.5 to 19 ohm and about 0.20 fF per
  um of span, against the 11.9 ohm and 0.176 fF of M6 that the stage
  estimated with. Each 167 um trunk segment arrived 13 to 19 ps late, and
  the gates 79 to 98 ps late (527 to 545 ps routed, 448 ps built).
- A leaf buffer that also fed far-sink paths counted as an inner node, so
  the leaf balancing padded its far paths but never its own near sinks.
  Found on run 12's tree: 373 axi_clk registers under 31 such leaves
  arrived at 575 to 744 ps, the other 3,476 at 790 to 901 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Tree stage
   * - 12
     - a4328b4
     - a branch longer than 80 um starts with a buffer beside its parent
       (``tree_stub_reach``); clock wires estimated at 16 ohm and 0.20 fF
       per um (``clock_wire_rc``)
   * - 13
     - bfb67fd
     - as run 12, and the near sinks of a leaf with far paths get a leaf
       buffer of their own

Stage by stage
--------------

Placement up to detailed placement is the same as run 11's (setup -79.8
ps, TNS -1,300.5 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 11
     - Run 12
     - Run 13
   * - tree, setup WNS / TNS
     - -141.1 / -36,869.9 ps
     - -175.3 / -61,146.2 ps
     - -175.3 / -51,755.5 ps
   * - tree, fast hold WNS
     - +1.9 ps
     - -47.0 ps
     - -19.0 ps
   * - axi_clk insertion after the tree, min / mean / max (slow)
     - 484.1 / 734.6 / 816.5 ps
     - 575.3 / 809.3 / 900.7 ps
     - 790.6 / 807.8 / 900.7 ps
   * - core_clk insertion after the tree, mean / max (slow)
     - 692.0 / 732.2 ps
     - 793.2 / 833.6 ps
     - 791.7 / 836.4 ps
   * - global routing, setup WNS / TNS
     - -454.4 / -131,104.8 ps
     - -378.4 / -92,843.7 ps
     - -223.4 / -68,348.0 ps
   * - global routing, fast hold WNS
     - -146.3 ps
     - -128.0 ps
     - -71.1 ps
   * - global routing overflow after 5 iterations
     - 5,706
     - 6,918
     - 7,422

Figures after the tree are not comparable between run 11 and the later
runs, since the estimate changed: with the measured wire values the gates
are built at 520 ps (run 11: 440 ps), which routed run 11 had shown, and
every later target moves with them. From global routing on, where the
estimate is the same, run 13 has half of run 11's setup miss and TNS and
half its hold miss.

The worst paths at run 13's global routing are no longer in the register
file's clock:

- lane 2's ``dfe_valid`` to the output bank at the east edge (-223.4 ps):
  about 550 um of placement buffers, and two BUFx2 fan-out buffers
  driving 17 and 30 enables with 98 and 136 ps of slew;
- the reset synchronizer to the divider (-175.3 ps after the tree): the
  synchronizer stands in the channel at the middle of the die, clocked at
  562 ps, and the divider at the axi_phase pin in the south-west corner,
  clocked at 108 ps (run 12's tree);
- ``u_coef_stream/tbl_done`` to the AXI table read data (-166.0 ps): in
  run 12's tree the engine registers' mean was 799 ps against the 705 ps
  register target with no pads, and ``tbl_done``'s clock arrived at 878
  ps;
- the strobe inputs to the lane gates' enables (-96.3 ps).

Overflow rose with the clock buffers and wires on M6 and M7; run 11
routed its 5,706 with 0 router markers.

ECO stage on run 11
-------------------

Run 11's ECO had stopped in detailed routing (DRT-1231). The stage now
removes every signal wire after the repair and routes the whole design
again from the global routes (8536f3b), and its setup repair neither adds
nor removes buffers (26b189c, 7f80d51): two trials on run 11's routed
database at 4 threads stopped in setup repair with RSZ-0074, a fresh
global route of a 16-pin fan-out net having reached only one pin, and a
session on the routes kept in the routed database crashed in the same
buffer-removal code. The third trial ran through in 82 minutes (detailed
routing 64 minutes, 0 router markers), into a build folder of its own
(``top11e``, database only, no fill or GDS).

.. list-table::
   :header-rows: 1

   * - Run 11, extracted
     - Before the ECO
     - After the ECO
   * - setup WNS, slow
     - -273.8 ps
     - -167.7 ps
   * - hold WNS, slow
     - -95.1 ps
     - -35.1 ps
   * - hold WNS, fast
     - -160.2 ps
     - -110.8 ps

Setup repair resized 1,681 instances (1,027 of them by threshold flavour),
swapped pins on 133 and cloned 28; hold repair inserted 413 buffers and
stopped short of its margin, 4,292 instances in all.

Run 14: the engine gate left early
----------------------------------

Run 14 (from a checkout of 7f80d51 with one change, not committed) left
the engine gate unpadded instead of padding it to the lane gates, to
bring the engine registers towards the register target. Their mean moved
from 798.8 to 734.9 ps, but global routing came out worse than run 13's:
setup -235.7 ps and TNS -72,256.0 ps, fast hold -106.8 ps (run 13: -223.4,
-68,348.0 and -71.1 ps). Paths into the engine lost more than the paths
out of it gained, so the change was dropped.

Routed run 13
-------------

Run 13 routed with 0 router markers (43 minutes of detailed routing). Its first figures on
extracted parasitics, at the start of its ECO stage, are setup -315.2 ps
and TNS -90,585.6 ps at the slow corner, hold -122.6 ps (slow) and -114.1
ps (fast); run 11's were -273.8 ps, -62,118.0 ps, -95.1 ps and -160.2 ps.
The worst paths run from lane 0's status outputs to the register file's
status picks, captured on axi_clk at 646 ps.

Timing run 13's tree database and its extracted routed database side by
side again, the core_clk registers came within 30 ps of their estimate
(gates 549 to 559 ps routed, 523 ps built), but axi_clk's tree came 72 ps
early on average and up to 178 ps early on its branch to the west end of
the register file. The path from the divider in the south-west corner to
the sinks' centroid runs diagonally, and each of its four segments arrived 12
to 29 ps earlier than the estimate taken from the trunk. The sampled registers' median
arrivals were 808.5 ps on core_clk and 738.9 ps on axi_clk, so axi_clk
runs 70 ps ahead of core_clk instead of the plan's 119 ps behind it.

Run 13's ECO ran on the committed stage (7f80d51) in 54 minutes, its
detailed routing 43 of them, and left 0 router markers. Setup repair
resized 3,586 instances (2,428 by threshold flavour), swapped pins on 566
and cloned 76, and brought the worst setup on its estimate to -121.0 ps;
hold repair added 255 buffers and stopped short of its margin
(-68.5 ps on a scan hop in the register file). After routing again and
extracting:

.. list-table::
   :header-rows: 1

   * - Run 13, extracted
     - Before the ECO
     - After the ECO
   * - setup WNS / TNS, slow
     - -315.2 / -90,585.6 ps
     - -188.5 / -44,447.5 ps
   * - hold WNS, slow
     - -122.6 ps
     - -55.4 ps
   * - hold WNS, fast
     - -114.1 ps
     - -72.7 ps

The fill and final stages and the layout stream followed (3.75 million
filler cells); the final mean insertions are 788.6 ps on core_clk and
740.6 ps on axi_clk at the slow corner. The picture is
``runs/top13_routed.png``.

Shifting the whole axi_clk tree in the ECO stage, by pads at the divider's
clock pin sized on the extracted arrivals, was tried in a session on the
routed database and not kept: after the pads, OpenSTA still reported the
axi_clk registers' arrivals from before them while the divider's own
checks moved, so the step could not be judged there. It needs a session
of its own after the pads are placed, or the tree stage's estimate of the
axi_clk root path.

Sign-off timing of run 13
-------------------------

``build/top`` now holds run 13 (run 10 moved to ``build/top10``). A sign-off
run of the timing checks and ir (``build/signoff/top13-timing``, started
at 21:14) reported parasitics and corners as passing and slack and
electrical as open after 2,275 s; clocks and ir had not reported when
this record was written. Slack at SS now misses on 520 setup endpoints
(14.78 ns in all; run 10: 1,183 and 79.99 ns), and setup passes at TT and
FF. Hold misses on 6 endpoints at SS and 374 at FF in func, and on 389 (SS)
to 2,388 (FF) in shift, where run 10 had 291 to 978.

.. list-table::
   :header-rows: 1

   * - Sign-off reports
     - Run 10 (top-full10)
     - Run 13 (top13-timing)
   * - func setup, SS
     - -305.5 ps
     - -135.3 ps, lane 0 to the output bank's DFE word
   * - func hold, SS / FF
     - -159.2 / -193.3 ps
     - -43.9 / -72.7 ps, scan hops in the register file
   * - func setup, FF
     - -57.0 ps
     - +47.1 ps
   * - shift hold, SS / TT / FF
     - -273.0 / -240.1 / -241.9 ps
     - -129.5 / -144.3 / -156.5 ps, lane 3's smp_toggle and power words into the top's receivers
   * - max slew over 0.32 ns, SS
     - 211 pins, worst 3.9 ns (scan_mode)
     - 134 pins, worst 0.469 ns (signal nets in the register file and output bank)

The scan_mode select no longer appears among the slew misses. The slew
misses left are on long signal nets that the ECO's setup repair, which no
longer buffers, does not touch.

Own checks on run 13
--------------------

- ``flow/top/check_clock_plan.tcl`` with the settings of ``make
  top-check-plan-routed``: 1,063 misses (run 10: 998). The gates arrive at
  535.0 to 555.9 ps, within 21 ps of each other (run 10: 492.8 to 563.7
  ps) but 110 ps after the plan, where the tree stage now builds them; lane
  core_clk pins 582.4 to 590.5 ps, stores 692.7 to 712.3 ps, tables 678.6
  and 715.8 ps.
- ``make check-insertion``: axi_clk 842.1 ps mean with 165.9 ps of skew
  (run 10: 1,036.6 and 826.3 ps); core_clk 776.8 ps mean over the top and
  lane sinks, 806.2 ps of skew with the divider at 127.8 ps (run 10:
  776.3 and 1,046.6 ps); smp_clk0 to 7 701.1 to 754.6 ps with 109.3 to
  173.1 ps of skew (run 10: 106.9 to 130.4 ps). The lane passes.
- ``make check-flat-timing`` (the top and its eight lanes in one sta
  session): func setup -139.1 ps (slow), +37.9 ps (fast), hold -48.9 ps
  (slow) and -72.7 ps (fast); shift hold -171.5 ps (slow) and -164.4 ps
  (fast). Run 10: func setup -305.5 ps, shift hold -388.6 ps (slow).

The ECO routes the clock nets again with the rest, so these figures,
taken on the final database, differ from the comparison above, which was
made on the routed database before the ECO: there the AXI registers'
median was 738.9 ps, here axi_clk's mean over its sinks is 842.1 ps.
Keeping the clock nets' wires through the ECO would hold the tree as
built and measured; it was not tried.

Not yet known
-------------

The clocks check and ir of run 13 had not reported. The static IR drop of run 10 was worst at axi_clk's first branch point
(1.997% on VSS against 2%), and run 13 puts sixteen BUFx16f there in
place of one, so its IR drop needs checking.
