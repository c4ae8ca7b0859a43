Top runs 29 and 30: a sixth ECO round
=====================================

Both runs start from top run 28's database after its fifth ECO round
(``build/top28/eco5.odb``; every earlier stage's database is run 28's,
linked into ``build/top29`` and ``build/top30``). The stamps of the eco to
eco5 stages were taken over: what changed in ``flow/top/eco.tcl`` since
run 28 runs in those rounds only behind settings that they leave off,
except that on a rebuild the fifth round's half-way buffers go only to
points clear of the blocks (so a rebuild would not place the seven
buffers that the sixth round takes out). The sixth round (``eco6``,
``flow/top/settings/eco6.tcl``) ran with 8 threads, then fill, final and
GDS. Lane run 16's signed-off views are used, as in runs 20 to 28.

What run 28 showed, and the change for each cause
-------------------------------------------------

Read from run 28's sign-off (``build/signoff/top28-timing``), its final
database and a trial of the new steps on that database with its
extracted wires (placement estimates for the nets that a step changes):

- **Seven of the fifth round's eleven half-way buffers stood 14 to 30
  um off their line.** Their half-way points fell inside a lane (the
  driver in one channel, the loads in the next), and legalization moved
  them under the lane row. Three were on the worst path (grant[6] into
  capture_im[4], -52.6 ps at SS). The sixth round takes out each
  half-way buffer more than 8 um off the line between its driver and
  its loads; half-way points must now be clear of every block by 2 um,
  or the load is left alone. On the trial, the seven came out and the
  worst slack went from -52.6 to -31.0 ps.
- **The engine gate's enable, -31.0 ps**: grant[7] reached the OR5 that
  makes the enable through five buffers of the grant's fan-out tree
  (place19759, load_slew33385, a half-way buffer, wire33384,
  fanout25751), which run from 412 to 447, 421, 394 and 365 um across the
  engine, while the INVx6 at the register stands 50 um from the OR5. A
  load on a failing path below a chain of two or more buffers now moves
  to the chain's head (``retap_chain_loads``): on the trial the enable
  went from -31.0 to +8.6 ps and the paths left on the chain to +285 ps.
- **armed[7], 45.2 ps after core_clk's mean** (limit 40.7 ps), hung with
  a driver at its tap and one L-flavour pad at its clock pin. On the
  routed wires the harness read 653.8 ps, sign-off's figure. With the
  aim 8 ps inside the limit, the port mend hangs it on the driver's
  output and removes the pad (reckoned 628.7 ps).
- **Port registers aimed 16 ps inside the limit churned the clock:** on
  the trial, an engine leaf 0.7 ps past that aim lost a 35.8 ps pad and
  the table write data behind it fell to -30 ps on the estimates; the
  second pass then padded six coefficient registers back. The round aims
  8 ps inside.

Top run 29
----------

The sixth round at 94fe1ff (a first attempt at 5cc7386 stopped eight
minutes in on ``centre_of``, a procedure defined after the step that
called it; ``make ci-scripts`` now checks the order). From
``build/top29/logs/eco6.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - start (run 28's eco5, re-extracted)
     - slow setup -52.6 ps; hold +11.1 ps (func FF), -1.2 ps (shift FF)
   * - stray half-way buffers
     - 7 taken out, 4 kept (0.0 to 0.3 um off their line); slow setup
       -31.0 ps
   * - port mend, two passes
     - armed[7] hung on its driver's output, its pad removed, 594.9 ps on
       the estimate; nothing else moved
   * - unmend
     - 7 delay buffers off 7 power_sync endpoints
   * - retap
     - the engine gate's enable from -31.0 to +8.6 ps; slow setup -7.8 ps
   * - setup repair
     - 3 pin swaps; +5.2 ps on the estimate
   * - hold repair and mend
     - 24 delay buffers
   * - routing
     - 0 violations
   * - end (extracted)
     - **slow setup -114.5 ps** (grant[6] into capture_im[4]); hold +11.1
       ps (func FF), +9.6 ps (shift FF)

A query of run 29's final database with its extracted wires (the same
figures as the stage's end) gives:

- armed[7] at 624.2 ps (mean 608.6 ps, so 15.6 ps after it), setup +61.5
  ps and hold +9.7 ps at its input;
- the engine gate's enable +6.4 ps;
- 11 endpoints short of setup at SS: seven engine captures behind
  grant[6] (-114.5 to -3.3 ps), the enables of gates 4 and 6 (-6.1 and
  -3.9 ps) and held[13] of carrier 0 (-0.3 ps); no hold miss in either
  mode at FF.

The captures behind grant[6] cross the lane row three times on nets
that the stray buffers had split. Run 27 had routed those nets on M6
and M7 (u_engine/net17563: 86.6 um of M6 and 43.9 um of M7); run 29's
incremental routing of the changed nets put them on M2 to M5
(u_engine/net17563: 70.8 um of M4 and 23.7 um of M2), and the stage's
estimate of them was 120 ps short. The enables of gates 4 and 6 are
launched on the falling edge by the gates' reset copies, whose clock
roots hang behind five BUFx2 pads (21.2 to 25.9 ps each at SS in run
27's sign-off report for gate 4's copy). Run 29 was not
taken to sign-off.

Top run 30
----------

The sixth round again on run 28's ``eco5.odb``, with two more steps
(c5d6477; attempts at cb9592b, 3bdc3da and 2301f7f were stopped by hand
before routing, the last two because the launch step found no register:
it looked the registers up by the timer's names, and the timer's
startpoint is the output pin):

- after the incremental routing of the changed nets, every net is routed
  globally again with the critical 10% by wire resistance, as in the
  stage's first global routing (``eco_final_groute``);
- a register that launches a path short of setup and is the only sink
  of a leaf with pads in front sheds pads, within the setup slack at its
  inputs and the hold slack of the paths that it launches
  (``unpad_launch``); on a trial on run 29 with a margin of 100 ps it
  found the reset copies of gates 0, 1 and 4 to 7 and their five pads
  each.

From ``build/top30/logs/eco6.log``: the steps up to routing did what they
did on run 29, and the launch step took one pad off the reset copies of
gates 4, 6 and 7 (22.3, 24.0 and 22.6 ps; their enables were -7.8, -4.2
and +2.7 ps on the estimate). The stage's estimate was +5.2 ps after the
retap, and no endpoint was left for the path mend. Routed and extracted,
the stage ends at **slow setup -103.6 ps** (grant[6] into capture_im[4]
again), hold +10.9 ps (func FF) and +7.5 ps (shift FF), and 9 pins over
the slew limit in the flow's own electrical report (u_engine's response
multiplexers, 321.1 to 325.7 ps, behind the same grant[6] select).

The global routing at the end did not give the restored nets the upper
layers: it picks its critical nets by the stage's timing, in which those
nets are placement estimates and read well inside their slack.
u_engine/net17563 came out with 49.2 um of M4 and 43.3 um of M2, and the
AO22's buffered output (eco_path_mend_0_net) with 80.9 um of M2. The path
runs from the arbiter (x about 410 um) east to the multiplexer in the
channel between lanes 6 and 7 (x 624 um) and back west to the capture
logic (its last buffer at x 394 um), about 450 um of wire.

Sign-off on run 30 (slack, clocks, electrical)
----------------------------------------------

``signoff run signoff/columnar_agc.toml --only slack,clocks,electrical -j 6
--out build/signoff/top30-timing``:

- **func setup at SS: -103.6 ps on 7 of 21,720 endpoints, TNS -0.34 ns**,
  all captures behind grant[6] (capture_im[4], capture_re[23] -62.7 ps,
  capture_re[3] -57.6 ps, capture_im[24] -43.2 ps, capture_im[20] -35.1
  ps, capture_im[10] -21.5 ps, capture_re[9] -13.1 ps), as in the flow's
  figure. The engine gate's enable
  and the enables of gates 4 and 6 pass. func setup passes at TT and FF.
- **Hold passes in both modes at every corner** (func +10.9 ps and shift
  +7.5 ps at FF), as on run 26; re_sos7 into armed[7], which missed on
  runs 27 and 28, passes.
- **Strobes:** lane 1 +29.5 ps, 0.5 ps short of the 30 ps target; lanes
  0, 2 and 3 +31.6 to +35.7 ps, lanes 4 to 7 +61.0 ps and above.
- **Electrical:** slew over 0.32 ns on 1 pin at SS (wire33129/A, 0.3215
  ns) and 8 at FF (the engine's response multiplexers, up to 0.3257 ns at
  u_engine/_3508_/B2), in func and shift: the grant[6] select across the
  lane row, on the same restored nets. The flow's own report read 9.
- **Clocks: every port register inside the limit at every corner**, for
  the first time (worst 29.5 ps after core_clk's mean at SS,
  coef_data[152]; 30.9 ps at TT and 35.1 ps at FF, re_ready[5]); armed[7]
  is inside. One clock pin is over the slew limit: armed[7]'s, 75.9 ps at
  TT against 60, since its tap's BUFx6f driver now drives the 146 um of
  M6 and M7 straight into the clock pin, without the pad that stood at
  the register (run 28: the pad's output read under the limit).

Project checks on run 30
------------------------

- ``check-flat-timing`` (9e9b352, which states the lane's own reset
  exceptions for each lane in func mode) fails: func setup -103.6 ps at
  SS (the engine's captures, as at sign-off) with rsp_level[9] into lane
  0 at -45.4 ps; func hold passes (+23.8 ps at SS, +5.8 ps at FF; on run
  27 without the exceptions the removal misses read -47.6 ps at SS);
  shift hold misses by 97.9 ps at SS and 62.6 ps at FF, on the removal
  from lane_rst_n into the power meters' reset synchronizers, which the
  lane's shift constraints time and its functional views do not carry.
- ``check-insertion`` fails on the same 4 misses as run 27: core_clk's
  mean 586.7 ps and axi_clk's 726.4 ps are inside, the top's own data
  registers are at 607.6 ps (595 +- 10), the skews are 128.8 ps
  (core_clk) and 128.2 ps (axi_clk) against 100, and smp_clk4's mean is
  628.8 ps (595 +- 30).
- The routed clock plan (``runs/top30_clock_plan_routed.rst``, generated
  by ``flow/top/check_clock_plan.tcl``): 341 misses (run 27: 320): 204
  coefficient, 101 AXI, 14 DFE, 13 sample (smp_clk4) and 2 re_ready port
  registers, table pin 1, coef_ready, the AXI reset catch flop, the
  axi_phase flop, lane pin 0 and delay-line ends 4 and 5.
- Picture: ``runs/top30_routed.png`` (``flow/top/image.tcl`` on
  ``build/top30/final.odb``).

Not run on runs 29 and 30: the physical sign-off checks, the whole
sign-off run and idle power.

What is left, and the next step
-------------------------------

The sixth round's own changes did what they were for: the engine gate's
enable, the enables of gates 4 and 6, armed[7]'s place at the mean and
its hold all pass on run 30. What fails comes from taking the stray
buffers out of nets that cross the lane row: the nets come back whole,
are timed on placement estimates that read them about 110 ps better than
routed, and the global routing, which picks its critical nets by those
estimates, leaves them on M2 to M5. Rebuilding the fifth round on run
27's database with the half-way points kept clear of the blocks (a
rebuild now does that) never splits those nets, so they keep the layers
that the stage's first global routing gives them by their routed
wires; the sixth round then runs on that. That rebuild (top run 31:
eco5 and eco6 from run 27's ``eco4.odb``, 6 threads) was started at the
end of this work and has not been read.
