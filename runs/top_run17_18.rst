Top runs 17 and 18: long wires, hold in every scene, and the DFE relay
=======================================================================

Top run 15 met the clock plan at its gates but left sign-off's func setup at
-188.6 ps, hold at -56.6 ps (FF) and shift hold at -122.9 ps. Runs 17 and 18
were built on lane run 16's signed-off views (copied to
``build/lane16bviews``) from checkouts of the commits named, run 17 with 8
threads and run 18 with 7.

Cause: repeaters too far apart for the routed wires
---------------------------------------------------

Run 15's cross-die nets had repeaters 120 to 175 um apart. The placement
estimate (32 ohm and 0.17 fF per um) met them, but on the global routes a
174 um segment into the output bank took 229 ps, and the worst setup path at
global routing read -312.9 ps against +2.1 ps at placement.

Run 17 buffers every signal wire longer than 100 um at placement, in the
tree stage and in the test-enable fan-out stage (repair_design inserted
3,379, 653 and 515 buffers there). It also builds the AXI registers 45 ps
earlier for their measured routing lag. With the limit also on the global
routes' repair, repair_design had not ended its first pass over 70,960
nets after 25 minutes, so that one was dropped and the stage run again.
Its stages to the scan clock's tree ran at commit d071c37. Global routing,
routing and the ECO ran by hand from that checkout, with the global
routes' repair as in commit 56f711c and ``flow/common/open.tcl`` as in
b3f593c.

.. list-table::
   :header-rows: 1

   * - Global routes, before repair
     - Run 15
     - Run 17
     - Run 17 with resistance-aware layers (trial)
   * - setup WNS
     - -312.9
     - -218.2
     - -218.0
   * - setup TNS (ns)
     - -87.5
     - -70.4
     - -67.8

In the trial (``build/grtx``, 2 threads, run 17's tree) the worst 10% of
nets took their layers by resistance, and the AXI read and arbiter paths left
the worst list. Run 18 uses it.

Run 17's clock, extracted
-------------------------

Before the ECO, every gate (438.3 to 453.7 ps against 410 to 460) and lane
clock pin (471.5 to 486.9 ps against 450 to 500) lay inside its window, the
ninth gate at 353.1 ps (330 to 380), the sampled core_clk registers at
594.3 ps and the axi_clk registers at 729.9 ps (mean of early and late,
every 16th register). The ECO, which now holds the clock's cells, moved
them by 0.6 to 1.5 ps (run 15: 16 ps).

``scripts/check_insertion.tcl`` on run 17's final database
(``build/checks_top17``): core_clk mean 596.5 ps, the top's own registers
593.5 ps, axi_clk 727.8 ps, smp_clk0 to 7 590.5 to 628.0 ps (smp_clk4 a
miss by 3 ps). Skew misses: core_clk 180.0 ps (latest 748.7 ps) and
axi_clk 119.9 ps. The clock plan check counts 242 misses: SRAM clock pins
of stores 3 to 7 and table 1 at 571.8 to 583.0 ps (window 530 to 570),
delay-line ends 1, 2, 4 and 6 at 566.6 to 584.2 ps (515 to 565), 79 AXI,
56 coefficient and 96 sample port registers and the axi_phase flop. The
store branches and delay lines route 20 to 30 ps later than built, like the
register trees before them, and get no lag yet.

Run 17's timing
---------------

The ECO timed func and shift at both corners in scenes of their own (its
first run) and reported:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before / after the ECO
     - Hold WNS before / after the ECO
   * - func slow
     - -272.2 / -221.4
     - -106.1 / -40.2
   * - func fast
     - -57.7 / -57.1
     - -150.7 / -100.8
   * - shift slow
     - +3,149.1 / +3,168.5
     - -113.4 / -56.0
   * - shift fast
     - +3,676.1 / +3,694.7
     - -150.7 / -126.7

The setup misses after the ECO are the gate reset copies into their gates'
enables (-221.4 ps), the engine's request multiplexer (-136.5 ps), lane 0's
DFE word into the output bank (-99.8 ps), lane 0's status into the AXI
picks (-47.0 ps) and the strobes (-10.8 to -38.5 ps). The DFE crossing,
about 700 um, took 711 ps on eleven SLVT repeaters, about 1 ps per um
routed, which is more than the cycle leaves it. Hold repair stopped on
1,402 endpoints (RSZ-0064); the worst are scan hops from the engine into
the gate control's force registers and AXI-to-core paths in shift mode.

Sign-off's slack, clocks and electrical checks on run 17
(``build/signoff/top17-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 17
   * - func setup, SS
     - -188.6 ps, 395 endpoints
     - -221.4 ps, 311 endpoints (reset copy 4 into its gate)
   * - func hold, SS / TT / FF
     - -41.8 / - / -56.6 ps
     - -40.2 / -64.4 / -100.8 ps
   * - shift hold, SS / TT / FF
     - -122.9 / - / -97.1 ps
     - -56.0 / -95.9 / -126.7 ps
   * - slew over 0.32 ns, SS
     - 177 pins, worst 0.525 ns
     - 57 pins, worst 0.361 ns
   * - port registers off their mean, core_clk, SS / FF
     - 36.9 / 42.9 ps
     - 93.9 / 85.1 ps (``u_gate_ctrl/armed[3]``, 15 of 606)
   * - clock-pin slew, TT
     - 157.6 ps, 6 pins
     - 100.1 ps, 8 pins

The worst hold misses are scan hops from the engine into the gate
control's force registers and, in shift mode, AXI registers into the
gate control (``gate_force`` into ``force_q``, ``tbl_req`` into
``tbl_req_q``): their launch and capture hang on different trees. The
port-register miss is the gate control's ``armed`` registers, on the
late leaves of the trees of the ungated flops.

Run 18
------

Run 18 ran placement at commit 6e0d33f, the tree stage at d9384b6 and
global routing onward, the ECO included, at b3f593c. It adds:

- the gate reset copies clocked 100 ps after their gate, which put them at
  531.5 to 534.5 ps (gate at 432.8 ps) and the engine gate's copy at
  436.8 ps, and the axi_phase flop on a branch of its own from the root,
  569.7 ps against 570 (30 pad buffers; hung on the reset synchronizer's
  clock by the engine it first came to 994 ps, commit 5342c5a);
- the strobe nets held from repair_design after their SLVT swap (24 nets),
  and freed around repair_timing, whose pin swaps stopped the first tree
  stage on a held net (ODB-0372, commit d9384b6);
- resistance-aware layers for the worst 10% of nets and setup repair on the
  global routes (at most 10 passes);
- the ECO's hold mending with delay buffers at the endpoints that repair
  leaves (commit 82cbecf).

At the global routes run 18 read -266.2 ps before and -108.5 ps after the
new setup repair (TNS -64.3 ns to -4.5 ns). What is left there is the DFE
words (-108.5 ps, lane 1) and lane 0's status into the AXI picks (-36.4
ps). The engine's multiplexer and the reset copies no longer show.

Run 18's clock and ECO
----------------------

Extracted before the ECO, gates 0 to 3 stood at 429.2 to 433.3 ps and
gates 4 to 7 at 466.3 to 471.2 ps (window 410 to 460), lane pins 4 to 7 at
499.7 to 504.7 ps (450 to 500), the ninth gate at 364.4 ps, the sampled
core_clk registers at 604.7 ps and the axi_clk registers at 742.9 ps. The
eastern half of the H-tree came about 35 ps late: global routing gave up
the spaced rule on ``clk_htree_2_449_1_out`` and ``clk_htree_2_626_1_out``,
which feed gates 4 to 7, and on ``clk_trunk_3_out`` (GRT-0273). In run 17
it gave up only the second of these. The resistance-aware layers put more
of the worst signal nets on M6 and M7, where the clock routes, so the two
now compete for those layers. The ECO moved the clock by at most 1.6 ps.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before / after the ECO
     - Hold WNS before / after the ECO
   * - func slow
     - -143.0 / -245.7
     - -75.8 / +13.6
   * - func fast
     - +64.3 / +36.7
     - -109.1 / -45.0
   * - shift slow
     - +3,171.9 / +3,174.8
     - -100.2 / +6.2
   * - shift fast
     - +3,683.9 / +3,687.7
     - -109.1 / -72.3

Before the ECO the worst setup paths were the DFE words (lane 0 at -143.0
ps, lanes 1 and 2 at -53.7 to -65.2 ps), the engine's multiplexer (-61.5
ps) and the strobes (-0.8 to -6.8 ps); setup repair in the ECO cleared the
first two. Hold repair added 1,596 buffers and stopped (RSZ-0064), and the
mending rounds added 622 delay buffers (217 endpoints under the 5 ps margin
to 49). The mending put buffers at the lanes' input pins with the lane's
corner as their location, far from the pin, and the inputs into lanes 5 to
7 lost up to 245.7 ps of setup (``re_data6[28]``: a 270 ps buffer). The
stage now leaves macro pins to the report and places each buffer at its
pin (commit 8064cdc), not yet run.


Run 19, the DFE relay
---------------------

Run 19 (commit 5500251, 8 threads) was started from synthesis on the RTL
with the DFE relay and stopped at the global routes. After the tree its
setup read -42.7 ps with TNS -105.3 ps (run 18: -62.4 ps and -10,570.3 ps),
and the worst path was lane 0's word into its relay register. That relay
register stood at 407.8 um after the gates stage but at 716.5 um after
global placement: the scan swap had made the fixed flops placed, and the
channel's placement blockage pushed them out. The swap now keeps a fixed
flop fixed (commit aed6b44), not yet run.

Run 18 at sign-off
------------------

Sign-off's slack and electrical checks on run 18
(``build/signoff/top18-timing``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 17
     - Run 18
   * - func setup, SS
     - -221.4 ps, 311 endpoints
     - -246.1 ps, 92 endpoints, TNS -3.02 ns
   * - func hold, SS / TT / FF
     - -40.2 / -64.4 / -100.8 ps
     - pass / -1.9 / -13.7 ps
   * - shift hold, SS / TT / FF
     - -56.0 / -95.9 / -126.7 ps
     - pass / -1.9 / -14.1 ps
   * - axi_phase output hold, FF
     - pass
     - -45.1 ps
   * - strobe to gate, SS
     - -10.8 to -38.5 ps (flow, after the ECO)
     - -18.5 to +13.7 ps
   * - slew over 0.32 ns, SS
     - 57 pins, worst 0.361 ns
     - 62 pins, worst 0.397 ns
   * - port registers off their mean, core_clk, SS / TT / FF (limit 40.7 ps)
     - 93.9 / 87.2 / 85.1 ps
     - 52.8 / 75.0 / 107.5 ps
   * - clock-pin slew, TT (limit 60 ps)
     - 100.1 ps, 8 pins
     - passes

Of run 18's setup misses, the inputs of lanes 5 to 7 behind the misplaced
mending buffers are the worst (-246.1 ps), then the DFE words of lanes 0 to
2 (-145.7 ps, 57 endpoints), lane 7's metric requests into the engine
(-72.7 ps, 16 endpoints), the strobes of lanes 1, 2, 4 and 5 and a few
engine responses to the lanes. The first is fixed in the ECO stage and the
second by the RTL's relay; neither has run yet. The axi_phase flop, now
clocked 25 ps ahead of the registers, misses its output hold at FF.
At TT and FF the worst port register is the axi_phase flop: padded to
570 ps at SS on 30 BUFx2 pads, it stands 75.0 ps ahead of the core_clk
mean at TT and 107.5 ps at FF, since the pads scale apart from the tree
across corners.

