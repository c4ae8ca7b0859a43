Top first full pass
===================

Top runs 7 to 9 took the top from synthesis to GDS for the first time, on
the routed lane's views (lane run 9), at 8 threads. Run 7 judged the
placement change and was stopped at detailed placement; run 8 is the RTL of
commit 433ed7c through the tree and its first global route; run 9 is run 8's
database from its fanout stage on, with global routing's timing repair left
out. Figures are at the slow corner for setup and insertion and at the fast
corner for hold, with placement parasitics at the tree, global-route
parasitics at global routing and extracted ones after routing, each taken
from the stage logs under ``build/top``.
After run 9, comments in ``flow/top/global_route.tcl``,
``flow/top/detail_route.tcl`` and ``settings/route.tcl`` were corrected;
their content stamps changed, so ``make top`` routes again from global
routing before it matches these files.

Changes from run 6
------------------

- RTL: the gate control registers ``tbl_req`` on core_clk beside the engine
  gate, and the coefficient stream's busy term no longer carries it, so no
  axi_clk register reaches a gate's enable directly (run 6: -109.4 ps after
  the tree). The bench (22 items), coverage (99.5% of lines, 98.1% of
  branches) and mutants (26 of 30, 17 of 20 in control) pass on it
  (``build/signoff/top-function8``).
- Placement: a hard blockage over the channel under the lanes during global
  placement only, and a bin density of 0.40 in place of 0.55.
- Tree: the three core reset synchronizer flops hang on the engine branch,
  padded to the gates' target, in place of a register tree.
- Global routing keeps its congestion allowance in the incremental routes,
  and (run 9) leaves timing repair out.
- Detailed routing in a stage of the top's own, bounded at 30 iterations.

Placement
---------

With the channel blocked and the bins at 0.40, the engine moved out of the
channel into the gaps between stores 3, 4 and 5, down to the south edge of
the macro row. The north strip and the columns between the lanes stay full.

.. image:: top_place7.png

The picture is of run 7 after global placement (cells only, upper layers
hidden), drawn by ``flow/top/image.tcl`` from ``build/top7/place.odb``; the
grey boxes under the lanes are the blockage and the cells that the gate
stage placed in the channel. Repair and
detailed placement ended at -37.4 ps (ideal clocks, run 8).

Clock tree, run 8
-----------------

The tree estimates clock wires as default-width M6 (11.9 ohm/um), where
run 6 assumed double width. With that estimate the trunk could not reach
the gates' 410 ps, and every later target moved by the 30.4 ps that it
missed.

.. list-table::
   :header-rows: 1

   * - Point (slow corner, placement parasitics)
     - Plan (ps)
     - Target in run 8 (ps)
     - Run 8 (ps)
   * - regional gate clock pins
     - 410
     - 440.4
     - 432.5 to 443.9
   * - lane core_clk pins
     - 445
     - 475.4
     - 476.4 to 478.6
   * - store clock pins
     - 550
     - 580.4
     - 593.3 to 594.7 after legalizing
   * - table clock pins
     - 550
     - 580.4
     - 576.7 to 578.0
   * - engine registers (2,644), mean
     - 595
     - 625.4
     - 735.7
   * - core_clk registers, min / mean / max
     - 595
     - 625.4
     - 135.9 / 710.7 / 765.0
   * - axi_clk registers, min / mean / max
     - 714
     - 744.4
     - 572.4 / 729.0 / 803.7

The engine's register tree, now spread over the gaps between the stores,
reached its leaves at 573 to 728 ps before padding and needed 1,018 pad
buffers at its early leaves; it comes out 110 ps after its target, and it
holds three quarters of the top's core_clk registers, so the core_clk mean
follows it. After the tree's repair: setup WNS -197.3 ps, hold WNS
-140.8 ps, 88,144 kit cells.

The early reset synchronizer helped its paths to the gates' reset copies
and to the divider, but the paths from it to the AXI register file (through
``core_in_reset``) now need more hold: repair put 18 hold buffers on the
worst of them, which then misses setup by 185.3 ps. The divider's release
comes from ``core_stage_rst_n``, which synthesis merged with
``core_release_seen`` (both register the synchronizer's output), so the
divider's one-cycle path starts at a flop in the centre of the die and
reaches the south-west corner (-197.3 ps).

Global routing
--------------

Blocking the channel did not lower the overflow: five congestion iterations
left 2,452 gcell overflows (run 6: 2,345). They lie at y 160 to 200 um, over
the bottom of lanes 2 to 6 and the channel below them, and almost all are
horizontal, in gcells with a capacity of 0 or 3. Above a lane only M6 runs
east-west, so the metric requests and DFE words that leave the lanes' east
edges at y 174 to 196 um and run across the neighbouring lanes to the
engine and the east output bank crowd M6 there. Sixty iterations in a
scratch session had done 8 in 12 minutes and were stopped.

Timing repair on the global routes had not finished its first iteration
after 15 minutes in run 8 (3,654 failing endpoints, WNS -526.9 ps), so run
9 routes the global-route database as repaired after the tree: setup WNS
-526.9 ps, hold WNS -278.8 ps, 88,788 kit cells. Most failing endpoints are
core_clk to axi_clk paths (DFE words and the reset flag into the AXI status
picks). With both corners in one session, the flow gives axi_clk the slow
corner's latency up to its divider at the fast corner too, so its hold
repair lengthened those paths for hold misses that a one-corner analysis
does not have, and they then miss setup. Measured on run 8's tree database
(placement parasitics, the tree's clock wire estimate, a scratch session):

.. list-table::
   :header-rows: 1

   * - Session
     - axi_clk mean at fast (ps)
     - core_clk mean at fast (ps)
     - hold WNS at fast (ps)
   * - fast corner alone
     - 521.7
     - 496.8
     - -105.0
   * - slow and fast together (the flow's)
     - 577.9
     - 496.8
     - -140.8

Detailed routing, run 9
-----------------------

The router took 45 minutes at 8 threads (07:03 to 07:48): 22,825
violations after its first pass, 2,420 after the second, and one left from
the sixth iteration to the thirtieth, where the stage stops it: an M2
spacing marker of 13 nm between the net ``mt_req_re[177]`` and lane 5's
west edge at (477.35, 177.65) um (``build/top/reports/route.drc.rpt``).
The fill stage placed 3,767,385 filler cells, and the GDS streamed with the
lanes' layout (441 MB).

The flow's final report, with both corners in one session and extracted
parasitics: setup WNS -275.3 ps (TNS -96,446 ps), hold WNS -259.4 ps,
core_clk mean insertion 784.6 ps and axi_clk 829.5 ps at the slow corner.
The routed clock nets are slower than the tree's M6 estimate: core_clk is
74 ps later than after the tree and 190 ps later than the plan's 595 ps.

.. image:: top_routed.png

The routed top (all layers but the supply grid), drawn by
``flow/top/image.tcl`` from ``build/top/final.odb``.

Sign-off, run 9
---------------

A whole ``signoff run`` of the top in func and shift
(``build/signoff/top-full1``, on ``build/top``), read while it was still
running its layout deck:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, design, bench, coverage, mutants, gatesim, equiv, rtl, grid,
       lvs, power, placement, parasitics, corners, macros, sdc,
       constrained, exceptions
     - pass, but for the old pending rows that now match nothing
   * - ir
     - pass, but for its old pending row: static drop 1.77% on VDD and
       1.97% on VSS against 2%, fed at the 568 and 497 points of
       power.sources
   * - drc
     - pass in a run of its own (``build/signoff/top-drc1``, 86 minutes at
       7 jobs), but for its old pending row: the deck ran on 478 of the
       die's 2,387 windows, and 174,152 markers in 17 rules that stock
       blocks break too are not judged
   * - structure
     - 8 lockup latches and AXI address bits 1:0 not listed; listed since,
       and passing in ``build/signoff/top-cross1``
   * - crossings
     - 248 crossings at the lanes' ports not listed; listed since, and
       passing in ``build/signoff/top-cross2``
   * - electrical
     - slew over the limit on 165 pins at SS (43 at TT, 37 at FF), worst
       5.486 ns against 0.32 ns at the sample clock muxes' test inputs
   * - slack
     - func setup -275.3 ps (SS), -49.2 ps (TT); func hold -133.7 ps (SS),
       -162.2 ps (TT), -179.9 ps (FF); shift hold -1,491.4 ps (SS) to
       -1,302.0 ps (FF)

The flow's SDC holds scan_clk at 0 by case analysis, so repair passed over
its net as it did over scan_en before the fanout stage: one port buffer
(BUFx4, 154 fF) drives the ten clock muxes across the die, the sample
muxes' AND gates take 1.70 ns at SS, and in shift the sample registers
clock 1.7 ns after the sample inputs' budget, which is the shift hold miss.
Sign-off's fast-corner hold (-179.9 ps) equals flat timing's and not the
flow's -259.4 ps, as the one-corner measurement above predicts.

Own checks on the routed top
----------------------------

Run on ``build/top`` (run 9) with the routed lane (lane run 9):

- ``make check-scan-shift``: all 18 chains shift as traced, 38,898 scan
  flops (chains 16 and 17 of the top: 3,556 and 4,222 flops, 8 lockup
  latches in chain 17).
- ``make check-flat-timing`` (sta, one session a mode and corner): func
  setup -275.3 ps and hold -133.7 ps at the slow corner, hold -179.9 ps at
  the fast corner; shift hold -1,535.0 ps (slow) and -1,347.2 ps (fast).
  The worst shift misses end on the lanes' smp_clk reset synchronizers,
  whose sample clock comes late behind the scan clock's one port buffer
  (see the sign-off section) and whose exceptions stand in the lane's SDC
  only, so the flat session does not carry them; which of them remain once
  scan_clk has a tree was not worked out.
- ``make check-insertion``: core_clk 765.1 ps mean (skew 817.2 ps, the
  divider included), axi_clk 939.6 ps (skew 375.0 ps), smp_clk0 to 7 626.1
  to 665.6 ps (skew 100.8 to 121.1 ps): every row misses. The check's test
  for a built tree knew only the tree builder's buffer names and refused
  the top until it also took the top's own (``clk_*``).
- ``make top-check-plan-routed``: gates 491.8 to 557.9 ps (plan 385 to 435),
  lane core_clk pins 548.8 to 592.4 ps (plan 420 to 470), stores 659.6 to
  748.8 ps (plan 545 to 555). The check first read no arrival at all with
  extracted parasitics, because nothing timed the design after the SPEF was
  read; it now times it first.
- ``make check-idle-power``: 12.12% of full load (20.44 of 168.66 mW).
- ``make check-slvt``: 19.5% of the top's cells without fill, taps and
  decap, 23.2% of the block.

Open after this pass
--------------------

RTL changes that these runs call for (not made, since the top was not
rebuilt after them in this pass):

- ``core_in_reset`` leaves ``clock_reset`` combinationally from the core
  reset synchronizer and reaches the AXI register file. It should be the
  registered ``core_reset_tail`` alone, which already covers the logic's
  reset, so that no path from the synchronizer's output crosses the die
  into axi_clk (run 8: -185.3 ps after 18 hold buffers).
- ``core_release_seen`` and ``core_stage_rst_n`` register the same signal
  and synthesis merged them, so the divider's release starts in the centre
  of the die. A keep attribute on ``core_release_seen`` would let the
  placer put it beside the divider in the south-west corner (run 9:
  -176.4 ps routed).

Flow and layout:

- scan_clk needs a tree of its own from its port to the ten clock muxes,
  balanced for shift: the fanout stage lifts the case analysis for scan_en
  only, and repair left scan_clk as one port buffer (electrical and shift
  hold above).
- Hold repair with both corners loaded sees axi_clk 56 ps late at the fast
  corner and lengthens core_clk to axi_clk paths that then miss setup. Hold
  should be repaired, or its buffers judged, with one corner loaded.
- The tree's wire estimate (default-width M6) is far from the routed
  clocks: the gates came out 82 to 148 ps later than after the tree. The
  tree needs balancing on extracted parasitics, as an ECO stage on the
  routed database, and the engine's register tree (2,644 sinks, 110 ps late
  after the tree) a shallower build.
- Global routing overflow over the lanes' east pins (2,452 gcells), and the
  DFE words from lane 0 to the east output bank (-221.8 ps routed).
- Strobe to gate: -69.1 to -119.7 ps routed for lanes 0 to 3 and 6.
- Hold inside the AXI register file (lane configuration to its shadow
  copy, -179.9 ps at the fast corner in flat timing), from axi_clk's
  375 ps of spread.
- The layout deck takes 478 windows over a GDS with 3.8 million filler
  cells: it took 86 minutes at 7 jobs in a run of its own.
