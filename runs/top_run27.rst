Top runs 27 and 28: a fourth and a fifth ECO round
==================================================

Run 27 starts from top run 26's database after its third ECO round
(``build/top26/eco3.odb``; every earlier stage's database is run 26's,
linked into ``build/top27``). The stamps of the eco, eco2 and eco3 stages
were taken over: what changed in ``flow/top/eco.tcl`` since run 26 runs in
those rounds only behind settings that they leave off, except that on a
rebuild their slew mend also reads drivers over the limit on their own
outputs, and the second and third rounds estimate the changed clock nets
once more right after the port mend. The fourth
round (``eco4``, ``flow/top/settings/eco4.tcl``) ran at 59ed87e with 8
threads, then fill, final and GDS. Lane run 16's signed-off views are
used, as in runs 20 to 26.

What run 26 showed, and the change for each cause
-------------------------------------------------

Read from run 26's sign-off (``build/signoff/top26-timing``) and from a
query of its final database with sign-off's SS and FF parasitics:

- **armed[7] 74.8 ps after core_clk's mean** (the limit is 40.7 ps), on a
  leaf with no pad in front, so the port mend could not move it. Its
  setup slack from re_sos7 was 27.1 ps, its hold slack 116 ps at SS. The
  round hangs such a register higher up its own chain of clock buffers.
- **DFE words up to 45.3 ps after the mean** behind one L-flavour pad
  each; the third round had reckoned them 27 to 32 ps after it and left
  the pads, as the words' setup slack was 20 to 32 ps then. At run 26's
  end their setup slack was 100 to 140 ps, so the port mend can take the
  pads off; it now runs twice, the second pass on the wires estimated
  after the first.
- **The engine gate's enable, -41.4 ps**, is checked against the gate's
  clock pin, which the routed tree put at 339.5 ps against the plan's 355
  ps (330 to 380). One BUFx2_ASAP7_75t_SL at the gate's clock pin put it
  at 358.9 ps in a trial on run 26's third-round database: the enable
  went to -23.9 ps, lane 7's request into capture_im[31] from -23.9 to
  -7.7 ps and grant[6] into capture_re[3] from -18.0 to -1.7 ps.
- **The slew miss at u_engine/_2601_/Y** (0.333 ns, an INVx1 that drives
  mt_rsp_valid[4] to lane 4) was never mended: the slew mend read only
  input pins from the report, and this pin is a driver's output.

The fourth round
----------------

Attempts. The stage stopped five times with signal 11 in the timer's
required-time search, at the first path search after the unmend:

#. b6fe547: the gate pad after the unmend, trying each flavour of the pad
   by master swaps;
#. aab279d: one pad of a set master, no swaps;
#. 86e775b: as 2, without the faster clock pads of the port mend;
#. 7db164d: as 3, with the timer on one thread after the gate pad;
#. 0ae875f: without any gate pad.

Trials of the same steps in sessions of their own (run 26's eco3 database
with its extracted wires; 4 and 8 threads; with and without incremental
global routing) passed, and so did a trial of the stage with the gate pad
before the port mend and a path search right after it. That trial
stopped later, in the useful-skew step, on the name of a pad that the
third round had put at tbl_data[212]; pad names now take the next free
number. The cause of the crash is not known. The attempt that ran is the
sixth (59ed87e), with the gate pad first.

The fourth round (flow)
-----------------------

From ``build/top27/logs/eco4.log`` and the stage's reports. Figures
before routing are on the extracted wires of run 26, with the nets that
the round changed estimated from placement.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - start (run 26's eco3, re-extracted)
     - slow setup -41.4 ps; hold +10.0 ps (func FF), +4.2 ps (shift FF)
   * - gate pad
     - BUFx2_ASAP7_75t_SL at the engine gate's clock pin: 339.5 to
       358.9 ps, its enable -41.4 to -23.9 ps; core_clk's register mean
       from 595.2 to 607.4 ps, as most of its registers are behind that
       gate
   * - port mend, two passes
     - armed[7] hung on clk_tree_clk_free7_root_out_4_1_out, 141 um from
       the buffer beside which it taps that net; coef_data[111], [189]
       and [203] hung one level higher; 14 pads taken off late leaves,
       one added at armed[2]
   * - unmend
     - 7 delay buffers off 6 endpoints, 2 of them in front of armed[7]
   * - useful skew
     - 18 pads at 18 registers
   * - path mend, three rounds
     - 13 flavour swaps, 13 stronger drives, 1 lane-pin buffer; slow
       setup -28.2 ps
   * - setup repair (sizing)
     - 64 cells resized, 4 pin swaps; on the placement estimates of the
       changed nets the stage then read -55.1 ps (armed[0]), which the
       extracted wires after routing did not bear out
   * - slew mend
     - u_engine/_2601_ sized up; no pin over the limit left
   * - hold repair and mend
     - 58 delay buffers
   * - legalization and routing
     - 114 instances added, 452 moved, 89 resized, 22 removed; 4,638
       clock nets kept their wires, 19 routed again; 77,499 signal nets
       routed again, 0 violations left
   * - end (extracted)
     - slow setup -22.1 ps (tbl_data[219] from tbl_done); hold -16.2 ps
       (func FF) and -42.1 ps (shift FF), both re_sos7 into armed[7]

Sign-off (slack, clocks, electrical)
------------------------------------

``signoff run signoff/columnar_agc.toml --only slack,clocks,electrical -j 6
--out build/signoff/top27-timing``:

- **func setup at SS: -22.1 ps on 15 endpoints, TNS -0.093 ns** (run 26:
  -41.4 ps on 8). The table data enables from tbl_done (tbl_data[219]
  -22.1 ps, [218] -21.2 ps and three more): tbl_done is behind the engine
  gate, so the gate pad launches it 19 ps later, and its path crosses
  72 ps of wire from a BUFx16f into an INVx5 at 216 ps of slew. The
  engine gate's enable from grant[7] is -21.3 ps (run 26: -41.4 ps),
  gate 4's and gate 6's enables from their reset copies -5.6 and -2.6
  ps, grant[0] into lane 0 -0.7 ps. Lane 7's request into
  capture_im[31] and the captures behind grant[6] now pass.
- **Hold: re_sos7 into armed[7] misses**, -22.6 ps in func at FF, -9.2
  ps in shift at TT and -37.8 ps in shift at FF (with two table-write
  hops at -1.0 and -0.9 ps). Hung 141 um from its tap on a bare wire,
  armed[7]'s clock pin read 61.5 ps of wire and 185 ps of slew at FF,
  so it is clocked late again, and the unmend had taken its two delay
  buffers off on the estimated arrival. Every other hold path passes.
- **Electrical passes**: the slew miss at u_engine/_2601_/Y is gone, and
  no pin is over a limit at any corner (run 28 has one pin over again,
  below).
- **Strobes:** +30.4 ps (lane 1) to the gates of lanes 0 to 3, above that
  for lanes 4 to 7.
- func setup passes at TT (+65.6 ps) and FF.
- **Clocks: armed[7] alone.** It is 60.4 ps after core_clk's mean at SS
  (669.0 against 608.7 ps; 70.2 ps at TT, 77.0 ps at FF), the only one
  of 606 port registers over the 40.7 ps limit (run 26: 14), and its
  clock pin reads 186.1 ps of slew at TT against 60 (run 26: clock-pin
  slew passed). The DFE words and re_ready registers are inside. The
  mean moved from 595.4 to 608.7 ps with the gate pad.

The fifth round (run 28) hangs armed[7] higher again with a BUFx6f
driver at its tap, and gives the loads at the far end of long wires on
failing paths a buffer half way along.

The routed clock plan (``runs/top27_clock_plan_routed.rst``, generated by
``flow/top/check_clock_plan.tcl``): 320 misses (run 26: 127). Gate 8 is
at 360.9 ps (plan 355); behind it, table pin 1 is at 578.5 ps against
530 to 570 and 204 of the 261 coefficient port registers lie after their
window of 565 to 625 ps (mean 626.6 ps), as does coef_ready. Lane pin 0
is at 449.4 ps, 0.6 ps before its window. Still outside as on run 26:
92 AXI port registers, the AXI reset catch flop, the axi_phase flop,
delay-line ends 4 to 6, 14 DFE words and 2 re_ready registers. The plan's
port-register windows sit about the planned 595 ps, not about the
measured mean that sign-off uses (608.7 ps on run 27).

Project checks on run 27
------------------------

- ``check-insertion`` fails on 4 misses: core_clk's mean is 586.8 ps
  over 34,219 sinks and axi_clk's 725.8 ps (both inside), but the top's
  own data registers sit at 607.5 ps against 595 +- 10 ps (behind the
  engine gate's new pad), core_clk's skew is 127.6 ps and axi_clk's
  128.1 ps against 100, and smp_clk4's mean is 625.6 ps against 595 +-
  30. On runs 26 and 27 the check had also stopped with an error, since
  its register list left out falling-edge flops and so missed the gates'
  reset copies (reset_open[0] to [8]); run 26's record gave its misses
  but not that error. The figures above are from the corrected check
  (9d3cbd3).

- ``check-flat-timing`` (the top with its eight lanes flat, each with its
  extracted SPEF; 9d3cbd3's check-insertion fix does not touch it) fails.
  func setup at SS is -43.1 ps (TNS -0.82 ns), on the engine's response
  levels into lane 0 (rsp_level[9] into u_lane0/u_loops/rsp_level_q[9];
  rsp_level[1] -39.7 ps, rsp_tag[2] -37.5 ps), which sign-off, timing the
  lane by its Liberty view, passes: the engine launches them 19 ps later
  behind the gate pad, and the view and the flat lane differ on them.
  func hold: the removal misses from lane_rst_n into the lanes' power-meter
  reset synchronizers (-47.6 ps at SS, -98.5 ps in shift at SS) as on
  run 26, and re_sos7 into armed[7], -24.0 ps at FF.

Not run on run 27: the physical sign-off checks, the whole sign-off run
and idle power.

Top run 28: a fifth round on run 27
-----------------------------------

Run 28 starts from run 27's ``eco4.odb`` (earlier stages linked from run
27) and runs a fifth round (``eco5``, ``flow/top/settings/eco5.tcl``) at
9e25a52 with 8 threads, then fill, final and GDS. Its changes, each from
a path of run 27:

- a register hung far from its tap gets a BUFx6f_ASAP7_75t_SL driver at
  the tap, for the wire to the register (armed[7]: 61.5 ps of wire and
  185 ps of slew at its clock pin at FF on run 27);
- loads at the far end of a long wire on a path short of setup, over 90
  ps of slew where their driver's own output is under 45 ps, take a
  buffer half way between driver and loads (tbl_data[219]: 216 ps of
  slew at an INVx5 fed over 72 ps of wire by a BUFx16f).

The fifth round (flow), from ``build/top28/logs/eco5.log``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - start (run 27's eco4, re-extracted)
     - slow setup -22.1 ps
   * - port mend
     - armed[7] 35.8 ps late at 669.0 ps, hung on
       clk_tree_clk_free7_root_out_4_0_out with a driver at the tap 140
       um away and one pad; 590.9 ps on the estimated wires
   * - unmend, useful skew
     - 12 delay buffers off 12 endpoints; 19 pads at 19 registers
   * - path mend, two rounds (the second changed nothing)
     - 8 flavour swaps, 8 stronger drives, 11 buffers half way along
       long wires; slow setup -5.6 ps on the placement estimates of the
       changed nets (a trial of one round on run 27's database read
       tbl_data[219] at +123.8 ps and the engine gate's enable at +5.2
       ps)
   * - setup repair, hold repair and mend
     - slow setup +1.0 ps on the estimates; 78 hold delay buffers
   * - legalization and routing
     - 157 instances added, 301 moved, 16 resized, 12 removed; 78,012
       signal nets routed again, 0 violations left
   * - end (extracted)
     - slow setup -52.6 ps (grant[6] into capture_im[4]; capture_re[3]
       -50.9 ps, capture_re[23] -40.1 ps, the engine gate's enable -31.0
       ps); the table data enables pass; hold -1.2 ps in shift at FF
       (armed[7]); slew over the limit at u_gate_ctrl/place16494/A (333.8
       ps)

The routed result is worse than the estimate by about 55 ps on the
engine's captures. Read from run 28's ECO database: several of the
half-way buffers stand 15 to 30 um off the line from their driver to
their loads (eco_wire_mend_8 at y = 155.0 um with driver and load at
y = 184.9 and 184.7 um; eco_wire_mend_6, _7, _9 and _10 alike). Their
drivers and loads stand in the channels between the lanes, so the
midpoint likely fell on a lane, where no cell can stand, and
legalization moved the buffer to the nearest free row; the wires then
make detours that the estimate did not see. Where such a buffer may
stand is the next thing to settle in this mend.

Code since the runs
-------------------

- 9e25a52, which run 28 ran, also changes the fourth round on a rebuild:
  its re-hang of armed[7] would now get a driver at the tap.
- 65f8d4d puts the three places that take a buffer out and put its loads
  back on its input (the port mend's pad removal, the settling of a hung
  register, a gate pad that lands past its plan) into one procedure,
  ``remove_buffer``, with the same cells and connections; it has not run
  in a stage.

Run 28 at sign-off
~~~~~~~~~~~~~~~~~~

``signoff run signoff/columnar_agc.toml --only slack,clocks,electrical -j 8
--out build/signoff/top28-timing``:

- **func setup at SS: -52.6 ps on 15 endpoints, TNS -0.29 ns**: grant[6]
  into capture_im[4] (-52.6 ps), capture_re[3] (-50.9 ps), capture_re[23]
  (-40.1 ps) and capture_im[24] (-26.2 ps), and the engine gate's enable
  from grant[7] (-31.0 ps). The worst path runs through eco_wire_mend_7,
  _10 and _9, three of the half-way buffers that stand off their line.
  The table data enables, run 27's worst, now pass.
- **Hold:** one miss, re_sos7 into armed[7] in shift at FF, -1.5 ps (run
  27: -37.8 ps); func hold passes at every corner (+11.1 ps at FF). func
  setup passes at TT (+67.0 ps) and FF.
- **Electrical:** one pin over the slew limit at SS, u_gate_ctrl/place16494/A
  at 0.334 ns against 0.32, in func and shift.
- **Clocks:** armed[7] is still the one port register over the limit,
  by less: 45.2 ps after core_clk's mean at SS (653.8 against 608.6 ps;
  47.5 ps at TT, 49.3 ps at FF; run 27: 60.4 ps), and its clock-pin
  slew now passes behind the driver at its tap.
