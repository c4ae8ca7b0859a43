Lane run 18 and top run 34: three functional faults mended
==========================================================

Three faults were found in the RTL after the freeze, and mended in one
change (ba63143):

- A burst whose last RE came in the cycle in which a ``CTRL<k>`` write
  closed the window was abandoned. The gate control registered the window
  for the lane once (``window_open <= ctrl_en & ctrl_window``), while
  re_ready and the arming followed the write one register later, and the
  lane registers the window once more beside the RE. So the lane paired
  the RE of the cycle before the write took effect with a closed window.
  ``window_open`` now takes the window from ``window_q``, its second
  register. EN keeps its one register, since the lane counts an RE without
  looking at re_ready and must see EN fall a cycle before re_ready does.
- The core reset's release cleared the AXI divider at release edge 4.
  Where the divider was already low in the cycle before that edge,
  ``axi_phase`` was 0 there and announced a rising edge of axi_clk that
  the clear suppressed, so a master built as the integration notes say
  counted a handshake that the slave never saw. The release now sets the
  divider and its port copy. That can stretch a high phase by one
  core_clk cycle, which no rising-edge register sees, and never
  suppresses an announced rise.
- The power meter's reset reached the smp_clk domain through a catch flop
  and two plain flops, so it asserted only at the second smp_clk edge
  after the lane's reset fell, up to about 20 core_clk cycles later at
  122.88 MHz, and with no bound at slower or stopped sample clocks. A
  window published in between reached the top's receivers after their
  clear, and ``STAT_POWER<k>`` read the old window's word after a
  4-cycle core reset. ``reset_sync`` takes ``ASSERT_ASYNC``, set only in
  the meter, which clears all three flops with the reset; the release
  still takes the third smp_clk edge. A longer minimum reset would not
  mend it, because the sample clocks have no lower frequency bound.

Tests
-----

Each fault has a test in the bench (dbfa89b, 1cf8534). On the RTL before
the change (9b512dd), with the bench's own check of ``axi_phase`` at the
release taken out so that every run gets past the first release, each
fails on its cause:

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - Before the change (9b512dd)
   * - ``+test=window_close``
     - the last RE from 2 cycles before to 3 cycles after the cycle in
       which a WINDOW or EN clear takes effect, strobes around window
       openings, and AXI resets across eight last REs
     - ``[9323] window_close: carrier 4, CTRL 1, 1 symbols, last RE at
       E+2, completes``, then ``ERROR: read of 0224 gave 00010000, expected
       00000001``
   * - ``+test=axi``, last section
     - 48 core resets of 4 to 6 cycles across back-to-back register
       reads and writes, by a master that takes its edges from
       ``axi_phase``; at least 10 handshakes at release edge 4
     - ``[6450] AXI handshake at core reset release edge 4``, then
       ``ERROR: s_axi_rvalid without an accepted read``
   * - ``+test=power_reset``
     - three 4-cycle core resets just after the end of a power window,
       with every carrier's samples before the first new window at a
       level of their own
     - ``ERROR: read of 0134 gave 00089544, expected 00000000``

With the check in, every run on the old RTL stops at the first release
(``axi_phase is not 1 in the cycle after core reset release edge 4``).
On ba63143 all twelve runs pass. The sample level before the first window
was added after the first mutant run, in which a catch flop stuck at 1 in
the meter's synchronizer survived; that mutant is now caught
(``[61870] ERROR: read of 02f4 gave 00016705, expected 00015f90``).

The first whole lane sign-off run on the new bench failed gate-level
simulation in every run with flops starting at 1: the bench's port
monitor took the end of its first cycle as an axi_clk edge from its own
initial phase, counted one AXI reset edge too many at power-up, and
expected the AXI outputs low one edge early. The monitor now counts from
its first sampled cycle (1cf8534); the twelve runs then passed on the
lane's synthesized netlist, with flops starting at 1 and at random values.

Lane run 18
-----------

``make lane`` (4 threads) at ba63143 took 60 minutes from synthesis to
the views (15:08 to 16:08 UTC): 36,810 cells after synthesis, 0 router
violations, the flow's final slow setup +11.4 ps and fast hold +6.7 ps.
The three flops of the meter's synchronizer stay out of the scan chains,
as before.

``signoff run signoff/agc_lane.toml -j 4 --record --out
build/signoff/lane18`` with the bench of 1cf8534: **SIGNOFF PASS** (27
passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults,
and record, whose figures the run wrote to runs/signoff.csv). The
reset crossing entry names all three flops of the synchronizer, and
crossings passes with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane run 17
     - Lane run 18
   * - setup slack (SS)
     - +5.0 ps
     - +14.9 ps
   * - hold slack
     - +3.8 ps
     - +4.4 ps
   * - recovery (core_rst_n into the catch flop, SS)
     - +233.6 ps
     - +258.6 ps
   * - cell area
     - 5,120.8 um2
     - 5,114.2 um2
   * - wire length
     - 162,570 um
     - 161,850 um
   * - power
     - 7.953 mW
     - 7.957 mW
   * - coverage, lines and branches
     - 99.5%, 98.2%
     - 99.5%, 98.2%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20

The first attempt of this run, started while the power_reset case was
being changed, failed bench, coverage and mutants on a half-written case
file, and gate-level simulation on the monitor's first edge (above).

Top run 34
----------

Top run 34 is built on the same RTL in one pass, from synthesis to GDS.
``make top TOP_BUILD=build/top34 TOP_THREADS=8`` ran from a clone at
ba63143 with ``TOP_LANE_VIEWS=build/lane17/views`` (lane run 17's views,
since lane run 18 was built beside it) through the first ECO round (15:08
to 18:43 UTC). The make was then stopped as it began the second round, and
``make top TOP_ECO_ROUNDS=1 TOP_LANE_GDS=build/lane/final.gds`` at 928e020
took fill, the final stage and the GDS from the first round's database,
with lane run 18's layout in the GDS. The two runs' lane views have the
same pins and outline, and their arcs differ by up to 38.2 ps at the slow
corner (cfg_start_ok, core_rst_n, re_sos) and 27.9 ps at the fast corner,
from a comparison of the Liberty files; sign-off times the top with lane
run 18's views.

The flow's own timing, slow setup and fast hold in ps, from its logs
(``build/top34/logs``) beside top runs 33 and 33b:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 33
     - Top run 33b
     - Top run 34
   * - after the tree
     - -174.5 / -94.7
     - -112.3 / -94.9
     - -21.8 / -7.6
   * - global routes, after repair
     - -127.6 / -87.7
     - -142.0 / -95.9
     - -103.8 / -66.7
   * - first global routing pass, overflow
     - 2,198
     - 2,241
     - 2,641
   * - routed, before the ECO (func, extracted)
     - -86.0 / -56.5
     - -73.6 / -70.2
     - -34.6 / -86.7
   * - shift hold at FF before the ECO
     - -99.5
     - -97.6
     - -133.8
   * - after the first ECO round (func)
     - not run to the end
     - -47.6 / -45.3
     - -33.3 / +7.9
   * - shift hold at FF after the first round
     - not run to the end
     - -64.3
     - -37.6
   * - final stage (its own extraction, several corners loaded)
     - not run
     - not run
     - -66.2 / -99.7

Routed before the ECO, run 34's worst path is grant[6] into the engine
gate's enable (-34.6 ps), then gate 6's enable from its reset copy
(-27.7 ps) and tbl_req into the table write data (-25.3 ps). The first
round's hold repair and mend put in 6,856 delay buffers at hold endpoints
(run 33b: 7,588), and its router left one M2 spacing violation, at lane
2's pin lane_cfg[545] (``build/top34/reports/eco.drc.rpt``). After the
round, the worst paths are carrier 1's power-word receivers behind
lane_rst_n[7] (-33.3 ps; synthesis serves the top's core logic reset
from that flop, whose twin core_logic_rst_n it merged) and gate 6's enable
from its reset copy (-33.1 ps); shift hold at FF misses on lane 3's power
word into its receivers (-37.6 ps). The final stage reads the table
write data into tbl_data at -99.7 ps of fast hold, which the ECO's scenes
(one corner each) read as met; sign-off below times one corner at a time.

Sign-off
--------

``signoff run signoff/columnar_agc.toml --only
slack,clocks,electrical,placement,goals,record -j 6 --out
build/signoff/top34-timing`` on the final database, with lane run 18's
views, and ``--only routing`` and ``--only crossings`` in folders of their
own (``top34-routing``, ``top34-crossings``):

.. code-block:: text

   OPEN  slack        36 of 39 items passed
           fail setup/func/SS: -0.033316 ns, u_clock_reset/lane_rst_n[7]$_DFF_P_/QN to
                gen_carrier[1].u_power_sync/held[4]$_SDFFE_PN0P_/D; 87 of 21720 endpoints miss, by 1.295 ns in all
           fail hold/shift/FF: -0.035725 ns, u_lane3/smp_power[18] to
                gen_carrier[3].u_power_sync/held[18]$_SDFFE_PN0P_/D; 18 of 21738 endpoints miss
           fail output_hold/shift/FF: -0.006039 ns, u_clock_reset/axi_phase$_SDFF_PP1_/QN to axi_phase
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 8 pins over; worst clk_tree_clk_free3_root_out_8_far15_1/A 0.3398 ns (at most 0.32)
           (the same 8 pins at TT and FF, and in shift)
   PASS  placement    4 of 4 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M2: 1, inst:u_lane2 and lane_cfg[545] at 190.074 272.385 um
   PASS  crossings    8 of 8 items passed
   FAIL  clocks       34 of 37 items passed
           fail port_skew/func/SS/core_clk: 0.081979 ns (at most 0.04069), u_gate_ctrl/armed[7]$_SDFF_PN0_/CLK at 0.6799,
                mean 0.5979; 69 of 606 port registers over
           (49 at TT and 57 at FF, armed[7] worst at each)
   OPEN  record       runs/signoff.csv has no row for columnar_agc
   goals: die_area_um2 211,870 (at most 213,000) passes; its bench figures are not measured in a run without the bench

Func hold passes at every corner, and func setup passes at TT and FF.
Clock slew at the registers and the clock trees pass; core_clk's port
registers do not, with armed[7] at the far end of the gate control's
strobe row again (top runs 27 and 28 missed on it too).
Every strobe keeps its 30 ps: lane 2's is the worst at +38.9 ps, and the
report lists five of the eight. The eight pins over the slew limit are the
far buffers on one net of the free clock tree of gate 3. The crossings
check passes with the static entry for the lanes' saturation counts
narrowed to bits 12 to 15, so bits 0 to 11 need no entry.

Project checks on the final database
------------------------------------

``make check-insertion check-flat-timing CHECKS_BUILD=build/checks34``
with lane run 18:

- Insertion: core_clk mean 589.2 ps and the top's own data registers
  596.7 ps pass. Core_clk skew is 114.7 ps against 100, and axi_clk's mean
  775.4 ps against 714 +- 30 (the divider's clock pin at 132.4 ps), with
  skew 97.5 ps. Sample clocks 4 and 6 come at 637.1 and 629.8 ps against
  595 +- 30.
- The routed clock plan (``make top``'s last step, which stops ``make top``
  on its misses): 344 misses, 321 of them DFE port registers, then 8
  re_ready, 4 smp_clk5 sample and 3 AXI port registers, the AXI reset flop,
  store pins 4 to 7 (573.5 to 582.0 ps against 530 to 570), table pin 1
  (579.0 ps) and delay-line ends 4 and 6 (596.8 and 584.7 ps against 515
  to 565).
- Flat timing of the top with its lanes: func setup -38.8 ps at SS (the
  engine's rsp_tag[3] into lane 0), func hold +21.8 ps at SS and +0.4 ps
  at FF. Shift hold misses by 95.7 ps at SS and 59.7 ps at FF, on the
  removal from lane_rst_n[0] into lane 0's power-meter synchronizer, which
  is now cleared by the reset in all three flops. The lanes' functional
  views do not carry that check, and the seventh ECO round, which pads the
  lanes' core_rst_n pins for it, did not run on this layout.

What was not run
----------------

- ECO rounds two to eight, and so none of the useful skew, port-register
  and path mends of the later rounds.
- The top's whole sign-off run: bench, coverage and mutants ran on the RTL
  in the lane's run and in ``make ci``, but the top's gate-level
  simulation, equivalence, DRC, LVS, grid, power and IR drop have not run
  on this RTL and layout.
- The four-state check, scan shift simulation and idle power on this RTL.
- The setting of the seventh ECO round's lane reset pads was not measured
  again for the new synchronizer.
