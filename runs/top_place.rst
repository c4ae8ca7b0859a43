Top placement
=============

The top was placed on the real lane views (lane run 9: 81.00 x 128.52 um)
from synthesis to detailed placement, at the slow corner with 5% OCV and
placement parasitics. Before the tree every core_clk register is timed at
the clock plan's 595 ps, the gates at 410 ps, the lane pins at 445 ps and the
SRAM clock pins at 550 ps. The goal at this stage was a WNS no worse than
-41 ps and at least 30 ps on every strobe-to-gate path.

Runs A to D
-----------

Run A, with ideal clocks, read -280.8 ps after repair; at planned arrivals
its worst paths were ``axi_phase`` (-275 ps) and the lane resets (-229 ps).
Run C placed the reset synchronizer beside the two corner flops that use it,
which pulled it into the south-west corner and cost -487 ps on the reset
fan-out. Run D placed the synchronizer in the channel under the lanes and
read -90.9 ps (TNS -34.7 ns). Its worst paths had seven causes:

.. list-table::
   :header-rows: 1

   * - Path (run D)
     - Slack
     - Cause
     - Fix in run 3
   * - CORDIC iteration 0 to 1
     - -90.9 ps
     - flat synthesis mapped the log-depth adder as a ripple
     - top synthesis keeps the module hierarchy
   * - ``dfe_word2`` outputs
     - -88.8 ps
     - output bank flops placed 300 um west of their pins
     - each DFE port register is placed at its pin by query
   * - table done to AXI register enables
     - -58 ps
     - combinational done in the write decode of every register
     - done is a flop, and only the table registers see it
   * - lane resets
     - -229 ps (run A)
     - synthesis merged the eight lane reset flops into one
     - one kept flop per lane, placed at its lane's reset pin
   * - gate enables
     - -366 ps (run C)
     - one combinational reset flag fed all nine gates
     - a registered copy beside each gate
   * - binning compare
     - near zero
     - thresholds compared straight from axi_clk registers
     - core_clk copies beside the compare, one cycle old
   * - strobe to gate 7
     - -30.1 ps with the early derate
     - LVT port buffer and RVT AND gate on the strobe
     - every cell on the path swapped to SLVT after repair

Run 3
-----

.. code-block:: text

   timing: place slow setup WNS -85.5 ps, TNS -1668.5 ps
   timing: repair slow setup WNS 3.6 ps, TNS 0.0 ps
   timing: report slow setup WNS 3.6 ps, TNS 0.0 ps
   strobe: worst strobe to gate slack 112.1 ps
   strobe: worst strobe to gate slack at planned arrivals 61.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D
     - Run 2
     - Run 3
   * - WNS
     - -90.9 ps
     - -1.5 ps
     - +3.6 ps
   * - TNS
     - -34.4 ns
     - -1.5 ps
     - 0
   * - worst strobe slack, planned arrivals and early derate
     - -30.1 ps
     - 64.2 ps
     - 61.9 ps
   * - kit cells without taps
     - 51,492
     - 49,817
     - 49,804
   * - SLVT share
     -
     -
     - 20.8%

The worst path of run 3 is the falling-edge reset copy beside gate 7
(+3.6 ps), which has half a cycle from the synchronizer in the channel. The
bench passes all ten runs on the run 3 RTL.

Not run: the top's clock tree, routing and sign-off. Scan is not yet inserted
in the top; the nine falling-edge reset copies will need lockup latches where
a chain crosses from them to rising-edge flops.
