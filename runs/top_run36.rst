Top run 36: the top from synthesis on lane run 18's views
=========================================================

Top run 36 lays the top out anew on the RTL of 08637e2, where the core
logic's reset flop keeps a register of its own (synthesis had merged it
into lane_rst_n[7]), placed, repaired and timed against lane run 18's
views throughout. ``make lane`` (4 threads) rebuilt lane run 18 first, as
the build folder had been lost: the same 36,810 cells after synthesis and
the same final slow setup (+11.4 ps) and fast hold (+6.7 ps) as recorded
for it, 03:03 to 04:07 UTC. ``make top TOP_BUILD=build/top36
TOP_THREADS=12`` then ran from a clone at 716af62 (04:07 UTC on), with
the later commits' ECO changes pulled into the clone before the stage
that reads them: the launch pad for outputs short of hold (9f45f1f) and
the route mend's handling of an unreadable report (8e7529c) before the
first ECO round, and the second round's root pads (4b46d1d, 4b88c5a) and
the launch rehang (a50a6d3, adac4d8), the upstream hold mend and the
path-end fix (4e6c292) before the second round. The second round first
started at 06:59 without the launch rehang and was stopped at 07:14; it
started again and was stopped at 07:25, since a trial showed that a path
end kept across the timer's searches stopped the session with signal 11,
which the output launch pad in that round's code would have met. It
started a third time at 07:25 with ``make top TOP_BUILD=build/top36
TOP_THREADS=12 -o build/top36/eco.odb``, so that the first round's
database stands although eco.tcl changed after it.

Flow
----

Slow setup and fast hold in ps, from ``build/top36/logs``, beside top run
34 (``runs/top_run34.rst``):

.. list-table::
   :header-rows: 1

   * - Point
     - Top run 34
     - Top run 36
   * - synthesis, area in um2
     - 63,598
     - 63,547 (47,743 cells)
   * - detailed placement (setup)
     - not recorded
     - -42.0
   * - after the tree
     - -21.8 / -7.6
     - -29.3 / -127.4
   * - global routes, after repair
     - -103.8 / -66.7
     - -40.3 / -155.5
   * - first global routing pass, overflow
     - 2,641
     - 2,035
   * - routed, before the ECO (func, extracted)
     - -34.6 / -86.7
     - -47.2 / -98.7
   * - shift hold at FF before the ECO
     - -133.8
     - -98.7
   * - after the first ECO round (func)
     - -33.3 / +7.9
     - -80.9 / -12.4
   * - shift hold at FF after the first round
     - -37.6
     - -47.7

The tree stage's fast hold (-127.4 ps, ``u_regs/tbl_req``) is that of a
session with both corners in one mode, where OpenSTA gives the generated
axi_clk the slow corner's latency at the fast corner too (587.5 ps at FF
on that path); its hold repair still put delay buffers on core_clk to
axi_clk paths against it. The ECO rounds time each corner in a scene of
its own.

Detailed routing left no violation (29 minutes at 12 threads). Routed
before the ECO, the worst path is u_regs/tbl_write into the coefficient
stream's table write data (-47.2 ps).

Clocks before the ECO
---------------------

``make check-insertion`` and the clock plan check
(``flow/top/check_clock_plan.tcl``) on the routed database with the first
round's extraction (``build/top36/reports/eco/before.spef``):

- Insertion: core_clk mean 573.3 ps passes, skew 134.8 ps misses (100);
  the top's own data registers 583.4 ps miss 595 +- 10; axi_clk's mean
  762.0 ps misses 714 +- 30 (skew 121.3 ps); smp_clk0 to 7 pass (572.1
  to 621.2 ps).
- Clock plan: 50 misses: 47 core_clk port registers late (re_ready[7] at
  654.6 ps, DFE and coefficient output registers up to 634.9 ps against
  565 to 625), axi_phase's register at 548.2 ps (560 to 580), one AXI
  write data register at 658.5 ps (AXI port registers 658.5 to 728.8 ps,
  mean 696.0, against 684 to 744), and lane 4's delay-line end at 574.9
  ps (515 to 565).

The second round's root pads follow these figures: two of the divider's
six pads and one ahead of lane 4 come off (``flow/top/settings/eco2.tcl``).

First ECO round
---------------

The round (06:00 to 06:59 UTC) put 6,755 delay buffers at hold endpoints
in six mend rounds (run 34: 6,856) and routed every signal net again
with no violation left, so the route mend did not run. After it, the
worst setup paths run from the core logic's reset flop
(``u_clock_reset/core_logic_rst_n``, clocked at 637.0 ps at SS) through
the placement repair's buffer chain across the die to carrier 7's
power-word receivers (-80.9 ps at SS, ``held[21]``), through three delay
buffers at the receivers' data pin (one from the tree stage's hold
repair, two from the first round's mend) that hold on the lane's power
word asked for. Func hold at FF reads -12.4 ps and shift hold at FF -47.7
ps.

Not run
-------

Sign-off and the project's checks have not run on this layout.
