Top runs 31 and 32: the fifth round rebuilt, and ECO rounds six to eight
========================================================================

Top run 31 starts from top run 27's database after its fourth ECO round
(``build/top27/eco4.odb``; every earlier stage's database is run 27's,
linked into ``build/top31``). It rebuilds the fifth round with half-way
points kept clear of the blocks, then runs the sixth and seventh rounds.
Top run 32 links run 31's databases into ``build/top32`` and runs an
eighth round on run 31's ``eco7.odb``. The stamps of the earlier ECO
stages were taken over each time: what changed in ``flow/top/eco.tcl``
and ``flow/top/settings/eco.tcl`` runs in those rounds only behind
settings that they leave off. Lane run 16's signed-off views are used.
Threads: 6 for the fifth round, 8 for the others.

Fifth round (c5d6477)
---------------------

From ``build/top31/logs/eco5.log``: the path mend left the seven loads
across the lane row alone ("no free point near half way", as intended)
and put 4 buffers elsewhere; the estimate read -5.6 ps. Routed and
extracted: **slow setup -28.2 ps** (the engine gate's enable), then
power_sync held registers at about -15 ps; hold +11.8 ps (func FF) and
-2.7 ps (shift FF). The grant[6] captures were not among the worst.

Sixth round (ab2edcc)
---------------------

A first attempt at c5d6477 was ended by the stop of the previous
session. From ``build/top31/logs/eco6.log``: no stray half-way buffer
(four kept, 0.0 to 0.3 um off their line); armed[7] hung on its tap's
driver with no pad; the unmend took 10 delay buffers off power_sync
endpoints; the launch step took one pad off the reset copies of gates
4, 6 and 7; the retap kept five moves and undid one. The estimate read
-0.1 ps. Routed: **slow setup -128.9 ps**:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Routed
     - What the retap read on the estimate
   * - mt_rsp_level[3] into lanes 0, 1 and 2
     - -128.9, -124.3, -56.2 ps
     - eco_pin_mend_9/A moved to the chain's head: 4.0 to 415.2 ps
   * - grant[6] into capture_im[4], capture_im[24]
     - -73.4, -59.2 ps
     - capture_re[3] and capture_re[23]'s selects moved onto grant[6]'s
       net to lane 6: the chain that they left, 2.8 and -11.6 to 106.4 ps

The moved eco_pin_mend_9, a BUFx12f near the lane pins, read 547.4 ps:
its input now hung on the INVx4 at the register over the whole wire. The estimates of the moved pins were not
possible timing: one undone move read -6301.1 ps, and a move that gains
400 ps on a path of this length cannot stand. The retap judges its moves
on placement estimates of the changed nets, and those estimates go out
of the Liberty tables' range where a small driver takes a long wire.

Seventh round (7793bb5)
-----------------------

The seventh round (``flow/top/settings/eco7.tcl``) starts from the sixth
round's routed database:

- **Unretap.** Each move that the sixth round kept (its
  ``reports/eco6/retap.rpt``) goes back to the net it came from where
  the moved pin, or the chain's first buffer, is short of the margin and
  worse than before the move. 3 of 5 moved back (the two capture selects
  and eco_pin_mend_9); the engine gate's enable (+128.3 ps at its pin)
  and grant[0]'s move at lane 0 (+73.6 ps) stayed. No new retap.
- **Skew pads may leave 5 ps of hold** (not 10): 7 pads at 6 capture
  registers, among them capture_im[4] (-73.4 ps, hold 21.8 ps).
- **Lane resets for the shift-mode removal.** Each lane's core_rst_n pin
  takes delay buffers beside its driver until the reset reaches the pin
  52 ps (SS) and 43 ps (FF) plus a 10 ps margin after the late clock at
  the lane's smp_clk pin. 43 BUFx2 before lanes 0 to 6 in one round (20.6
  ps each at SS and 10.4 ps at FF). Every lane came out inside, by 21 to
  94 ps at SS (lane 7, unpadded, 187.5 ps); the pins' functional setup
  slack went down to +125.1 ps (lane 0, from +394.8 ps).

Routed: **slow setup -60.4 ps**, hold +11.2 ps (func FF) and +10.5 ps
(shift FF). The worst paths:

- grant[6] into capture_im[4], -60.4 ps: after the unretap the estimate
  read its setup well inside, and with its hold under the mend margin of
  25 ps (21.8 ps before its skew pad), the hold mend put two delay
  buffers at its D pin (78 ps routed);
- grant[0] into lane 0's mt_req_ready, -45.3 ps: the move that stayed,
  now behind a BUFx4f that the slew mend put beside grant[0]'s INVx13
  (the slew mend's side buffer is BUFx4f whatever the driver), which
  drives the long wire to the moved BUFx12f at the lane (268 ps);
- capture_re[3], -12.9 ps (its register clocked 35 ps before the mean);
  capture_re[23], -0.8 ps.

Sign-off on run 31 (slack, clocks, electrical)
----------------------------------------------

``signoff run signoff/columnar_agc.toml --only slack,clocks,electrical -j 6
--out build/signoff/top31-timing`` (at 7793bb5):

- **func setup at SS: -60.4 ps on 4 of 21,720 endpoints, TNS -0.119
  ns** (grant[6] into capture_im[4], as in the flow's figure); passes at
  TT (+65.1 ps) and FF (+84.3 ps).
- **Hold passes in both modes at every corner**: func +24.4, +18.3 and
  +11.2 ps (SS, TT, FF); shift +24.4, +18.3 and +10.5 ps.
- **Clocks pass**: every port register inside its limit at every corner
  (core_clk worst 29.6 ps at SS, 34.5 ps at FF; axi_clk 56.5 ps against
  81.4 ps), and clock-pin slew passes (armed[7] at 51.3 ps at TT against
  60, on its driver with no pad).
- **Electrical: slew over 0.32 ns on 2 pins at SS** (rebuffer33423/A,
  0.5905 ns, behind the BUFx4f above; u_regs/_37586_/A1, 0.3265 ns) and 1
  at TT and FF (rebuffer33423/A), in func and shift.
- Strobes (the strobe_to_gate group in ``timing/func/SS/setup.rpt``):
  lane 1 +29.8 ps, lanes 0, 2 and 3 +32.0 to +36.2 ps, lanes 4 to 7
  +61.1 ps and above.

Project checks on run 31
------------------------

``make check-flat-timing CHECKS_THREADS=3`` (7793bb5) fails:

- **shift hold: +16.4 ps at SS, -8.7 ps at FF** (run 30: -97.9 and -62.6
  ps). The removal misses into the power meters' reset synchronizers
  are gone at both corners. What is left at FF is re_data6[3] into lane
  6's input register (and the other re_data bits, TNS -1.37 ns), which
  the lane's view passes: its constraints are scalar, taken at a 30 ps
  input transition.
- func setup -82.6 ps at SS: grant[0] into lane 0's mt_req_re[25], the
  path that sign-off reads at -45.3 ps on the lane's view at its pin;
  func hold passes (+24.4 ps at SS, +5.7 ps at FF).
- func setup out of the lanes: +14.0 ps (lane 7's mt_req_im[14] into the
  engine).

``make check-insertion CHECKS_THREADS=3`` fails on the same 4 misses as
runs 27 and 30: core_clk's mean 586.5 ps and axi_clk's 726.0 ps are
inside, the top's own data registers are at 607.3 ps (595 +- 10), the
skews are 128.7 ps (core_clk) and 127.9 ps (axi_clk) against 100, and
smp_clk4's mean is 630.6 ps (595 +- 30).

The flow's routed clock plan check (``make top``'s last step,
``build/top31/logs/check_plan_routed.log``) reports 343 misses: 338 port
registers, delay-line ends 4 to 6 (584.3, 577.3 and 565.0 ps against 515
to 565), lane pin 0 (449.5 ps against 450 to 500) and table pin 1 (579.1
ps against 530 to 570).

Not run on run 31: the physical sign-off checks, the whole sign-off run
and idle power.

Top run 32: an eighth round
---------------------------

The eighth round (``flow/top/settings/eco8.tcl``) on run 31's
``eco7.odb``:

- the unretap checks the sixth round's moves again, now also where a
  buffer that a later step put in stands between the chain's head and
  the moved pin (grant[0]'s move at lane 0, behind the seventh round's
  slew mend BUFx4f);
- the slew mend gives a buffer or inverter at its largest size a
  BUFx16f beside it, not a BUFx4f.

From ``build/top32/logs/eco8_attempt1.log`` (d256567) and
``eco8_attempt2.log`` (3ed584f): the unmend took the two hold mend
buffers off capture_im[4] (setup -60.4 ps, hold 39.1 ps before); the
skew step put one pad each at capture_re[3], capture_re[23] and
capture_im[24]; the unretap moved rebuffer33423/A back (pin -45.3 ps,
-3.5 ps before the move) and, in the first attempt, removed the slew
mend buffer left without loads; the estimate read -21.6 ps after the
path mend. Both attempts then stopped in the final global routing of
every net (``eco_final_groute``) with ``vector::_M_range_check: __n
(which is 0) >= this->size() (which is 0)``, the second one with the
buffer left in place. On run 31's ``eco7.odb``, in sessions of their own
without the stage's timing, neither the unretap's move nor the unmend of
the two chained buffers, each followed by the incremental and then the
final global routing, stopped; the cause is not known. The third attempt
(55cfbcb) leaves the final global routing out, since on run 30 it had
not given the restored nets their upper layers either.

From ``build/top32/logs/eco8.log`` (the third attempt, 55cfbcb): the same
steps as before up to routing (unmend at capture_im[4], three skew pads,
rebuffer33423/A moved back with the slew mend buffer left in place
without loads); the estimate read -30.4 ps after the path mend. Routed
with 0 violations and extracted, the stage ends at **slow setup -64.7
ps**, hold +11.4 ps (func FF) and +10.2 ps (shift FF), and 1 pin over the
slew limit in the flow's own report (u_regs/_38651_/A1, 330.9 ps):

- grant[6] into capture_im[4], -64.7 ps: the hold mend put two delay
  buffers back at its D pin (48.8 and 29.4 ps), where the unmend had just
  taken two off. After the unmend its hold was under the mend margin of
  25 ps, and the estimate read its setup well inside the mend's setup
  cost. ``eco_mend_spare_unmended`` (e600e51, off in every round so far,
  not yet run in a stage) keeps the mend off such endpoints while their
  hold keeps the hold margin;
- grant[0] into lane 0's mt_req_ready, -29.0 ps, back on its old chain
  (run 31's fifth round read -3.5 ps there): place19758 and place19757,
  two BUFx12f, take 119.5 and 85.4 ps on the way to the lane;
- grant[6] into capture_im[24], -20.4 ps; capture_re[3] and
  capture_re[23] pass with their skew pads.

``signoff run signoff/columnar_agc.toml --only slack,clocks,electrical -j 6
--out build/signoff/top32-timing`` (at 5f228c7):

- **func setup at SS: -64.7 ps on 3 of 21,720 endpoints, TNS -0.114 ns**
  (capture_im[4], grant[0] into lane 0 -29.0 ps, capture_im[24] -20.4
  ps); setup passes at TT and FF, and hold passes in both modes at every
  corner (38 of the slack check's 39 items pass; the least hold slack is
  +10.2 ps);
- **slew over 0.32 ns on 1 pin at SS** in func and shift
  (u_regs/_38651_/A1, 0.3309 ns); rebuffer33423/A is inside again, and TT
  and FF pass;
- strobes: lane 1 +29.8 ps, lanes 0, 2 and 3 +32.1 to +36.2 ps;
- **clocks pass** (37 of 37 items): every port register inside its
  limit at every corner and clock-pin slew inside.

Run 32 was not taken to flat timing or the other project checks.

