Lane from placement to GDS
==========================

Runs 6 to 9 took the lane partition from its first placement on the real RTL
to a routed, scanned database and GDS. Each run rebuilt from synthesis, and
its reports are kept in ``build/lane/runs/runN``.

Placement (runs 6 and 7)
------------------------

Run 6 (``CORR_LAGS`` 4, 41,925 cells) placed at +14.6 ps of setup slack at the
slow corner with 5% OCV. Its worst paths ran from the ``core_rst_n`` port into
the synchronous resets of ``u_loops``. The trial tree gave 135.3 ps of mean
insertion (125.8 to 145.4 ps) over 4,286 flops, inside the 150 ps lane budget
of the clock plan. Run 7 (``CORR_LAGS`` 3, 36,857 cells) placed at +12.6 ps
with a trial tree of 130.9 ps mean.

Scan, tree and routing (runs 8 and 9)
-------------------------------------

Scan flops are swapped in after the floorplan and stitched by location after
placement, 3,792 flops on the ``core_clk`` chain and 98 on the ``smp_clk``
chain. The reset synchronizer stays out of the chains.

Run 8 routed, but the stock repair had built the ``scan_en`` tree as a string
of buffers of fanout 100, and that net missed setup by 201 ps once routed.
Run 9 limits fanout to 30 in the flow's repair and gives ``scan_en`` a nominal
20 ps budget, since it is static in both modes. The sign-off SDCs now set a
``BUFx4`` driving cell, which the view-writing sessions leave out.

.. code-block:: text

   groute: routed without overflow
   timing: groute_before_repair slow setup WNS -19.0 ps, TNS -460.2 ps
   timing: groute slow setup WNS 6.5 ps, TNS 0.0 ps
   timing: groute fast hold WNS 10.0 ps
   route: 0 violations left
   timing: final slow setup WNS 14.7 ps, TNS 0.0 ps
   timing: final fast hold WNS 4.9 ps

Sign-off on run 9
-----------------

``signoff run signoff/agc_lane.toml --only timing,layout`` on run 9
(``build/signoff/lane-try``) passed placement, grid, routing, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions. Power
and IR failed to run because the configuration lacked the two SRAM macro
entries that the top's bench needs. With them (``build/signoff/lane-power-try``)
both pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Limit
   * - setup slack, slow / typical / fast
     - +9.5 / +97.8 / +134.1 ps
     - 0
   * - hold slack, slow / typical / fast
     - +28.4 / +13.8 / +4.9 ps
     - 0
   * - core_clk insertion at the slow corner
     - 135.3 ps (with the driving cell)
     - 150 ps budget
   * - port register skew about the mean
     - 69.4 ps worst over modes, 8.5 ps in func
     - 40.7 ps
   * - clock slew at the registers
     - 35.8 ps
     - 60 ps
   * - router violations
     - 0
     - 0
   * - utilization
     - 52.0%
     - 58%
   * - power on the top's workload
     - 4.92 mW
     -
   * - static IR drop
     - 0.106% (the lane's whole sign-off runs lane-full3 and lane-full4
       later measured 0.24% on VDD and 0.28% on VSS on this database)
     - 1%

The port skew figure of 69.4 ps is sign-off's worst over the modes. The
clocks check passed, so the func value is the one held to the 40.7 ps
limit. Hold at the fast corner has 4.9 ps, less than the 4 to 6 ps by which
flat timing is known to read worse than the lane alone, so the flow's hold
margin must rise before the top is closed flat.

Open after run 9
----------------

- Utilization is 52.0% against 58%. The floorplan sized the core for 15%
  growth after synthesis, and the measured growth was about 3%. A growth
  factor of 1.03 would give a core of about 74.5 x 119 um, which moves the
  top's floorplan, so it waits for the next top run.
- drc and lvs were not run on run 9.
