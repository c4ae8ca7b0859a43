Lane runs 15 and 16, top run 15: outline and clock plan from measured figures
=============================================================================

Top run 13 brought its gates to 548 to 556 ps against a plan of 410 ps, and
every clock target followed them late. This record gives what was measured
to find the cause, the new lane outline and clock plan, and the runs built
on them. Lane runs used 6 threads and top run 15 used 8, from checkouts of
the commits named.

Trunk of top run 13, extracted
------------------------------

Top run 13's final database was timed with its sign-off parasitics
(``build/signoff/top13-timing/parasitics/SS.spef``), and the late arrival
at the slow corner read at every trunk buffer:

.. list-table::
   :header-rows: 1

   * - Segment (about 167 um each)
     - Direction
     - Net capacitance
     - ps/um
   * - root to ``clk_trunk_1``
     - up the west column
     - 15.1 fF
     - 0.33
   * - ``clk_trunk_1`` to ``clk_trunk_2``
     - up the west column, then east
     - 24.2 fF
     - 0.36
   * - ``clk_trunk_2`` to ``clk_trunk_3``
     - east along the north strip
     - 35.8 fF
     - 0.50
   * - ``clk_trunk_3`` to ``clk_trunk_4``
     - east along the north strip
     - 45.6 fF
     - 0.59
   * - H-tree, about 93 um a segment
     - along the north strip
     - 25.4 fF
     - 0.56 to 0.61

The port, the scan mux and the trunk's first buffer took 43.8 ps and every
gate arrived at 547.7 to 555.9 ps. The horizontal nets carried 0.21 to
0.27 fF per um against 0.09 to 0.15 up the west column.

Extraction of single wires
--------------------------

A 400 um M6 wire between two buffers, written as DEF and extracted with
the kit's rules (``rcx_patterns.rules``, as the flow's final stage does):

.. list-table::
   :header-rows: 1

   * - Wire
     - R (ohm)
     - C (fF)
   * - 0.032 um wide, alone
     - 4,752
     - 38.0
   * - 0.16 um wide, alone
     - 4,754
     - 38.1
   * - 0.288 um wide, alone
     - 4,755
     - 38.1
   * - 0.032 um, neighbours at 0.032 um on both sides
     -
     - 106.9
   * - 0.032 um, neighbours at 0.064 um
     -
     - 63.5
   * - 0.032 um, neighbours at 0.096 um
     -
     - 51.0

The rules take no account of width, so a wide trunk gains nothing at
sign-off, and the wide-wire rule that the plan once named was not built.
Spacing does count: at three times the minimum spacing a wire carries half
the capacitance that it carries between neighbours at the minimum.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 87fc1dc
     - lane outline with the measured 3% of growth (``growth 1.03``)
   * - 3f4b520
     - lane ``core_clk`` pin at the south edge's centre, gate handshake at
       the west edge's south end
   * - de230d3, 4d2eccb, d355bfe
     - clock plan: lane gates in the channel under the lanes at 435 ps, the
       ninth gate at 355 ps, lane pins at 475 ps, delay-line ends at
       540 ps; trunk east along the south band and north to the channel;
       inner clock nets on a rule of triple spacing, estimated at 14 ohm
       and 0.13 fF per um; findings CP1 to CP9 of the plan's review
   * - 36f2eb1
     - lane stage ``check`` after routing
   * - 208e767, 060635a
     - spaced rule only on nets that span 20 um or more, then only on the
       trunk and branches, with the register trees built 15 ps early

Lane runs 15 and 16
-------------------

Lane run 15 (87fc1dc) took the new outline to detailed routing and was
stopped there once the clock pin moved. Lane run 16 (3f4b520) reached GDS
and views:

.. code-block:: text

   floorplan: core 74.520 x 119.340 um (8893.2 um2, aspect 1.601), die 76.680 x 121.500 um
   groute: routed without overflow
   route: 0 violations left
   timing_model: slow core_clk mean insertion 121.2 ps
   timing_model: slow smp_clk mean insertion 55.0 ps

Its sign-off run (``build/signoff/lane16``) passed every check but routing
and goals. Goals failed only on the pending row of the outline, which the
new die (9,316.6 um2) meets. Routing found one spacing and end-of-line
fault on M4 between VSS and ``u_time_corr/previous[26]`` that the router's
last iteration had not counted. The router's checker on the whole routed
lane shows the same marker, so the new ``check`` stage runs it after
routing and routes again every signal net in a marker between two nets.
On lane run 16 it routed 53 nets again and left no marker against a
supply net, and six nets in markers between two signal nets (M2 and M3
corner spacing and end-of-line), kinds that sign-off does not judge on the
lane. The lane then passed its whole sign-off run, recorded in
``runs/signoff.csv`` (``build/signoff/lane16b``):

.. code-block:: text

   PASS  routing ... PASS  slack ... PASS  drc ... PASS  ir ... PASS  mutants
   figures: die_area_um2=9316.6 core_area_um2=8893.2 cell_area_um2=5120.8
            power_mw=7.953 setup_slack_ns=0.005014 hold_slack_ns=0.003837
   SIGNOFF PASS agc_lane: 27 passed; not applicable: frozen, macros, antenna,
            rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 9 (lane-full5)
     - Run 16 (lane16b)
   * - die
     - 81.00 x 128.52 um, 10,410 um2
     - 76.68 x 121.50 um, 9,316.6 um2
   * - cell area, routed
     - 5,180 um2
     - 5,120.8 um2
   * - setup / hold slack, sign-off
     - +9.5 / +4.9 ps
     - +5.0 / +3.8 ps
   * - core_clk insertion, from the pin (insertion check)
     - 147.0 ps with the port's modeled driver
     - 128.9 ps, skew 19.9 ps (after the check stage)
   * - power, sign-off's power check, typical
     - 7.99 mW
     - 7.95 mW

The picture is ``runs/lane16_routed.png``.

Top run 15
----------

Top run 15 (d355bfe) took lane run 16's views (copied to
``build/lane16views`` before the lane's check stage, so that the top kept
the views that its synthesis read). Its floorplan is 727.92 x 291.06 um.
The tree stage built the gates at 434.6 to 438.3 ps with 5 pad buffers at
the trunk's root (the trunk alone reached about 350 ps, as the plan
estimated), the ninth gate at 353.7 ps, the lane pins at 464.9 to
468.8 ps, the stores at 556.9 to 561.4 ps and the tables at 548.0 and
554.7 ps.

Its first global route spent its extra iterations giving the spaced rule
up one net at a time on the sample clocks' pad chains in the north strip
(GRT-0273, five iterations a net), and was stopped. With the rule only on
nets that span 20 um or more (3,050 nets down to 243), the second global
route gave it up on the register trees' nets instead, 72 of them in 30
minutes, and was stopped too:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_pad_smp1_lane_5_out
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tree_clk_axi_root_out_13_2_out

The rule now goes on the trunk and the branches alone, and the register
trees, routed at the minimum spacing but estimated at the spaced figures,
are built 15 ps early (``register_tree_lag``, an estimate). The run went
on from the tree stage a third time (commit of this change).

ECO stage with the clock kept
-----------------------------

The ECO stage used to remove every wire after the repair and route the
whole top again, clock nets included, which moved axi_clk by about 100 ps
between top run 13's routed and final databases. It now keeps the wires of
every clock net (6,100 nets: STA's clock network, 5,976, and a walk from
the clock ports that adds the scan clock and the divider's nets) unless a
cell on the net was added, moved or resized, and it times the clock
plan's groups before and after. Slew, capacitance and fan-out repair runs
after setup repair, on placement estimates, because on the global routes
it stopped on RSZ-0074 (a route that reached 1 of a net's 2 pins).

Trial on top run 13's routed database, 4 threads (commit f2ab4af's stage,
log ``build/eco15b/eco.log``); the first trial at 4 threads was ended by
the kernel for memory during detailed routing:

.. code-block:: text

   eco: repair_design added 2 instances, 128 slew, 0 capacitance and 0 fan-out violations left
   eco: clock nets 5834 kept, 266 rerouted (266 without wires after the repair, 0 listed in the settings); 57339 signal nets unrouted
   eco: 0 violations left
   clock: eco_after gate 0                  553.1 ps  u_gate_ctrl/gen_lane_gate\[0\].u_gate/u_icg/CLK, +4.3 ps from before
   clock: eco_after core_clk registers      792.3 ps  224 of 7809 registers, +0.2 ps from before
   clock: eco_after axi_clk registers       740.1 ps  241 of 7809 registers, +5.2 ps from before

.. list-table::
   :header-rows: 1

   * - Run 13, extracted
     - Before the ECO
     - After, full reroute (run 13)
     - After, clock kept (trial)
   * - setup WNS, slow
     - -315.2 ps
     - -188.5 ps
     - -186.9 ps
   * - hold WNS, slow / fast
     - -122.6 / -114.1 ps
     - -55.4 / -72.7 ps
     - -43.3 / -70.5 ps
   * - clock movement through the ECO
     -
     - axi_clk about 100 ps
     - gates and lane pins +0.4 to +4.5 ps, register means +0.2 and +5.2 ps
   * - slew misses left (extracted)
     -
     - 134 (sign-off, SS)
     - 126 (flow)

The slew repair on placement estimates added only 2 buffers, since those
estimates are shorter than the routed wires, so the long nets of the
register file and the output bank still miss; this stays open.

Top run 15 after the tree and at global routing
-----------------------------------------------

The tree stage of the third attempt (060635a) put 41 nets on the spaced
rule, and the scan clock stage 14. ``flow/top/check_clock_plan.tcl`` on
the tree database, with the tree stage's wire estimate, writes the plan
beside the arrivals (``runs/top15_clock_plan_cts.rst``): every gate, lane
pin, SRAM pin, delay-line end and the reset synchronizer lies in its
window. It misses on 62 pins: 61 AXI port registers, which the tree
builds 15 ps early for the register trees' routing (mean 688.5 ps against
714 ps), and the ``axi_phase`` flop at 638.7 ps against 560 to 580 ps,
which the tree stage hangs on the nearest gate's register tree like any
ungated flop. That window was narrowed from 565 to 625 ps by review
finding CP5, and the tree stage has no branch for the flop yet.

.. list-table::
   :header-rows: 1

   * - Top run 15
     - After the tree
     - Global route
   * - setup WNS / TNS, slow
     - -64.0 / -12,952.1 ps
     - -311.9 / -86,085.3 ps
   * - hold WNS, fast
     - -154.9 ps (core_clk to axi_clk, table write data)
     - -240.1 ps
   * - overflow
     -
     - 4,131 after 5 iterations; the spaced rule given up on 4 nets

Global routing times the trunk with the platform's M6 figures
(11.9 ohm and 0.176 fF per um), which take no account of the spacing, and
reads the gates about 90 ps later than the tree stage built them (lane 3's
gate at 526.5 ps). Its worst paths are the strobe to gates 7, 5 and 4
(-52.5 to -12.9 ps), which see that late gate clock, the AXI read address
to the register file's DFE-status picks (-311.9 ps, as in top runs 11
and 13), the metric engine's grant to its capture registers (-301.3 ps)
and lane outputs into the top (-298.8 ps). The run went on to detailed
routing to measure the spaced trunk extracted.

Top run 15 routed
-----------------

Detailed routing took 31 minutes at 8 threads and left 0 router markers.
The ECO stage extracted the routed database and timed the clock plan's
groups on it, at the slow corner, before its repair:

.. code-block:: text

   timing: eco_before slow setup WNS -323.6 ps, hold WNS -75.9 ps
   timing: eco_before fast setup WNS -23.4 ps, hold WNS -269.9 ps
   clock: eco_before gate 0                  432.7 ps
   clock: eco_before gate 6                  440.0 ps
   clock: eco_before gate tables             341.1 ps
   clock: eco_before lane 1                  462.5 ps
   clock: eco_before lane 6                  470.6 ps
   clock: eco_before core_clk registers      586.4 ps  224 of 7809 registers
   clock: eco_before axi_clk registers       759.5 ps  241 of 7809 registers

.. list-table::
   :header-rows: 1

   * - Extracted, slow corner
     - Plan (window)
     - Top run 13
     - Top run 15
   * - lane gates
     - 435 (410 to 460); run 13: 410 (385 to 435)
     - 548.9 to 559.3 ps
     - 432.7 to 440.0 ps
   * - ninth gate
     - 355 (330 to 380)
     - 538.6 ps
     - 341.1 ps
   * - lane ``core_clk`` pins
     - 475 (450 to 500); run 13: 445
     - 583.5 to 594.0 ps
     - 462.5 to 470.6 ps
   * - core_clk registers, sampled mean
     - 595
     - 792.2 ps
     - 586.4 ps
   * - axi_clk registers, sampled mean
     - 714
     - 734.8 ps
     - 759.5 ps

The spaced trunk brought every gate within 5 ps of the plan, and the
core_clk registers within 9 ps of 595 ps. The axi_clk tree came about
60 ps later than the tree stage built it (699 ps, the plan less the
15 ps lag): its register tree spans the register file along the south
band, and its long inner nets, routed at the minimum spacing, are slower
than the estimate at the spaced figures by more than the lag allows. The
later axi_clk also lengthens the hold need of the core_clk to axi_clk
paths at the fast corner (-269.9 ps).

After the ECO
-------------

The ECO stage's setup repair resized 1,143 cells (643 by threshold
flavour) and cloned 8, and hold repair added 226 buffers and stopped
short of its margin (RSZ-0064). 0 router markers after routing again. The
stage's own extracted timing and clock groups (its log was later
overwritten by a second, stopped start of the stage; the lines below were
copied from it while the run was current):

.. code-block:: text

   timing: eco_after slow setup WNS -182.6 ps, hold WNS -44.7 ps
   timing: eco_after fast setup WNS 21.1 ps, hold WNS -185.4 ps
   clock: eco_after gate 0                  416.3 ps  ..., -16.4 ps from before
   clock: eco_after gate tables             325.2 ps  ..., -15.8 ps from before
   clock: eco_after core_clk registers      570.2 ps  224 of 7809 registers, -16.2 ps from before
   clock: eco_after axi_clk registers       759.6 ps  241 of 7809 registers, +0.1 ps from before
   eco: after 177 slew, 0 capacitance and 0 fan-out violations

Every core_clk sink moved 16 ps earlier through the ECO although its
wires were kept: setup repair swapped the trunk's five pad buffers at the
root (``clk_pad_trunk_1`` to ``_5``) from BUFx2 LVT to SLVT. The stage now
holds every cell that drives a clock net from repair (571aebe, not yet
run through the stage). The routed clock plan check on the final database
(``runs/top15_clock_plan_routed.rst``) counts 115 misses, against run 13's
1,063:

.. list-table::
   :header-rows: 1

   * - Rows
     - Misses
     - Cause
   * - gate 8 (325.2 ps), lane pins 0 and 1 (446.2 and 446.3 ps), table 0
       (528.6 ps)
     - 4
     - the 16 ps of the pad swap; all were inside before the ECO
   * - delay-line ends 0, 3 and 4 (565.4 to 572.7 ps against 515 to 565)
     - 3
     - the delay lines' pad chains route at the minimum spacing in the
       north strip
   * - AXI port registers and the AXI reset synchronizer
     - 59
     - axi_clk 45 ps late (see above)
   * - sample registers of carrier 2
     - 48
     - the sample trees, built 15 ps early, came later than that
   * - ``axi_phase`` flop (604.2 ps against 560 to 580)
     - 1
     - the tree stage has no branch for it (finding CP5)

The insertion check on the final database (late arrivals, from the
ports, ``build/checks15r`` with the script of commit 298f037): core_clk
mean 609.1 ps over 33,891 sinks, skew 99.8 ps (limit 100); the top's own
core_clk registers 610.2 ps against 595 +- 10 (miss); axi_clk 876.6 ps,
skew 100.0 ps, the divider at 214.6 ps; the sample clocks 631.0 to
661.9 ps, skew 5.1 to 31.7 ps. The check reads late
arrivals (5% derate), the plan's check the mean of early and late, which
is 26 to 28 ps earlier at the gates and lane pins; the two are not yet
reconciled.

.. list-table::
   :header-rows: 1

   * - Flow's figures, extracted
     - Top run 13
     - Top run 15
   * - setup WNS, slow
     - -188.5 ps
     - -182.6 ps
   * - hold WNS, slow / fast
     - -55.4 / -72.7 ps
     - -44.7 / -185.4 ps
   * - slew misses
     - 134 (sign-off, SS)
     - 177 (flow)
   * - gates against the plan
     - 110 ps late
     - 11 to 19 ps early (within 5 ps before the ECO's pad swap)
   * - clock plan misses
     - 1,063
     - 115

The fast-corner hold is worse than run 13's on the core_clk to axi_clk
paths (table write data into the register file): axi_clk came 45 ps late
and core_clk 16 ps early, and hold repair stopped at its pass limit. The
worst setup paths remain the cross-die ones: lane DFE words to the output
bank and the AXI read address to the register file's status picks.
The picture is ``runs/top15_routed.png``.

Sign-off of top run 15, in part
-------------------------------

``build`` top is a link to ``top15`` (run 13 moved to ``build/top13``),
and sign-off's slack, clocks and electrical checks ran on it
(``build/signoff/top15-timing``, 4 jobs, with the lane views from after
the lane's check stage). Slack and electrical reported after 1,406 s;
clocks had not reported when this record was written.

.. code-block:: text

   fail setup/func/SS: -0.18861 ns (at least 0), u_lane0/dfe_word[6] to u_out_bank/dfe_word[6]$_SDFFE_PN0P_/D; 395 of 21064 endpoints miss
   fail hold/func/SS: -0.041798 ns (at least 0), gen_carrier[3].u_power_sync/held[15]$_SDFFE_PN0P_/QN to u_regs/stat_power_pick[15]$_DFFE_PP_/D
   fail hold/func/FF: -0.056635 ns (at least 0), u_regs/shadow[217]$_SDFFCE_PN0P_/QN to u_regs/shadow[36]$_SDFFCE_PN0P_/SI; 227 of 21048 endpoints miss
   fail hold/shift/SS: -0.12288 ns (at least 0), scan_in[17] to u_regs/lane_cfg[113]$_DFFE_PP_/SI; 66 of 21082 endpoints miss
   fail hold/shift/FF: -0.097065 ns (at least 0), scan_in[17] to u_regs/lane_cfg[113]$_DFFE_PP_/SI; 373 of 21082 endpoints miss
   fail slew/func/SS: 177 pins over; worst u_coef_stream/pending_index[21]$_DFFE_PP_/SE 0.5251 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Top run 13
     - Top run 15
   * - func setup, SS
     - -135.3 ps, 520 endpoints
     - -188.6 ps, 395 endpoints
   * - func hold, FF
     - -72.7 ps
     - -56.6 ps, 227 endpoints
   * - shift hold, FF
     - -156.5 ps, 2,388 endpoints
     - -97.1 ps, 373 endpoints
   * - slew over 0.32 ns, SS
     - 134 pins, worst 0.469 ns
     - 177 pins, worst 0.525 ns

Sign-off times each corner in a session of its own, so its fast-corner
hold (-56.6 ps) is far from the flow's -185.4 ps, which mixes the slow
corner's divider latency into the fast one. The worst setup path is the
DFE word from lane 0 across the die to the output bank; the worst slew is
on scan-enable pins, whose tree the fanout stage builds.

The clocks check reported after 2,686 s:

.. code-block:: text

   OPEN  clocks       34 of 37 items passed, 2686 s
   fail slew/func/TT: 157.55 ps (at most 60), u_coef_stream/table_wdata[49]$_DFFE_PP_/CLK; 6 of 7809 pins over
   fail port_skew/func/FF/core_clk: 0.042886 ns (at most 0.04069), u_gate_ctrl/armed[7]$_SDFF_PN0_/CLK at 0.4407, mean 0.3979; 35 of 606 port registers over

The port registers now lie within 5% of their clock's mean at SS and TT
and miss by 2.2 ps at FF, where top run 10 had them up to 256.1 ps off.
