Lane size and the number of correlator lags
===========================================

The lane was synthesized with the flow's settings (ORFS synthesis at the slow
corner, LVT, RVT and SLVT cells, module hierarchy kept, empty adder map,
``-noabc``) before ``CORR_LAGS`` was chosen. The plan allows 3 to 6 lags and
asks for the value that comes nearest 26,000 cells a lane.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL state
     - CORR_LAGS
     - Cells
     - Cell area (um2)
     - Flops
   * - lane run 1
     - first complete lane
     - 4
     - 52,476
     -
     -
   * - lane run 2
     - first complete lane, retimed units
     - 4
     - 51,214
     - 6,180
     - 3,736
   * - lane run 6
     - carry-save multipliers, shared loop multiplier
     - 4
     - 41,925
     - 5,377
     - 4,387
   * - lane run 7
     - as run 6, three lags, symmetric normalizer clip
     - 3
     - 36,857
     - 4,724
     - 3,893

In run 6 each lag of the frequency correlator cost 3,840 cells, and the units
outside the correlator about 25,500. Three lags is therefore the nearest
value to 26,000 (about 38,100 were estimated and 36,857 measured), while six
would give about 49,600. No value in the range reaches the plan, because the
normalizer (4,174 cells), loops (4,540), power meter (3,875) and time
correlator (4,069) are each about twice their planned size. The lane limit is
52,000 cells, and the size check allows 1.5 times that, so every value passes
sign-off.

``CORR_LAGS`` is 3 from run 7 on, so the frequency correlator works at RE
distances 1, 2 and 4. The run 7 unit counts, from
``build/lane/reports/synth.cells.rpt``:

.. code-block:: text

   instance            cells   area um2   flops
   (all)               36857     4723.8    3893
   u_freq_corr         12019     1542.6    1052
   u_loops              4540      617.4     638
   u_normalizer         4174      533.3     354
   u_time_corr          4069      513.5     308
   u_power_meter        3875      463.8     101
   u_power_acc          1960      249.7     157
   u_metric_port        1858      236.6     341
   u_store_port         1615      215.4     450
   u_burst_ctrl         1423      179.2     320
   u_gold                774       99.6      93
   u_descrambler         445       56.0      32
   u_input                97       16.0      47

Not tried: an area-oriented ABC script and the stock adder map (one trial
with the adder map on an earlier RTL state gave 7% fewer cells), which would
bring the lane nearer the plan at some cost in slack.
