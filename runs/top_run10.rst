Top runs 10 and 11: frozen RTL, scan clock, routed ECO
======================================================

Top runs 10 and 11 took the frozen RTL (commit 42bd30f) through the flow
with two new stages: ``scanclk`` after the fanout stage and ``eco`` after
detailed routing. Run 11 starts again from the gates stage, whose fixed
placements it changes, and differs from run 10 in the tree stage (the
divider's release detector on the reset synchronizer's early clock) and in
the clock nets' layers (M6 and M7 from global routing on). Both used 6
threads beside each other and beside the whole sign-off run of top run 9.
Figures are the flow's own (both corners loaded in one session, slow-corner
setup, fast-corner hold) unless a sign-off run is named.

Changes from run 9
------------------

RTL (42bd30f), each from a path that run 8 or 9 timed:

- ``core_in_reset`` is the registered ``core_reset_tail`` alone.
- ``core_release_seen`` has a keep attribute.
- Each carrier's shadow and active groups take a registered copy of the
  synchronized AXI reset.

Flow:

- ``flow/top/scan_clock.tcl`` (stage ``scanclk``): a buffered tree from the
  scan_clk port buffer along the south edge, up the lane channel nearest the
  middle of the sample muxes and halving along the north edge to each of
  them, then pad buffers before each of the ten test inputs so that in shift
  every root keeps the offset that its functional tree gives it.
- ``flow/top/eco.tcl`` (stage ``eco``): the routed database is extracted in a
  session of its own (extraction drops the router's patches), global routes
  are made afresh for the nets that repair changes, the clock leaves of the
  port registers are padded into sign-off's window, setup and then hold are
  repaired on the extracted parasitics, and the changed nets are routed.
- Run 11 only: ``core_release_seen`` stands beside the core reset
  synchronizer and hangs on its early clock (``early_sync_patterns``), and
  clock nets route on M6 and M7 (``min_clock_routing_layer``).

Scan clock
----------

On run 9's fanout database (a trial of the stage alone) the ten test inputs
came within 10 ps of their targets: core_clk 402.9 ps, axi_clk 559.2 ps,
the sample muxes 491.7 to 513.6 ps (estimate, slow corner). Run 10: core_clk
420.2, axi_clk 524.4 and the sample muxes 473.8 to 493.9 ps (20, 26 and 2 to
4 pad buffers). A shift-mode session on the trial database with the kit's
signal wire estimate in place of the stage's gave hold numbers that do not
stand (it timed the long tree nets without their wire resistance), so the
shift figures below come from sign-off only.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10
     - Run 11
   * - placement, setup WNS / TNS
     - -119.1 / -22,331.0 ps
     - -184.4 / -4,247.1 ps
   * - repair, setup WNS / TNS
     - -44.4 / -47.0 ps
     - -4.1 / -4.1 ps
   * - detailed placement, setup WNS / TNS
     - -50.3 / -135.5 ps
     - -79.8 / -1,300.5 ps
   * - tree, setup WNS / TNS
     - -291.9 / -56,896.9 ps
     - -141.1 / -36,869.9 ps
   * - tree, fast hold WNS
     - -59.6 ps
     - +1.9 ps
   * - core_clk / axi_clk mean insertion after the tree (slow)
     - 688.7 / 737.4 ps
     - 692.0 / 734.6 ps
   * - global routing, setup WNS / TNS
     - -466.5 / -317,819.7 ps
     - -454.4 / -131,104.8 ps
   * - global routing, fast hold WNS
     - -258.7 ps
     - -146.3 ps
   * - global routing overflow after 5 iterations
     - 3,560
     - 5,706
   * - detailed routing
     - 52 minutes, 0 violations
     -

Run 10's worst path after the tree was the release detector to the divider
(-291.9 ps): with the keep attribute, ``core_release_seen`` was clocked as an
ordinary register at 664 ps while the divider, the root of axi_clk, is
clocked at about 60 ps. Run 11 hangs it on the synchronizer's early clock
beside the synchronizer, and the path became -141.1 ps after the tree
(``u_core_reset_sync/rst_sync_n`` to the divider, the same distance from the
centre of the die to the south-west corner).

Run 10's global routes put clock nets on M4 and M5 as well, whose resistance
is about 1.7 times M6's, which the tree stage's estimate stands for; fast
hold went from -59.6 ps after the tree to -258.7 ps on the global routes.
With clock nets on M6 and M7 in run 11 it went from +1.9 to -146.3 ps and
TNS fell to 41% of run 10's, for 2,146 more overflowing gcells (M6 is the
top's only horizontal layer over the lanes).

At global routing both runs' worst setup paths are inside the AXI register
file, from the read address to the per-lane status picks and the read data
(-454.4 ps in run 11): 1.76 ns of placement buffers across the die, some of
them BUFx2 and BUFx3 on 140 ps hops. Run 9's routed figures were about
250 ps better than its global routing estimate.

ECO
---

A trial of the stage on run 9's routed database took setup from -275.3 to
-239.1 ps and fast hold from -259.4 to -250.3 ps, with 4,266 instances
added, 8,507 nets routed again and 1 router marker left. On run 10:

- Before: setup -298.8 ps (slow), hold -169.5 ps (slow) and -286.1 ps
  (fast). These first figures on extracted parasitics equal sign-off's
  method: on run 9 the stage's first figures (-275.3 and -133.7 ps at the
  slow corner) were sign-off's.
- Port registers: 1,097 (sign-off counted 606 on core_clk in run 9; the
  stage finds 607 on core_clk and 106 on axi_clk). core_clk's leaves ran
  677.2 to 898.8 ps and were padded up to 841.7 ps; axi_clk's 767.4 to
  983.8 ps, padded up to 869.9 ps.
- Setup repair: 1,587 failing endpoints to 494, worst -264.7 ps at the
  divider (the release detector path that run 11 moves).
- Hold repair: 2,299 failing endpoints; it stopped at its limit of 5% of
  the instances (4,537 buffers) with -302.1 ps left, worst on the AXI write
  data register. The session keeps the input budgets' reference registers
  that it read with the SDC, and padding the port registers' leaves moved
  them; sign-off picks its reference anew, so its port hold differs.

- After routing the edits again (0 router markers): setup -305.5 ps
  (slow), hold -178.5 ps (slow) and -228.1 ps (fast). Hold improved by
  58 ps at the fast corner; setup lost 6.7 ps on the divider path, which
  repair had brought to -264.7 ps on its estimate of the new nets.

Run 11 routed with 0 router markers; its first figures on extracted
parasitics, before its ECO, were setup -273.8 ps and hold -95.1 ps (slow),
hold -160.2 ps (fast), with the core_clk port registers between 634.7 and
807.2 ps (run 10: 677.2 to 898.8 ps). Its ECO repaired (4,604 instances
added, 8,415 nets unrouted) and then stopped in its third routing
iteration: the router found no access point for the scan enable pin of
``u_gate_ctrl/window_open[1]`` (DRT-1231), an instance that the stage's
detailed placement had moved among the wires that stay. Run 10's ECO did
not meet this. The stage needs a way round it (routing every net again
from the fresh global routes, which costs no more time since the router
walks the whole die anyway, or keeping moved instances off the kept
wires); run 11 has no GDS.

The detailed router walks the whole die again even when only the changed
nets have no wires (a trial on the lane with 20 nets unrouted took 10
minutes for its first iteration), so the stage costs about as long as
detailed routing.

Sign-off
--------

Top run 10, timing checks alone (``build/signoff/top10-timing``: slack,
clocks, electrical, parasitics, corners, sdc, constrained, exceptions):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - clocks
     - port registers off their mean by up to 256.1 ps on core_clk (SS,
       limit 40.7 ps, 489 of 606 over; run 9: 114.2 ps) and 385.0 ps on
       axi_clk (limit 81.4 ps; run 9: 154.3 ps); slew 112.9 ps at TT on 12
       clock pins (limit 60 ps)
   * - slack, func setup
     - -305.5 ps (SS), -142.9 ps (TT), -57.0 ps (FF), all on the release
       detector to the divider; 1,183 endpoints at SS; the axi_phase output
       -69.7 ps (SS)
   * - slack, func hold
     - -159.2 ps (SS, output bank scan hop), -123.2 ps (TT), -193.3 ps (FF,
       348 endpoints, scan hops in the AXI register file)
   * - slack, shift hold
     - -273.0 ps (SS, AXI write data inputs), -240.1 ps (TT) and -241.9 ps
       (FF, lane power words into the top's receivers); run 9: -1,491.4 to
       -1,302.0 ps
   * - electrical
     - slew over 0.32 ns on 211 pins at SS, worst 3.9 ns at the root muxes'
       select inputs (``_2_/A``, ``_3_/B``)

The ECO's clock pads on the port registers' leaves made the port window
worse, not better: the leaves that set the target (single-sink leaves at
the far ends of the AXI tree, and the latest output bank leaves) moved
once routed, and the pads, reckoned once at their nominal delay, added to
the spread. The stage's settings now name no clock for it.

The scan clock's tree took the shift hold misses from -1.49 ns to
-0.27 ns and the test inputs' slew off the electrical list. The slew left
is on scan_mode, the muxes' select, which is held by case analysis in the
flow like scan_clk was and has one port buffer (BUFx4) for its twenty
pins across the die. The fanout stage now lifts that case together with
scan_en's, so its repair buffers the net (on run 11's tree database: 4
buffers); this is in no whole run yet. The AXI write data inputs' shift
hold comes from the ECO's clock pads on their registers, which the
session timed against the input budgets' reference registers read before
the pads.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

The whole sign-off run of top run 10 (``build/signoff/top-full10``, from a
checkout of 19e1373 with the RTL of 42bd30f, 8 jobs, 7,256 s) reported to its end with SIGNOFF FAIL: 24 checks pass, slack,
clocks, electrical, levels and record are open on their pending rows, and
routing fails only on its pending row.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, rtl, gatesim,
       mutants, crossings, placement, grid, power, lvs, drc, parasitics,
       corners, sdc, constrained, exceptions, macros, ir, goals
     - pass (power 140.5 mW at TT on the workload; ir 1.71% on VDD and
       1.997% on VSS against 2%, both worst at the axi_clk tree's first
       branch point, ``clk_tree_clk_axi_root_out_4``)
   * - routing
     - 0 opens of 76,648 nets, 0 shorts, 0 rule violations; it fails only
       because the pending row written for run 9's markers no longer has
       anything under it, and the row is removed
   * - slack, clocks, electrical
     - as in the timing checks' run above (the same database)
   * - levels
     - open: the lane's sign-off record (``lane-full3``) predates the RTL
       freeze, whose top files the lane's bench reads. The lane's whole run
       on the current files (``lane-full4``) passes, after which the top's
       levels check passes too (``build/signoff/top-levels``, levels alone)
       and its pending row is removed
   * - record
     - open: runs/signoff.csv has no top row, since the top has not passed

The routing check, which had not finished in either of run 9's whole runs,
was the last to report. Top runs 12 and 13 (6 threads) ran beside the
whole run, their processes given a higher OOM score than the sign-off
process, and the machine's memory stayed below 27 of 47 GB in the samples
taken.

Top run 9 had a second whole sign-off run (``build/signoff/top-full9``,
from a checkout of 42319f8, the RTL that run 9 was built from). Lock,
size, design, structure, equiv, bench, coverage, rtl, crossings, gatesim,
grid, mutants, macros, power and placement passed before the machine's
memory limit ended the run at 12:35, about 70 minutes in, while its
routing check, the layout deck and two top runs' detailed routing were
running side by side (the sign-off process held 17.6 GB). Its routing,
levels, goals, faults and record steps did not report, as in top-full1.

Own checks on run 10
--------------------

Run on run 10's build with the routed lane (lane run 9):

- ``make check-flat-timing``: func setup -305.5 ps (slow) and -57.0 ps
  (fast), hold -159.2 ps (slow) and -193.3 ps (fast), the same as sign-off;
  shift hold -388.6 ps (slow) and -279.4 ps (fast), worst on the lanes'
  power words into the top's receivers and on lane paths whose exceptions
  stand in the lane's SDC only.
- ``make check-insertion``: the lane passes (147.0 ps, skew 18.3 ps); at the
  top core_clk 776.3 ps mean with 1,046.6 ps of skew (the divider's 71.8 ps
  included), axi_clk 1,036.6 ps with 826.3 ps (its latest register at
  1,445.7 ps, behind the ECO's clock pads), smp_clk0 to 7 630.6 to 675.8 ps
  with 106.9 to 130.4 ps of skew.
- ``make top-check-plan-routed``: 998 misses (gates 492.8 to 563.7 ps, lane
  core_clk pins 569.5 to 598.5 ps, stores 683.7 to 736.4 ps, tables 665.5
  and 675.9 ps).
