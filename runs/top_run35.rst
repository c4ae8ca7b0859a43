Top run 35: ECO rounds two and three on top run 34
===================================================

Top run 35 takes top run 34's first ECO round (``build/top34/eco.odb``)
through the flow's second and third ECO rounds, fill, the final stage and
the GDS, timed with lane run 18's views. ``make top TOP_BUILD=build/top35
TOP_THREADS=8 -o build/top35/synth.odb -o build/top35/eco.odb`` ran from a
clone at 47b935d (21:16 to 00:10 UTC), with run 34's databases up to the
first round in ``build/top35``. The tree stage's change for long leaf stars
(a later commit) is not in this layout; its instance on free tree 3 is
mended by the second round's clock slew mend.

Flow
----

Slow setup and fast hold in ps, from ``build/top35/logs``:

.. list-table::
   :header-rows: 1

   * - Point
     - func setup (SS)
     - func hold (FF)
     - shift hold (FF)
   * - before round 2 (run 34's first round, extracted)
     - -33.3
     - +7.9
     - -35.7
   * - after round 2
     - -57.2
     - -18.0
     - -17.3
   * - after round 3
     - -17.5
     - +9.9
     - -17.2

Round 2 split the star net of free tree 3 (8 of 23 loads onto a new
buffer), took three pads off the divider and two off each of the smp_clk4
and smp_clk6 lane paths, removed 133 port-mend pads and hung 4 port
registers higher, put 85 skew pads and 31 lane reset buffers in, and 332
delay buffers at hold endpoints (71 after output port drivers). Round 3
added 37 skew pads and 44 delay buffers. Each round's router left one M2
spacing violation at lane 2's pins. The routed clock plan check reads 166
misses (run 34: 344).

Sign-off
--------

``signoff run signoff/columnar_agc.toml --only
slack,clocks,electrical,placement,goals,record -j 6 --out
build/signoff/top35-timing``, and ``--only routing`` and ``--only
crossings`` in folders of their own:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   FAIL  electrical   13 of 19 items passed: every slew, capacitance and fanout item passes;
                      the six failing items are run 34's slew rows in signoff/pending, under
                      which nothing fails (removed since)
   FAIL  slack        fail setup/func/SS: -0.017487 ns, u_clock_reset/lane_rst_n[7]$_DFF_P_/QN to
                           gen_carrier[0].u_power_sync/held[14]$_SDFFE_PN0P_/D; 19 of 21720 endpoints miss, 0.1348 ns in all
                      fail output_hold/shift/FF: -0.006543 ns, u_clock_reset/axi_phase$_SDFF_PP1_/QN to axi_phase
                      (hold/shift/FF passes; its run 34 pending row was flagged and is removed)
   FAIL  clocks       fail slew/func/TT, slew/shift/TT: 183.79 ps (at most 60), u_out_bank/re_ready[7]$_SDFF_PN0_/CLK; 2 of 8137 pins
                      fail port_skew/func/SS/core_clk: 0.096568 ns (at most 0.04069), re_ready[7] at 0.6923, mean 0.5957;
                           14 of 606 port registers over (2 at TT, 6 at FF)
   FAIL  routing      fail shorts: 1 short, VDD to VSS on M1 at 656.100 282.150 um
                      fail rules/Metal_Spacing/M2: 1, inst:u_lane2 and lane_cfg[536] at 190.074 271.035 um
   PASS  crossings    8 of 8 items passed
   OPEN  record       runs/signoff.csv has no row for columnar_agc

Project checks
--------------

``make`` with ``CHECKS_BUILD=build/checks35`` on the final database and
lane run 18: insertion means all pass (core_clk 588.3 ps, own data
registers 594.6 ps, axi_clk 737.6 ps, smp_clk4 614.6 ps, smp_clk6 607.6
ps); core_clk skew 127.7 ps and axi_clk skew 125.2 ps miss the 100 ps
limit. Flat timing: func setup -45.9 ps at SS, func hold passes, shift hold
passes at SS and misses by 22.9 ps at FF. Four-state, gated share
(96.34%), SLVT share, idle power (14.28%), clock slew, scan shift (18
chains, 39,233 flops at the top) and power sources pass.
