Top clock tree and routing
==========================

The top was taken from detailed placement through scan, its own clock tree,
routing and GDS on the routed lane's views (lane run 9). Runs 5 and 6 share
the placement: run 5 built the first tree, and run 6, whose tree is the one
in the routed top, changed the tree and the routing set-up after what run 5
showed. Figures are at the slow corner for setup and insertion and at the
fast corner for hold, with placement parasitics at the tree and extracted
ones after routing.

Scan
----

Every top flop but the reset synchronizers, the axi_clk divider and the
nine falling-edge reset copies is swapped for its scan twin after the gates
are placed, and ``flow/top/scan_stitch.tcl`` stitches two chains by nearest
neighbour after global placement. Chain 17 changes root from axi_clk to each
carrier's sample registers through a low-transparent lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Roots
     - Flops
     - Lockup latches
     - Wire (um, estimate)
   * - 16
     - core_clk, behind all nine gates and ungated
     - 3,555
     - 0
     - 8,846
   * - 17
     - axi_clk, then smp_clk0 to 7
     - 4,222
     - 8
     - 10,823

Clock tree, run 5
-----------------

Run 5 hung all 923 ungated core_clk flops on one tree from the trunk's
centre. The gates (409 ps), lane pins (440 ps), SRAM pins and sample delay
lines met the plan, but the tree spanned the die, and the reset copies
beside the gates came out about 170 ps late. That cost the half-cycle path
from each copy to its gate's enable 107 ps (``cts_before_repair``). Timing
repair then stopped on the divider's nets, which the gate stage keeps out of
placement's rebuffering, and global routing met ``scan_en`` as one net of
7,795 pins, because repair passes over a net under case analysis.

Clock tree, run 6
-----------------

Run 6 hangs the ungated flops on the clock input of the nearest gate, one
tree each, pads every tree's leaves up to its 95th percentile, releases the
divider's nets before repair, and buffers ``scan_en`` in a stage of its own.

.. list-table::
   :header-rows: 1

   * - Point (slow corner, placement parasitics)
     - Plan (ps)
     - Run 5 (ps)
     - Run 6 (ps)
   * - regional gate clock pins
     - 410, 385 to 435
     - 408.8 to 409.3
     - 408.8 to 409.3
   * - lane core_clk pins
     - 445, 420 to 470
     - 439.6 to 443.7
     - 439.4 to 440.3
   * - lane smp_clk pins
     - 495, 470 to 520
     - 483.5 to 504.1
     - 483.5 to 504.1
   * - store clock pins
     - 550, 545 to 555
     - 563.3 to 564.0
     - 562.9 to 564.6
   * - table clock pins
     - 550, 545 to 555
     - 551.9 to 554.5
     - 553.0 to 555.2
   * - core_clk registers, min / mean / max
     - 595
     - 313.8 / 584.6 / 706.6
     - 202.0 / 601.2 / 643.7
   * - axi_clk registers, min / mean / max
     - 714
     - 619.4 / 660.5 / 812.9
     - 528.6 / 678.8 / 718.5

The core_clk minimum is the divider, which is clocked early on purpose (see
the plan's AXI clock section). The stores come out about 14 ps late: the
branch's last repeater moved in legalization after the pads were counted.

Routing, run 6
--------------

With the register trees' inner nets at double width and every clock net on
M6 and M7, global routing overflowed in the channel under the lanes and
along the lanes' south pin rows (46,600 gcell overflows, mostly M2 and M4,
at 10% use) and then gave the wide rule up one clock net at a time, five
more iterations each. Run 6 then took the rule off in its fanout stage
(the tree no longer sets it), clocks route on M4 to M7, and the top's global
routing leaves the overflow of five iterations (2,345) to detailed routing.

Where the logic went
--------------------

.. image:: top_cts.png

The picture of run 6 after the tree (cells only, upper layers hidden) shows
the cause of the overflow. The placer packed the top's logic into the north
strip, the 11 um channel under the lanes and a block between stores 3 and
5, next to the lanes' pins, and left the 68 um south band and the gaps
between the stores almost empty. The channel then carries the lanes' metric
requests, the DFE words and the register file's wiring side by side. The
next pass spreads the register file and the engine into the south band
(a lower placement density or regions) before the tree is built again.

After global routing
--------------------

Global routing with five congestion iterations left 2,345 gcell overflows.
Before repair it read a setup WNS of -485.3 ps (TNS -103,451 ps) and a hold
WNS of -206.7 ps. The worst setup paths were inside axi_clk, from the read
address to the status pick registers across the die (-478.8 ps), and the
strobe to the gates of lanes 4 to 7 (-48.8 to -67.1 ps). The incremental
global route after the first repair had not ended when this record was
written, so detailed routing, the GDS and the top's sign-off were not
reached in this pass.

Open after this pass
--------------------

- Paths from the core reset synchronizer across the die: to the divider
  (-122.8 ps after the tree), to the reset copies of the far gates
  (-121.0 ps) and to the register file (-103.6 ps).
- core_clk to axi_clk hold at the fast corner (-142.0 ps after the tree):
  axi_clk arrives 119 ps after core_clk at the slow corner but about 210 ps
  after it at the fast corner, and the endpoints, such as the table read
  registers, also miss setup, so repair added only 51 hold buffers.
- The request from the register file to the engine gate's enable
  (-109.4 ps): it has an axi_clk to core_clk cycle less the gate's early
  clock.
- Run 6's tree was padded on a double-width wire estimate, which routing
  no longer uses; the tree now estimates default-width M6.

An early sign-off run on the tree's database (``build/signoff/top-early-cts``)
failed ``constrained``: the lockup latches' crossings had a full false path
and no bound. The SDC now bounds them by one core_clk period with no hold
relation, and the same early run (``build/signoff/top-early-cts2``) then
passes ``constrained``, ``exceptions`` and ``sdc``. The tree and routing of
run 6 were made with the earlier SDC.
