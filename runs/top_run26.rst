Top run 26: a third ECO round on run 25's second round
======================================================

Run 26 starts from top run 25's database after its second ECO round
(``build/top25/eco2.odb``; every earlier stage's database is run 25's,
linked into ``build/top26``). The stamps of the eco and eco2 stages were
taken over: what changed in ``flow/top/eco.tcl`` and
``flow/top/settings/eco.tcl`` since run 25 runs only behind settings that
the first two rounds leave off (``eco_skew``, ``eco_path_rounds``), except
that the slew mend now swaps masters and puts its buffers in through the
database (see below). The third round (``eco3``, ``flow/top/settings/eco3.tcl``)
ran at 5ccadaf with 8 threads, then fill, final and GDS. A first attempt
at 78379fd stopped in the round on 'invalid command name stronger_cell'
and is not used. After the run, bf3d1be rewrote ``buffer_loads`` on the
tree's ``add_buffer`` (the same cells and connections; its output nets now
end in ``_out`` instead of ``_net``); that version has not run in a stage.
Lane run 16's signed-off views are used, as in runs 20 to
25. Figures marked (flow) are the stage's own timing on its extracted
parasitics; sign-off figures come from ``signoff run signoff/columnar_agc.toml
--only slack,clocks,electrical -j 6 --out build/signoff/top26-timing``.

What run 25 showed, and the change for each cause
-------------------------------------------------

Read from run 25's sign-off paths and its final database
(``build/signoff/top25-timing``, ``build/top25/final.odb``):

- **The engine's captures behind the arbiter's grant, -88.9 ps.** The
  grant crossed about 256 um east to the AND-OR terms of lanes 6 and 7,
  which the placer had put beside those lanes' pins, and the term's
  output came back about 266 um west to the OR4 and the capture register.
  On the way: an AO22x2 at its strongest drive into 141 um of M6 and M7
  (176 ps, 148 ps of slew), BUFx2 and BUFx3 cells of the L flavour at 80
  to 150 ps of slew, and an AO22x1 of the R flavour. The capture registers
  were clocked 67.6 ps before the grant register, with 17 to 52 ps of
  hold at FF.
- **Lane 0's response levels, -50.1 ps.** rsp_level[3]'s last buffer drove
  lanes 0 to 2 over 178 um of M2 and 121 um of M3; lane 0's pin read
  761 ps of slew (1,102 ps on rsp_level[7]). The lane's timing view sets
  no slew limit on its inputs, so neither the flow nor sign-off flags it.
- **The stage's setup repair does little here.** It runs without buffer
  moves; a repair_timing with them, on run 25's final database with its
  extracted parasitics, crashed (signal 11) at its first move, in a pin
  swap, and again with pin swaps left out.
- **The DFE words** came out about 10 ps later routed than the second
  round's guard of 6 ps allowed for.

The third round therefore adds (``doc/plan.rst``, Setup closure):

- **Useful skew** (``skew_setup``): a register that misses setup takes
  pad buffers at its own clock pin, each reckoned at 18 ps of setup at SS
  and 12 ps of hold at FF, as many as its hold slack (to the 10 ps margin)
  and the paths that it launches allow, at most three; port registers are
  left alone.
- **A path mend** (``mend_setup_paths``): on the worst path of every
  endpoint short of setup, each cell takes the SL flavour and, over 45 ps
  of output slew, the next stronger drive of its function. A change stays
  only where the worst of its endpoints gains and the hold slack through
  the cell keeps the margin; hold repair's delay buffers are left alone. A
  gate at its strongest drive over 90 ps of slew gets a BUFx12f beside
  it, and lane input pins that end such paths with over 90 ps of slew get
  one at their centre.
- The master swaps and buffers of the path and slew mends go in through
  the database: the resizer's replace_cell and insert_buffer stopped on
  EST-0104 (inconsistent parasitics state) after a placement estimate in
  trials on run 25's second round.
- core_clk's port registers are aimed 16 ps inside the limit.

The trials that these rest on ran on run 25's ``eco2.odb`` with its
extracted parasitics: the skew and the path mend together took the flow's
slow setup from -88.9 to -50.1 ps; a version without the acceptance test
made it worse in its second round (-54.1 then -66.5 ps), which is why each
change is now timed before it stays.

The third round (flow)
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - start (run 25's eco2, re-extracted)
     - slow setup -88.9 ps; hold +6.0 ps (func FF), -7.2 ps (shift FF)
   * - port-register mend (guard 16 ps)
     - 95 pad buffers taken off late core_clk leaves, none added
   * - useful skew
     - 26 pad buffers at 21 registers (engine captures, table data)
   * - path mend round 1
     - 29 endpoints, 181 cells: 14 flavour swaps, 27 stronger drives, 17
       changes kept back, 13 buffers (3 at lane pins of rsp_level[3], [7]
       and [10]); slow setup -43.4 ps
   * - path mend rounds 2 and 3
     - 3 stronger drives and 2 buffers; -43.4 ps
   * - setup repair (sizing)
     - 2 cells resized, 4 pin swaps
   * - hold repair and mend
     - 18 hold buffers, 16 mend buffers
   * - legalization and routing
     - 74 instances added, 268 moved, 46 resized, 95 removed; 4,623 clock
       nets kept their wires, 23 routed again; 77,900 signal nets routed
       again, 0 violations left
   * - end (extracted)
     - slow setup -41.4 ps; hold +10.0 ps (func FF), +4.0 ps (shift FF)

Sign-off (slack, clocks, electrical)
------------------------------------

``build/signoff/top26-timing``:

- **func setup at SS: -41.4 ps on 8 endpoints, TNS -0.114 ns** (run 25:
  -88.9 ps on 29, TNS -0.74 ns). The report's worst paths (six of the
  eight; the report lists the worst few of each group): the engine gate's enable
  from grant[7] (-41.4 ps; OR5 and two wire buffers between the arbiter
  and the gate control), lane 7's mt_req_im[31] into capture_im[31]
  (-23.9 ps; BUFx3 and BUFx2 of the L flavour, an AO22x1 of R and a
  BUFx2 of L at 99 to 145 ps of slew, an endpoint that was not short of
  setup when the round began), grant[6] into capture_re[3] (-18.0 ps) and
  capture_im[4] (-9.6 ps, run 25's worst at -88.9 ps), gate 4's enable
  from its reset copy (-7.8 ps) and the table data enable
  tbl_data[216] (-0.5 ps). A query of the same database with sign-off's
  SS parasitics in the flow's STA session lists ten endpoints under 0:
  those six, the armed[1] and armed[0] strobe captures (-9.8 and -7.6
  ps), capture_re[23] (-7.3 ps) and gate 6's enable (-5.6 ps). Lane 0's
  response levels now have slack: rsp_level[3] +32.7 ps at 80.3 ps of
  slew (run 25: -50.1 ps at 761 ps), rsp_level[7] 109.6 ps of slew
  (1,102 ps), rsp_level[10] +48.0 ps. func setup passes at TT (worst
  +55.3 ps) and FF.
- **Hold passes in both modes at every corner**: func at FF +10.0 ps
  (a DFE word hop), shift at FF +4.3 ps (re_sos7 into armed[7]; run 25:
  -6.9 ps).
- **Slew:** 1 pin over 0.32 ns at SS, u_engine/_2601_/Y at 0.333 ns (run
  25: 2 pins).
- **core_clk port registers:** 14 of 606 over the 40.7 ps limit at SS
  (run 25: 15), 16 at TT, 20 at FF. The worst is armed[7] at 74.8 ps
  (670.2 ps against the mean of 595.4 ps), whose leaf has no pad buffers.
  In the flow's routed clock-plan table the DFE words reach 640.5 ps and
  two re_ready registers 651.4 ps, both above the mean and the limit.
  axi_clk's and the sample clocks' port registers and clock-pin slew pass.

The routed clock plan (``runs/top26_clock_plan_routed.rst``, generated by
``flow/top/check_clock_plan.tcl``): 127 misses (run 25: 218). Every gate,
lane clock pin, store and table pin is inside its window. Outside: 92 AXI
port registers (mean 659.0 ps against 714), 27 of 328 DFE words, 2 of 8
re_ready registers, 1 coefficient register, the axi_phase flop (585.3 ps
against 570 +- 10), the AXI reset catch flop, and delay-line ends 4 to 6
(579.4, 577.6 and 565.2 ps against 515 to 565).

Project checks on run 26
------------------------

- ``check-insertion`` fails: core_clk's mean is 585.4 ps over 34,219 sinks
  and the top's own registers 594.1 ps (both inside), but its skew is
  122.1 ps (553.6 to 675.7 ps) against 100; axi_clk's mean is 726.9 ps
  (inside) and its skew 130.6 ps; smp_clk4's mean is 626.2 ps against
  595 +- 30. The other sample clocks pass.
- ``check-power-sources`` passes.
- ``check-flat-timing`` (the top with its eight lanes flat, each with its
  extracted SPEF) fails. func setup at SS is -41.4 ps (TNS -0.50 ns), the
  engine gate's enable as at sign-off; run 25's flat -200.3 ps on
  rsp_level into lane 0 is gone. Hold: removal misses from the top's
  lane_rst_n registers into the lanes' power-meter reset synchronizers
  (func -46.7 ps at SS; shift -98.4 ps at SS and -62.7 ps at FF, TNS -2.16
  ns), which the lanes' timing views do not carry, and window_open[5] into
  lane 5's input window register, -0.7 ps at FF.

Not run on run 26: the physical sign-off checks (placement, macros, grid,
routing, power, IR, DRC, LVS, parasitics, corners), the whole sign-off
run and idle power. Run 26 differs from run 25 by 74 added, 268 moved and
46 resized instances and a fresh route of the signal nets.
