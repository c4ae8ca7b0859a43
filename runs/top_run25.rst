Top run 25: two ECO rounds on run 24's routed database
======================================================

Run 25 starts from top run 24's routed database (``build/top24/route.odb``,
copied to ``build/top25`` with every stage up to detailed routing). Its
stages up to routing are run 24's; ``flow/top/global_route.tcl`` differs
between run 24's commit and this run's only in the clock-cell fixing behind
``groute_clock_first``, which is 0, so the global routing stage's stamp was
taken over. The ECO's own stamp was taken over too at each later commit
up to 93d62a3: what changed in ``flow/top/eco.tcl`` since a07361c runs only
in the second round or behind settings that the first round leaves off.
In the run's checkout the global routing and detailed routing stages were
each started once by mistake; both wrote databases identical byte for byte
to run 24's. Lane run 16's signed-off views are used, as in runs 20 to 24.
Figures marked (flow) are the stage's own timing on its extracted
parasitics; sign-off figures come from the ``signoff run`` subsets named
below.

What run 24 showed, and the change for each cause
-------------------------------------------------

Each cause was read from run 24's sign-off paths and databases before the
change was written (``build/signoff/top24-timing``, ``top24-clocks``):

- **Lane 0's response level, -109.0 ps at sign-off (-16.9 ps before the
  ECO).** Before the ECO the net ran 363 um on M6 and 93 um on M7. The
  ECO's repair_design split it at its wire-length limit with three
  BUFx16f wire buffers, and the ECO's fresh global route, made without
  the global routing stage's layer assignment, put the new segments on
  M2 and M3 (96 um of M2 on the last). The ECO now routes globally with
  ``-resistance_aware -critical_nets_percentage`` as the global routing
  stage does, and its repair_design has no wire-length limit (run 25:
  5 instances added against run 24's 42).
- **re_sos5 into armed[5], -185.7 ps.** Hold repair had put a BUFx2
  between the port and its port buffer, and a second one 70 um from its
  loads on the wire across the lane; five mend buffers then stood at the
  armed register. Hold buffers whose input or output is a strobe net are
  now taken off after hold repair (run 25: 7 in the first round, 1 in
  the second).
- **Strobes under +30 ps (lane 1 at -6.8 ps).** Lane 1's strobe net ran
  240 um on M6 and M7 to three loads. The lane's strobe pin and the armed
  logic now hang behind a side buffer beside the gate, so the port buffer
  drives the wire to the enable logic alone.
- **Register-file hops at -21.2 ps of hold at FF.** The ECO's
  legalization had moved registers, and 291 clock nets lost their wires
  and were routed again. The ECO now has a second round (``eco2``) that
  locks every unchanged register and clock cell during legalization.
- **Slew buffers repeated on two nets.** A net split by a buffer kept its
  whole extracted wire in the timing, so the buffer's input showed the
  old slew again. The second round times each net whose pins changed from
  placement, leaving it out of the extracted file that it reads (1,001 pin
  warnings in a trial until the file's escaped dots were matched).
- **93 of 606 port registers over the port limit on core_clk (run 24,
  sign-off clocks).** The output bank's DFE words hang on the tree of
  gate 7's ungated flops, whose leaf balancing put two pad buffers in front
  of each of their leaves. The second round takes pad buffers off late
  port registers' leaves and puts them in front of early ones, where the
  registers' setup or hold keeps the cost.

Round 1 (``eco``, 8 threads, commit a07361c)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Run 24's ECO
     - Run 25, round 1
   * - setup WNS at SS, after
     - -185.2 ps
     - -66.8 ps (TNS -1.10 ns)
   * - hold WNS at FF, func / shift, after
     - -21.2 / -31.1 ps
     - -30.5 / -48.8 ps
   * - hold buffers (repair / mend)
     - 1,505 / 570
     - 249 / 7,322
   * - instances added, moved
     - 2,835, 1,945
     - 10,953, 4,428
   * - clock nets that lost their wires and were routed again
     - 291
     - 657
   * - router violations
     - 0
     - 0

- The strobes kept +44.9 to +72.4 ps to their gates (flow); every side
  buffer was placed beside its gate.
- The mend margin of 25 ps was too wide: about 1,000 endpoints took a
  delay buffer in each of the six rounds without running out, since
  thousands of scan hops lie within 25 ps. It stays at 25 ps for the first
  round, which is how run 25 was made; the second round uses 15 ps.
- Hold came out worse than run 24's (657 clock nets routed again), which
  the second round is for.
- The routed clock plan (``flow/top/check_clock_plan.tcl``) has 453
  misses: every gate, lane pin, store and table pin inside; 328 DFE,
  101 AXI, 12 coefficient and 8 re_ready port registers, the AXI reset
  catch flop, the axi_phase flop and delay-line ends 4 and 5 outside.
- A sign-off subset on this round's database (``build/signoff/top25r1``,
  run beside the second round) was ended by the kernel's out-of-memory
  killer after its placement check had passed: sign-off's own process
  reached 29 GB beside the 17 GB of the router.

Round 2, first attempt (``eco2`` routing the changed nets only, 8 threads, commit e8926af)
------------------------------------------------------------------------------------------

- 144 pad buffers came off late core_clk port-register leaves and 2 went
  in front of the axi_phase flop's; one leaf, that of armed[7], has no pad
  buffers and stays 38.2 ps late; one early register
  (``gen_carrier[0].u_power_sync/toggle_seen``) kept its clock because
  its hold slack (26.0 ps) would not cover a pad and the margin.
- 39 of the first round's delay buffers came off 36 endpoints short of
  setup (armed[4] 3, armed[6] 2, armed[0] 1, register-file table data 1
  each).
- Hold repair found 138 endpoints and put in 136 buffers; the mend put in
  190 delay buffers in four rounds and ran out (130, 56, 4, 0).
- With the registers locked, 351 instances were added, 923 moved and 183
  removed; 136 clock nets were routed again (those whose pads changed).
- Routing only the 10,652 changed signal nets and their neighbours'
  stopped with DRT-1231 (no access point for the untouched scan enable of
  ``u_regs/shadow[711]``). The stage then routed every signal net again in
  the same session, which ran 30 iterations in no time and left the 1,034
  violations of the stopped pass. Its flow timing (-88.9 ps setup at SS,
  +7.7 ps func and -6.9 ps shift hold at FF) stands on that broken
  routing and was not used. The stage now fails when the router stops,
  and the second round routes every signal net again.

Round 2 (``eco2`` routing every signal net, 12 threads, commit 93d62a3)
-----------------------------------------------------------------------

The second round repeats the first attempt's repairs exactly up to the
routing (the same 144 pads off, 39 delay buffers off, 136 hold buffers and
190 mend buffers, 351 instances added, 923 moved, 183 removed) and then
routes every signal net again; 4,603 clock nets kept their wires and 136
were routed again. The router left 0 violations.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Round 1
     - Round 2
   * - setup WNS at SS / TNS
     - -66.8 ps / -1.10 ns
     - -88.9 ps / -0.74 ns
   * - hold WNS at FF, func / shift
     - -30.5 / -48.8 ps
     - +7.7 / -6.9 ps
   * - slew violations
     - 6
     - 2

The worst setup paths after the second round are the engine's captures
behind the arbiter's grant (-88.9 ps on ``capture_im[4]``: the grant
crosses the engine through six buffers and an AO22 that drives a long wire,
and the capture register's clock comes 67.6 ps before the grant
register's), lane 0's response level 3 (-50.1 ps) and the table data
enables (-9.7 ps and less).

The routed clock plan (``runs/top25_clock_plan_routed.rst``, generated by
``flow/top/check_clock_plan.tcl``) has 218 misses against run 24's 495:
every gate (417.8 to 453.3 ps), lane pin (451.2 to 487.0 ps), store pin
(545.5 to 563.7 ps) and table pin inside; 114 DFE, 92 AXI, 6 coefficient
and 2 re_ready port registers, the AXI reset catch flop, the axi_phase flop
and delay-line ends 4 and 5 outside. The plan's port-register windows
(plus or minus 30 ps about the planned arrival) are narrower than sign-off's
limit (5% of the period about the clock's measured mean), which the second
round aims at.

Sign-off
--------

``signoff run signoff/columnar_agc.toml --only slack,clocks,electrical -j 6
--out build/signoff/top25-timing`` on the second round's final database
(every other check not run):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 24
     - Run 25
   * - func setup, SS
     - -185.7 ps, 70 endpoints, TNS -1.56 ns
     - -88.9 ps, 29 endpoints, TNS -0.74 ns
   * - func setup, TT / FF
     - -4.7 ps / passes
     - +44.1 ps / +71.1 ps
   * - func hold, SS / TT / FF
     - passes / -8.0 ps / -21.2 ps
     - +24.9 / +19.3 / +7.2 ps
   * - shift hold, SS / TT / FF
     - passes / -10.0 ps / -27.6 ps
     - +24.9 / +19.3 / -6.9 ps (1 endpoint)
   * - strobe to gate, SS
     - -6.8 to +54.6 ps
     - +46.9 (lane 2) to +85.0 ps (lane 7)
   * - output setup, SS
     - passes
     - axi_phase -3.0 ps
   * - slew over 0.32 ns, SS
     - 3 pins
     - 2 pins (0.334 and 0.322 ns)

The 29 setup endpoints at SS: 17 engine captures behind the arbiter's
grant, 5 table data enables, lane 0's response levels 3, 7 and 10
(-50.1, -25.8 and -3.5 ps) and its request ready (-10.1 ps), the engine
gate's enable behind grant[7] (-45.2 ps), gates 4 and 6's enables from
their reset copies (-5.8 and -3.0 ps). Apart from those, the axi_phase
output misses its output setup by 3.0 ps: its clock took the two pad
buffers that bring it within the port limit.
The one hold miss is armed[7] in shift mode, whose leaf the port mend left
38.2 ps late for want of pad buffers.

Clocks: 34 of 37 items pass; clock-pin slew passes. The port registers'
skew on core_clk fails at every corner: at SS 15 of 606 port registers lie
more than 40.7 ps from the clock's mean of 596.3 ps (run 24: 93 of 606):
12 DFE words up to 45.9 ps late and 2 re_ready registers, which the second
round aimed 6 ps inside the limit and which came out about 10 ps later
routed than it reckoned, and armed[7] at 74.4 ps, whose leaf has no pad
buffers to take off. At TT 15 and at FF 18 are over. axi_clk's and the
sample clocks' port registers pass.

A second subset, ``--only placement,macros,grid,routing,power,drc,lvs,
parasitics,corners -j 6 --out build/signoff/top25-phys``, on the same
database: placement, LVS (metal and vias traced to the cells' pins; the
kit has no LVS deck), grid, power, macros, parasitics, corners and routing
pass. DRC had not finished after 60 minutes, and the run was stopped before
the results were committed.

A third subset, ``--only drc,antenna,ir -j 4 --out
build/signoff/top25-drc``, on the same database: DRC passes (5,192 s; the
deck ran on 438 of the die's 2,190 windows, and 176,719 markers in 18
rules that stock blocks break too are not judged), and antenna is not
applicable (the kit has no antenna rules). IR drop stopped on the power
feed points in ``signoff/columnar_agc.toml``, which were still those of
the old outline ('M7 759.08 10.0 lies on no wire of VDD'). With the feed
points of run 25's grid (fe95c21, checked by ``make check-power-sources``),
``--only ir -j 4 --out build/signoff/top25-ir`` passes (static, VDD fed at
476 and VSS at 469 points, 2,362 s): VDD drops 1.854% (13.0 mV, at
clk_tree_clk_free5_root_out_3_0) and VSS 1.869% (13.1 mV, at
clk_tree_clk_free7_root_out_16_0), against the limit of 2%.

``make check-idle-power`` with ``build/top`` on run 25 and ``build/lane``
on lane run 16 passes: with every lane between bursts the standard cells
take 24.648 mW against 172.725 mW at full load, 14.27% (at most 15%). It
reads both netlists with their extracted SPEF at the typical corner, with
the activity of the bench's sustained workload from a zero-delay gate-level
simulation: the load window 24,230.8 to 27,092.1 ns, all eight lane gates
open, and the idle window 29,998.0 to 33,254.0 ns, every gate closed. The
SRAMs are left out. Always-on power that both windows lack, such as the
top's clock tree, could add up to 1.484 mW before the ratio reaches the
limit (the check's own reckoning).

The project's other layout checks on run 25 (``make check-insertion
check-clock-slew check-flat-timing check-power-sources`` with ``build/top``
on run 25 and ``build/lane`` on lane run 16):

- ``check-insertion`` fails. The lane passes (core_clk 118.7 ps mean,
  17.4 ps of skew). At the top, core_clk's mean over 34,219 sinks is
  586.3 ps and the top's own registers 595.1 ps, both inside, but its skew
  is 121.7 ps (554.5 to 676.2 ps) against 100; axi_clk's mean is 726.1 ps,
  inside, and its skew 128.6 ps (681.9 to 810.6 ps). smp_clk4's mean is
  626.0 ps against 595 +- 30 (miss); the other sample clocks pass.
- ``check-clock-slew`` passes with nothing to measure: the SDCs set no
  clock-path slew limit, which it confirms by grep. Sign-off's clocks
  check judges clock-pin slew against Liberty and passes.
- ``check-flat-timing`` fails. The top with its eight lanes flat, each
  with its extracted SPEF: func setup -200.3 ps at SS (TNS -2.46 ns), on
  rsp_level[7] into lane 0's rsp_level_q[7], then rsp_level[3] (-177.1
  ps) and [10] (-110.3 ps) into lane 0 and rsp_level[7] into lane 1
  (-96.9 ps): inside the lane these nets arrive with the 500 to 1,100 ps
  of slew that the lane's timing view does not limit, so the view's -50.1
  ps understates them. Then the engine's captures as at sign-off (-88.9
  ps). Hold: removal misses at SS from the top's lane_rst_n registers into
  the lanes' power-meter reset synchronizers (func -45.6 ps, shift -96.3
  ps at SS and -61.2 ps at FF), which the lanes' timing views do not
  carry; func hold at FF -1.6 ps.
- ``check-power-sources`` passes (476 and 469 points).

Not run on run 25: the whole sign-off run.
