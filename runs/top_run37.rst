Top run 37: the top from synthesis on the RTL of 08637e2, through its second ECO round
======================================================================================

Top run 37 lays the top out from synthesis on the RTL of 08637e2 with the
flow at 360e4f1, on lane run 18's views, so that the ECO steps of the
second round run through a routed round for the first time. The build
folder had been lost again, so ``make lane LANE_THREADS=4`` rebuilt lane
run 18 first (01:17 to 02:15 UTC): 36,810 cells after synthesis, final
slow setup +11.4 ps and fast hold +6.7 ps, as recorded for it. Its whole
sign-off run, ``signoff run signoff/agc_lane.toml -j 3 --out
build/signoff/lane18`` (02:16 to 02:57), gives SIGNOFF PASS (28 checks
passed), setup +14.9 ps and hold +4.4 ps, and its record check finds the
figures of runs/signoff.csv. ``make top TOP_BUILD=build/top
TOP_THREADS=12`` then ran from a clone at 360e4f1 (02:15 UTC on).

Flow
----

Slow setup and fast hold in ps, from ``build/top/logs``, beside top run 36
(``runs/top_run36.rst``, the same commits up to the routed database):

.. list-table::
   :header-rows: 1

   * - Point
     - Top run 36
     - Top run 37
   * - synthesis, area in um2
     - 63,547
     - 63,547
   * - detailed placement (setup)
     - -42.0
     - -42.0
   * - after the tree
     - -29.3 / -127.4
     - -29.3 / -127.4
   * - global routes, after repair
     - -40.3 / -155.5
     - -40.3 / -155.5
   * - first global routing pass, overflow
     - 2,035
     - 2,035
   * - routed, before the ECO (func, extracted)
     - -47.2 / -98.7
     - -47.2 / -98.7
   * - after the first ECO round (func, extracted)
     - -80.9 / -12.4
     - -83.2 / -14.1
   * - shift hold at FF after the first round
     - -47.7
     - -47.6

Every stage up to the routed database gives run 36's figures, and
detailed routing again left no violation (03:42 to 04:13). The first ECO
round (04:13 to 05:15) put in the same 6,755 delay buffers in its six
mend rounds (9,665 instances added, 4,311 moved, 33 resized) and routed
with no violation left. Its figures after the round differ from run 36's
by 2.3 ps of setup and 1.7 ps of hold; run 36's first round ran with the
ECO script of 716af62 and two later commits, run 37's with that of
360e4f1, whose later changes are meant to act from the second round on.
The difference was not traced. The worst setup paths after the round are
again those from the core logic's reset flop to carrier 7's power-word
receivers (held[21], -83.2 ps at SS).

The first round's layout, signed off in part
--------------------------------------------

The first round's database was taken through fill, the final stage and
the GDS in a clone of its own (``make top-gds TOP_ECO_ROUNDS=1
TOP_THREADS=3``, on a copy of ``build/top``), and sign-off ran on it in
part, each with its own ``--out``:

- ``--only routing`` (1,920 s): no short and no M2 spacing violation. The
  only fails were top run 35's pending rows for the M1 short and the M2
  spacing violation, which sign-off reports when nothing fails under
  them.
- ``--only slack,clocks,electrical -j 3``: func setup at SS -83.2 ps (59
  endpoints; the core logic's reset flop to carrier 7's held[21]); func
  hold at FF -14.1 ps (5 endpoints, u_regs/ctrl_en[4] to
  ctrl_window[7]'s scan input); shift hold -3.5 ps at SS, -28.1 ps at TT
  and -47.6 ps at FF (86 endpoints, lane 7's smp_power[14] to held[14]);
  axi_phase output hold in shift mode at FF -2.4 ps; clock slew at the
  register clock pins inside 60 ps; core_clk port register skew 33, 44
  and 54 of 606 over 40.7 ps at SS, TT and FF, worst coef_data[183] at
  91.7 ps; signal slew 12 pins over 0.32 ns at SS (worst 0.3213 ns).

This layout is not a finished one: the second and third ECO rounds are
what mend these.

Second ECO round
----------------

The second round (05:15 to 06:35) ran every step of 360e4f1 through a
routed round for the first time:

- two pads off the divider and one off lane 4's sample clock path;
- the port mend in two passes: re_ready[7] hung 143 um from its tap with
  its driver and two more on the way (631.2 ps estimated against a
  window of 614 to 618 ps), then hung again 95 um away in the second
  pass; coef_data[183] took three pads;
- the launch unpad (reset_open[4] to [7], five pads) and the launch
  rehang (the core logic's reset flop 62.4 ps earlier,
  u_coef_stream/beat_set 32.4 ps earlier);
- 49 pads before the lanes' core_rst_n pins;
- the path mend in three rounds (-67.6 ps estimated);
- the hold mend, 434 buffers in five rounds, two of them up the path;
- one launch pad for axi_phase (output hold -13.9 to -5.1 ps estimated,
  setup 32.0 to 14.0 ps), which then left it.

1,372 instances were added, 1,044 moved, 58 resized and 107 removed, and
the router left no violation, so the route mend had nothing to do. After
the round, on its extraction: func setup -41.7 ps at SS and hold +6.3 ps
at FF; shift hold +26.0 ps at SS and +6.3 ps at FF. core_clk's registers
came 1.8 ps earlier on the mean (582.5 ps) and axi_clk's 20.9 ps earlier
(744.8 ps). No sign-off ran on this round.

Third ECO round
---------------

The third round (from 06:35) stopped with ``[ERROR EST-0104]
inconsistent parasitics state`` at the resizer's insert_buffer, at the
first pad before a lane's core_rst_n pin (lane 6). The ECO script at
2f0df65 puts every buffer of the round in by the database's own calls,
as the path mend did already. The build folder was lost with the
machine before the round could run again, so run 37 ends here; the next
run starts again from synthesis.
