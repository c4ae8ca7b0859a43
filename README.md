# Columnar-AGC

Columnar-AGC is the TRS measurement and AGC pre-settler of an eight-carrier
5G NR aggregation modem. For each carrier it measures the tracking reference
signal bursts and presets gain, timing, frequency and the channel estimator's
filter before data arrives. It is built in ASAP7 at 1228.8 MHz as eight
identical lane partitions (`agc_lane`, hardened once) and a top
(`columnar_agc`) with eight 256x128 TRS stores and two 256x256 filter tables.

![Routed top, top run 31](runs/top31_routed.png)

The design is **not signed off**. The lane partition is routed to GDS at
its new outline (76.68 x 121.50 um, 58%) and passes every sign-off check
(SIGNOFF PASS, build/signoff/lane16b, lane run 16, recorded in
runs/signoff.csv). The top reaches GDS on it in top runs 15, 17 and 18, on
the RTL of 42bd30f, and in top runs 22 and 24 on the RTL with the DFE relay. Run 17 met the clock plan at every gate and lane clock
pin and put the core_clk and axi_clk registers at 594.9 and 729.9 ps
(plan 595 and 714), and its ECO moved the clock by at most 1.5 ps. The
flow now buffers long wires every 100 um, repairs setup on the global
routes with resistance-aware layers for the worst nets, and repairs hold
in the ECO with func and shift at both corners in scenes of their own
(runs/top_run17_18.rst). What is left at sign-off is listed below and in
signoff/pending. The DFE words crossed about 700 um at about 1 ps per um
routed, more than the cycle allows, so the RTL now registers each word
once on the way (see [RTL freeze](#rtl-freeze)); at sign-off on top run
22 the words keep +14.3 ps. Run 22 also routed the clock ahead of the
signals, which met the plan on the eastern half of the tree but put 177 um
of the trunk on M2, so the western gates came about 80 ps late; that step
is switched off again, and run 24, routed with the signals, has every
gate, lane, store and table clock pin inside its window
(runs/top_run20_24.rst). Top run 25 takes run 24's routed database
through two ECO rounds (runs/top_run25.rst): at sign-off its func setup is
-88.9 ps at SS on 29 endpoints (run 24: -185.7 ps on 70), func hold passes
at every corner, shift hold misses by 6.9 ps on one endpoint at FF, and
every strobe keeps +46.9 to +85.0 ps to its gate. Top run 26 adds a third
ECO round (useful skew at the failing registers and a path mend of cell
flavours, drives and lane-pin buffers; runs/top_run26.rst): func setup
-41.4 ps at SS on 8 endpoints, and hold passes in both modes at every
corner. Top run 27 adds a fourth round (runs/top_run27.rst): a pad
that brings the engine's gate to its planned arrival, late port
registers hung higher up their tree, and a slew mend that reads drivers
on their own outputs. At sign-off its func setup is -22.1 ps at SS on 15
endpoints, electrical passes, and one register, armed[7], is left
outside the port-register limit (60.4 ps) with 186 ps of clock-pin slew
and a hold miss (-37.8 ps in shift at FF), since it hung 141 um from its
tap on a bare wire. Top run 28 adds a fifth round (same record): with a
driver at its tap armed[7] is 45.2 ps after the mean and its hold is
-1.5 ps, but buffers put half way along long wires, which legalization
moved off their line, took func setup to -52.6 ps at SS. Top runs 29
and 30 add a sixth round on run 28 (runs/top_run29.rst). It takes out
those stray buffers, moves the engine gate's enable to the head of
grant[7]'s buffer chain (+6.4 ps routed on run 29, from -31.0), hangs
armed[7] on its tap's driver (15.6 ps after the mean on run 29, inside
the limit) and, on run 30, takes one pad off the launch clocks of three
gates' reset copies. At sign-off on run 30 hold passes in both modes at
every corner (func +10.9 ps, shift +7.5 ps at FF; runs 27 and 28 missed
on armed[7]) and every port register lies inside its limit at every
corner, also for the first time; armed[7]'s clock pin is over the slew
limit (75.9 ps at TT against 60). But func setup is -103.6 ps at SS on 7 endpoints: the nets that the
stray buffers had split came back on M2 to M5, where run 27 had them on
M6 and M7, and the engine's captures behind grant[6] miss. The table
gives every target against its latest measured figure, each from the run
it names.

Top run 31 rebuilds the fifth round on run 27's database with half-way
points kept clear of the blocks, then runs the sixth round and a seventh
and, as top run 32, an eighth (runs/top_run31.rst). The sixth round's chain moves, judged on placement
estimates, lost up to 128.9 ps routed; the seventh round moves the losing
ones back on the routed timing and pads each lane's core_rst_n for the
shift-mode removal check that the lane's views do not carry. At sign-off
on run 31 hold passes in both modes at every corner, every clock check
passes, and func setup is -60.4 ps at SS on 4 endpoints. Flat timing
passes shift hold at SS (+16.4 ps, from -97.9 ps on run 30). The eighth
round stopped twice in its final global routing, for a reason not yet
found; without that routing it reads -64.7 ps at SS at sign-off, with hold
and the clock checks passing and one pin over the slew limit.

Top run 33 rebuilds every level from committed files (the build folder of
the earlier runs was not on this machine): lane run 17 reproduces lane run
16 figure for figure and passes its whole sign-off run again (SIGNOFF
PASS, build/signoff/lane17), and the top is built in one pass from
synthesis on, with a new select stage after global placement that moves
the engine's request select onto its capture registers
(runs/top_run33.rst). On placement estimates after repair it took the
worst capture register from +14.8 ps to +270.6 ps of setup slack. Routed
and extracted before its first ECO round, run 33 reads -86.0 ps at the
slow corner in the flow's timing, with no capture register among the
worst paths; its ECO rounds were not run to the end, and it has no
sign-off figures. Run 33b rebuilds it from the repair stage on without
buffer removal in setup repair.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, ten runs on RTL | all pass | all pass | `make ci`, commit of this README |
| Update latency, all carriers bursting | 2,500 cycles | 166 cycles | bench `+test=workload` |
| RE stall cycles | 0 | 0 | bench `+test=workload` |
| Line and branch coverage | 90% | top 99.5% and 98.1%, lane 99.5% and 98.2% | sign-off coverage, `build/signoff/mutants-try` (top) and `lane-full5` (lane) |
| Mutants | 26 of 30, 14 of 20 control | top 30 of 30 and 18 of 20, lane 27 of 30 and 17 of 20 | sign-off mutants, `build/signoff/mutants-try` (top, with the boundary and late-strobe cases) and `lane-full5` (lane, all ten bench runs, its mutants drawn in lane 0); six lane survivors have no better test yet; survivors 99 and 100 only move a DFE word by a cycle or write state that a burst start clears, which no specified behaviour shows |
| Lane cells | 52,000 (plan 26,000) | 36,810 | lane run 9 ([runs/lane_size.rst](runs/lane_size.rst)) |
| Top cells, own logic | 48,000 (1.5 x 32,000) | 47,067 | top run 10 synthesis (commit 42bd30f) |
| Lane setup / hold slack, sign-off | 0 / 0 | +5.0 / +3.8 ps | lane run 16, whole sign-off run `build/signoff/lane16b` (SIGNOFF PASS), and its rebuild, lane run 17, `build/signoff/lane17` (SIGNOFF PASS, the same figures); lane run 9: +9.5 / +4.9 ps |
| Top setup slack at placement | -41 ps (5% of the period) | +3.6 ps, TNS 0 | top run 3 ([runs/top_place.rst](runs/top_place.rst)) |
| Top setup / hold slack after the tree and at global routing | 0 / 0 | top runs 22 and 24 (one tree): -174.5 ps after the tree (TNS -68.2 ns, table data enables); run 24: -289.1 ps at global routing before its setup repair and -197.3 ps after it (TNS -25.5 ns) (open) | top runs 22 (tree) and 24 (global routes), flow logs ([runs/top_run20_24.rst](runs/top_run20_24.rst)); run 18: -62.4, -266.2 and -108.5 ps |
| Top setup / hold slack, routed | 0 / 0 | top run 32, sign-off after an eighth ECO round: func setup -64.7 ps at SS (3 endpoints, TNS -0.114 ns), passes at TT and FF; hold passes in func and shift at every corner (open); top run 31, sign-off: func setup -60.4 ps at SS (4 endpoints, TNS -0.119 ns: grant[6] into capture_im[4] behind two hold mend buffers, grant[0] into lane 0 -45.3 ps, capture_re[3] -12.9 ps), passes at TT and FF; hold passes in func and shift at every corner (+11.2 and +10.5 ps at FF) (open); top run 30, sign-off: func setup -103.6 ps at SS (7 endpoints, TNS -0.34 ns: the engine's captures behind grant[6], whose restored nets were routed on M2 to M5), passes at TT and FF; hold passes in func and shift at every corner (+10.9 and +7.5 ps at FF); top run 29, the flow's routed timing (not taken to sign-off): -114.5 ps at SS, hold passes (open); top run 28, sign-off: func setup -52.6 ps at SS (15 endpoints, TNS -0.29 ns: the engine's captures behind grant[6], the engine gate's enable -31.0 ps), passes at TT (+67.0 ps) and FF; func hold passes at every corner (+11.1 ps at FF); shift hold -1.5 ps at FF on armed[7] (open); top run 27, sign-off: func setup -22.1 ps at SS (15 endpoints, TNS -0.093 ns: the table data enables from tbl_done, the engine gate's enable at -21.3 ps, gates 4 and 6's enables, grant[0] into lane 0), hold misses only on re_sos7 into armed[7] (func -22.6 ps at FF, shift -9.2 ps at TT and -37.8 ps at FF) and two table-write hops in shift at FF (-1.0 ps) (open); top run 26, sign-off: func setup -41.4 ps at SS (8 endpoints, TNS -0.114 ns: the engine gate's enable from the grant, lane 7's request into a capture register, two captures behind the grant, gate 4's enable from its reset copy, a table data enable), passes at TT (+55.3 ps) and FF; func hold passes at every corner (+10.0 ps at FF); shift hold passes at every corner (+4.3 ps at FF) (open); run 25: func setup -88.9 ps at SS (29 endpoints, TNS -0.74 ns: the engine's captures behind the arbiter's grant, lane 0's response levels, the table data enables, two gate enables from their reset copies; apart from those, the axi_phase output misses output setup by 3.0 ps), passes at TT (+44.1 ps) and FF; func hold passes at SS, TT and FF (+7.2 ps); shift hold passes at SS and TT, -6.9 ps at FF (1 endpoint, re_sos7 into armed[7]) (open); run 24: -185.7 ps (TNS -1.56 ns), -21.2 ps and -27.6 ps (FF); run 22: -144.9 ps, -30.8 ps and -38.4 ps | top runs 32 and 31, `build/signoff/top32-timing`, `top31-timing` ([runs/top_run31.rst](runs/top_run31.rst)); top run 30, `build/signoff/top30-timing`, and run 29, `build/top29/reports/eco6_after.setup.rpt` ([runs/top_run29.rst](runs/top_run29.rst)); top runs 28 and 27, `build/signoff/top28-timing`, `top27-timing` ([runs/top_run27.rst](runs/top_run27.rst)); top run 26, `build/signoff/top26-timing` ([runs/top_run26.rst](runs/top_run26.rst)); top run 25, slack check of `build/signoff/top25-timing` ([runs/top_run25.rst](runs/top_run25.rst)); runs 24 and 22: `top24-timing`, `top22-timing` ([runs/top_run20_24.rst](runs/top_run20_24.rst)) |
| Strobe to gate slack | 30 ps | top run 31: worst +29.8 ps (lane 1, 0.2 ps short), lanes 0, 2 and 3 +32.0 to +36.2 ps, lanes 4 to 7 +61.1 ps and above (open); top run 30: worst +29.5 ps (lane 1, 0.5 ps short), lanes 0, 2 and 3 +31.6 to +35.7 ps, lanes 4 to 7 +61.0 ps and above (open); top run 27: worst +30.4 ps (lane 1), lanes 0 to 3 +30.4 to +36.8 ps, lanes 4 to 7 +62.1 ps and above; top run 26: worst +46.9 ps (lane 2), lanes 0 to 4 +46.9 to +74.5 ps, lanes 5 to 7 above that; top run 25: +46.9 ps (lane 2) to +85.0 ps (lane 7), every lane over 30 ps; top run 24: -6.8 ps (lane 1) to +54.6 ps | sign-off's func setup at SS, `build/signoff/top31-timing`, `top30-timing`, `top27-timing`, `top26-timing`, `top25-timing`; run 24: `top24-timing` |
| Lane clock tree insertion | 121 ps (plan), 150 ps limit | core_clk 128.9 ps mean from its pin, skew 19.9 ps; smp_clk 56.9 ps | lane run 16 after its check stage, `scripts/check_insertion.tcl` (lane level) |
| Clock slew at registers (lane) | 60 ps | 35.8 ps | lane run 9 |
| Lane outline | 58%, 9,000 to 9,400 um2 | 57.9% expected, 9,316.6 um2 (76.68 x 121.50 um) | lane run 16, sign-off goals in `lane16b` |
| Lane aspect ratio | 1.6:1 | 1.601:1 | lane run 16 |
| Top outline | 2.5:1, at most 213,000 um2 | 2.501:1, 727.92 x 291.06 um, 211,868 um2 (open until signed off) | top run 15 floorplan |
| Channels | at most 12 um | 10.80 to 11.88 um | top run 15 floorplan |
| Lane static IR drop | 1% | passes (sign-off ir in `build/signoff/lane16b`); lane run 9: VDD 0.24%, VSS 0.28% | lane run 16 |
| core_clk flops behind the nine gates | 95% | 98.1% (synthesized netlists) | `make check-gated-share` |
| SLVT share | 35% of cells | 24.0% (lane), 19.5% (top), 23.2% (block), without fill, taps and decap | lane run 9, top run 9, `make check-slvt` |
| No control output unknown after reset | none | none | `make check-four-state` |
| Insertion 595 ps, axi_clk 714 ps, skew | see doc/plan.rst | top run 31: core_clk 586.5 ps, axi_clk 726.0 ps (pass); the top's own registers 607.3 ps (miss), skew core_clk 128.7 ps and axi_clk 127.9 ps (miss), smp_clk4 630.6 ps (miss); top run 30: core_clk 586.7 ps, axi_clk 726.4 ps (pass); the top's own registers 607.6 ps (miss), skew core_clk 128.8 ps and axi_clk 128.2 ps (miss), smp_clk4 628.8 ps (miss) (open); top run 27: core_clk 586.8 ps, axi_clk 725.8 ps (pass); the top's own registers 607.5 ps (miss, 595 +- 10), skew core_clk 127.6 ps and axi_clk 128.1 ps (miss, 100), smp_clk4 625.6 ps (miss) (open); top run 26: core_clk 585.4 ps, the top's own registers 594.1 ps, axi_clk 726.9 ps (pass); skew core_clk 122.1 ps and axi_clk 130.6 ps (miss, 100), smp_clk4 626.2 ps (miss, 595 +- 30), the other sample clocks pass (open); top run 25: skew 121.7 and 128.6 ps, smp_clk4 626.0 ps; top run 18, routed, mean of early and late arrivals: core_clk 600.0 ps, the top's own registers 602.5 ps, axi_clk 740.3 ps (pass); skew core_clk 121.0 ps and axi_clk 138.2 ps (miss, 100), smp_clk4 631.1 ps (miss, 595 +- 30), the other sample clocks pass (open) | top runs 31, 30, 27 (with the falling-edge reset copies read), 26 and 25, `make check-insertion`; top run 18, `scripts/check_insertion.tcl` (`build/checks_top18`); run 17: core_clk 596.5 ps, skew 180.0 ps; run 15 (late arrivals): axi_clk 876.6 ps |
| Routed arrival within 25 ps of the clock plan | 25 ps | top run 31 (make top's last step, build/top31/logs/check_plan_routed.log): 343 misses: 338 port registers, delay-line ends 4 to 6, lane pin 0 and table pin 1; top run 30: 341 misses: 204 coefficient, 101 AXI, 14 DFE, 13 smp_clk4 sample and 2 re_ready port registers, table pin 1, coef_ready, the AXI reset and axi_phase flops, lane pin 0 and delay-line ends 4 and 5; top run 27: 320 misses; every gate inside (gate 8 at 360.9 ps with its new pad), lane pin 0 0.6 ps early, table pin 1 at 578.5 ps and 204 coefficient port registers late behind gate 8, and the misses of run 26 on the AXI, DFE and re_ready registers, the axi_phase and AXI reset flops and delay-line ends 4 to 6; top run 26: every gate (416.7 to 452.4 ps), lane pin (450.0 to 486.2 ps), store pin (544.4 to 562.9 ps) and table pin inside; 127 misses: 92 AXI, 27 DFE, 2 re_ready and 1 coefficient port registers, the AXI reset catch flop, the axi_phase flop, delay-line ends 4 to 6; top run 25: every gate (417.8 to 453.3 ps), lane pin (451.2 to 487.0 ps), store pin (545.5 to 563.7 ps) and table pin inside; 218 misses: 114 DFE, 92 AXI, 6 coefficient and 2 re_ready port registers, the AXI reset catch flop, the axi_phase flop, delay-line ends 4 and 5; top run 24: 495 misses; top run 22: 290 misses, gates 0 to 3 at 513.3 to 516.8 ps behind the M2 trunk (open) | [runs/top30_clock_plan_routed.rst](runs/top30_clock_plan_routed.rst), [runs/top27_clock_plan_routed.rst](runs/top27_clock_plan_routed.rst), [runs/top26_clock_plan_routed.rst](runs/top26_clock_plan_routed.rst), [runs/top25_clock_plan_routed.rst](runs/top25_clock_plan_routed.rst), [runs/top24_clock_plan_routed.rst](runs/top24_clock_plan_routed.rst), [runs/top22_clock_plan_routed.rst](runs/top22_clock_plan_routed.rst) (generated by `flow/top/check_clock_plan.tcl`) |
| Idle power at most 15% of full load | 15% | top run 25: 14.27% (standard cells 24.648 of 172.725 mW; routed lane run 16 and routed top run 25 with their extracted SPEF, typical corner, bench workload's load window 24,230.8 to 27,092.1 ns and idle window 29,998.0 to 33,254.0 ns, SRAMs left out, zero-delay activity); top run 9: 12.12% (20.44 of 168.66 mW) | top run 25, `make check-idle-power` on `build/top25` (1,724 s); top run 9 |
| Top static IR drop | 2% | top run 25: VDD 1.854% (13.0 mV, at a leaf buffer of gate 5's free tree), VSS 1.869% (13.1 mV, gate 7's free tree); top run 10: VDD 1.71%, VSS 1.997%, both worst at axi_clk's first branch point | top run 25, sign-off ir in `build/signoff/top25-ir`; top run 10, `top-full10` |
| Scan shift through every chain | all chains | 18 of 18 chains of the routed top, 38,898 scan flops; lane 2 of 2 | top run 9, `make check-scan-shift` |

## What is closed and what is open

Closed: the specification and reference model, the full RTL at both levels
(frozen, with one change since, the DFE relay), the self-checking bench with the test of every serious review
finding, the lane from synthesis to GDS with a whole sign-off run (lane
run 16, at its new outline), and at
the top the floorplan, power grid and feed points, placement, scan (two
chains, 8 lockup latches), its clock tree, the scan clock's tree, routing,
a routed timing ECO in two rounds and GDS (top runs 9, 10, 13, 15, 18, 22, 24 and 25). `CORR_LAGS` is 3
(see [runs/lane_size.rst](runs/lane_size.rst)). The project's own checks
are all written and have run on the routed top (run 9): floorplan,
four-state reset, gated share, SLVT, idle power, clock-path slew,
insertion, the routed clock plan, scan shift simulation (all 18 chains
pass) and flat timing; flat timing, insertion and the routed clock plan
also on runs 10 and 13, and insertion and the routed clock plan on runs
17 and 18. In top run 10's whole sign-off run
(build/signoff/top-full10) lock, size, design, structure, bench, coverage,
equiv, rtl, gatesim, mutants, crossings, placement, grid, power, lvs, drc,
parasitics, corners, sdc, constrained, exceptions, macros, ir and goals
pass. Routing's items all pass (the check failed only on a pending row
that had nothing left under it, since removed), and levels passes once
the lane's whole run is current (top-levels).

Sign-off's clock checks pass on top runs 31 and 32
(build/signoff/top31-timing, top32-timing). On run 31:
every port register inside its limit at every corner (core_clk worst
29.6 ps at SS and 34.5 ps at FF against 40.7 ps) and clock-pin slew
inside at every corner (armed[7] at 51.3 ps at TT against 60; run 30 read
75.9 ps there).

Open, each with a row in [signoff/pending](signoff/pending): the top's
timing (top run 32 at sign-off: func setup -64.7 ps at SS on 3
endpoints, hold passes in both modes at every corner, slew over the limit
on 1 pin at SS; top run 31 at sign-off: func setup -60.4 ps at SS on 4
endpoints, hold passes in both modes at every corner, slew over the limit
on 2 pins at SS and 1 at TT and FF; top run 30 at sign-off: func setup -103.6 ps at SS on 7
endpoints behind grant[6], hold passes in both modes, slew over the
limit on 1 pin at SS and 8 at FF; top run 28 at sign-off: func setup -52.6 ps at SS on 15
endpoints, hold -1.5 ps in shift at FF on armed[7], one pin over the slew
limit; top run 27: func setup -22.1 ps at SS on 15 endpoints, hold -37.8
ps in shift at FF on armed[7], electrical passes; top run 26: func
setup -41.4 ps at SS on 8 endpoints, hold passes; run 25: func setup -88.9 ps at SS on 29
endpoints, the axi_phase output by 3.0 ps, shift hold -6.9 ps at FF on one
endpoint), the top's clock tree against
the clock plan (top run 30: 341 misses; top run 27: 320 misses, with table pin 1 and 204
coefficient port registers late behind the engine gate's new pad; top
run 26: every gate, lane, store and table pin inside, 127 misses on the
AXI, DFE, re_ready and coefficient port registers and three delay-line
ends) and the
insertion skews (top run 31: core_clk 128.7 ps, axi_clk 127.9 ps, the top's own registers at 607.3 ps, smp_clk4 at 630.6 ps; top run 30: core_clk 128.8 ps, axi_clk 128.2 ps, the top's own registers at 607.6 ps; top run 27: core_clk 127.6 ps, axi_clk 128.1 ps against 100, and the top's own registers at 607.5 ps against 595 +- 10; top run 26: core_clk 122.1 ps, axi_clk 130.6 ps), the flat
timing of the top with its lanes (top run 31: func setup -82.6 ps on grant[0] into lane 0, which the lane's view reads at -45.3 ps, func hold passes, shift hold +16.4 ps at SS and -8.7 ps at FF on re_data into lane 6's input registers; top run 30, with the lanes' own reset
exceptions stated for each lane in func mode: setup -103.6 ps as at
sign-off and -45.4 ps on rsp_level into lane 0, which the lane's view
passes (see [Known weaknesses](#known-weaknesses)), func hold passes, and
shift hold misses by 97.9 ps at SS on the removal from lane_rst_n into
the power meters' reset synchronizers; top run 27: setup -43.1 ps on the engine's response levels into lane 0, which sign-off passes on the lane's Liberty view, and the removal misses as on run 26; top run 26: setup -41.4 ps as at sign-off, and removal misses from lane_rst_n into the lanes' power-meter reset synchronizers, -98.4 ps in shift at SS, which the lanes' timing views do not carry; run 25: -200.3 ps on rsp_level into lane 0 behind the lane pins' slew), the top's outline goal (met by the
floorplan of runs 15 to 18, not yet signed off) and the top's record, which
needs a passing whole run. No whole top sign-off run has been made on the
new outline; on top run 25 placement, LVS, grid, power, macros, parasitics,
corners and routing pass (`build/signoff/top25-phys`), DRC passes on its
sampled windows (`top25-drc`), and static IR drop passes with the feed
points of the new grid (`top25-ir`); antenna is not applicable (the kit has
no antenna rules).

The ECO stage keeps the clock's cells and wires (top runs 17 and 18: the
clock moved at most 1.6 ps through it) and repairs hold in func and shift
at both corners, then mends what hold repair leaves with delay buffers.
In run 18 that mending put buffers at the lanes' input pins far from the
pins and cost those inputs up to 245.7 ps of setup; the stage now leaves
macro pins alone and places each buffer at its pin, and at sign-off on
run 22 no lane input misses setup. The ECO also mends slew on the
extracted parasitics by sizing up drivers or buffering (run 22: 52 slew
misses after repair_design, 3 after the mend, 11 pins at sign-off; run 24:
3 pins at sign-off). A second ECO round (`eco2`, top run 25) starts from
the first round's routed database: it keeps the registers and clock cells
in place while legalizing, times the nets that it changes from placement
instead of their stale extracted wires, takes pad buffers off the late
leaves of core_clk's port registers, takes the first round's delay buffers
off endpoints short of setup, and routes every signal net again. On run 25
it took hold at FF from -30.5 ps (func) and -48.8 ps (shift) to +7.7 ps
and -6.9 ps in the flow's timing. A third round (`eco3`, top run 26) puts
pad buffers at the clock pins of registers short of setup where hold
allows, and mends the cells of the failing paths (SL flavour, stronger
drives, a buffer beside a gate at its strongest, a buffer at far lane
pins), keeping each change only where its endpoints gain; it took the
flow's slow setup from -88.9 to -41.4 ps.

## RTL freeze

The RTL was frozen at commit 42bd30f and changed once since, for the DFE
relay below. Each change after the first freeze came from a routed top run
(runs/top_full.rst, runs/top_run10.rst, runs/top_run17_18.rst):

- Each lane's DFE word and valid bit pass a relay register on the way to
  the output bank, placed halfway from the lane's pin to the east edge
  (`flow/top/gates.tcl`), so the words reach the ports one cycle later.
  Lane 0's word took 711 ps to cross about 700 um routed (top run 17 after
  the ECO, setup slack -99.8 ps), and lane 1's missed by 108.5 ps on top
  run 18's global routes after setup repair. On the changed RTL the bench
  (22 runs), coverage (99.5% of lines, 98.1% of branches) and mutants
  (30 of 30, 18 of 20 in control logic) pass, and so does the four-state
  check. One mutant was drawn on the bank's load from the relay and was
  caught; no bench run ends a burst in the cycles before a core reset, so
  a mutant that dropped the relay valid bits' reset would likely survive.
  Top runs 20 to 24 are built on it (328 relay registers placed by
  `flow/top/gates.tcl`), and at sign-off on top run 22 the DFE words keep
  +14.3 ps. Gate-level simulation and equivalence have not run on it.
  Top runs 17 and 18 are on the RTL of 42bd30f.

- `core_in_reset` is the registered `core_reset_tail` alone, so no path runs
  from the core reset synchronizer's output across the die into the AXI
  register file (top run 8: -185.3 ps). `STATUS.CORE_RESET` now rises at
  edge 3 of a core reset, two edges before the core logic enters it
  (doc/interface.rst).
- `core_release_seen` carries a keep attribute, so synthesis no longer
  merges it with `core_stage_rst_n`, whose loads pulled the merged flop
  away from the divider (top run 9: -176.4 ps routed).
- Each carrier's shadow and active configuration groups take a registered
  copy of the synchronized AXI reset, in place of one reset net to all
  2,700 flops from the synchronizer (top run 9: -275.3 ps at SS, 1,207
  endpoints).

Bench (22 runs), coverage (99.5% of lines, 98.1% of branches), mutants (26
of 30, 17 of 20 in control logic) and the four-state check pass on it
(build/signoff/top-func10). From the freeze on, `make ci` runs coverage with
the bench and mutants on every landing, and an RTL change is a functional
ECO with its reason and a run that shows it.

## Building and testing

The tools are those installed on the build machine: the `signoff` command
(the project's sign-off, needed for every check), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3 with NumPy, and Tcl.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command (what `.ci/run` calls): the order of procedures in the flow's ECO script (`scripts/check_proc_order.py`); bench, coverage and mutants on RTL; the lane through its clock tree, with its floorplan check and early sign-off on the placed lane; the top synthesized on those lane views, with its early sign-off |
| `make lane` | the lane through GDS and its views |
| `make top` | the top through scan, its clock tree, the scan clock's tree, routing and the routed timing ECO to GDS, with its reports, checks and picture |
| `make signoff` | every level from its sources, sign-off of both levels and the project's own checks |
| `make checks` | the project's own checks of targets that sign-off does not measure |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` is a link to a folder outside the checkout, so a rebuild starts from
committed files. Stages rebuild when the content of their inputs changes.

## Known weaknesses

- Mutants 99 and 100 survive. Inverting `bin_done` at reset moves some of carrier 4's DFE words one cycle later with the same values, and the specification bounds a DFE word's latency only by 2,500 cycles. A `busy` flag that reset does not clear is cleared four edges into the next burst, before anything reads it.
- The late-strobe section of `+test=abandon` catches a port that ignores outstanding metric responses only while the lane's request pipeline and the bench's AXI write latency stay within about 2 to 4 cycles of their present values. An earlier strobe passes silently, and a later one fails on correct RTL.
- The lane's Liberty views carry scalar setup and hold constraints on its inputs, taken at the 30 ps input transition of the lane's view constraints. At the top the lane input pins see far more: on top run 28, 1,797 of 5,510 were over 60 ps and 49 over 200 ps, up to 528 ps on lane 0's response levels. Sign-off, timing the lanes by their views, therefore reads some paths into the lanes better than flat timing does: rsp_level[9] into lane 0 had +28.3 ps at its lane pin on the view (a query of run 28's final database with its extracted wires) and -43.1 ps flat (run 27; -45.4 ps on run 30).
- The lane views are written from the lane's functional constraints, so the top's shift-mode sign-off does not time core_rst_n against smp_clk inside a lane. Flat timing in shift mode showed removal misses from lane_rst_n into the power meters' reset synchronizers (-97.9 ps at SS on top run 30). The seventh ECO round pads each lane's core_rst_n pin to a lead over the lane's smp_clk pin that is a setting (`eco_lane_reset_removal`, derived from run 30's flat report), since the stage cannot see the check itself; on top run 31 flat shift hold passes at SS (+16.4 ps) and the removal misses are gone at FF too. A change in the lane's reset path or clock tree needs that setting measured again. In func mode the lane's own constraints declare that crossing asynchronous, and flat timing states the same exceptions for each lane.
- The ECO times the nets that a round changes on placement estimates. Long nets across the lane row come back on M2 to M5 unless the global routing sees them as critical, and it picks those by the same estimates. On top runs 29 and 30 the nets that the sixth round restored read about 110 ps better on the estimate than routed. The sixth round's retap step judged its moves on those estimates too: on top run 31 a move that read +415.2 ps on the estimate read -128.9 ps routed, and one undone move read -6301.1 ps, a figure outside any possible timing. The seventh and eighth rounds check the moves on the routed timing and move the losing ones back, and make no new ones.
- A skew pad at a capture register can leave its hold under the hold mend's margin (25 ps), and the mend then puts delay buffers at the register's D pin wherever the estimate reads its setup inside: on top run 31's seventh round two such buffers (78 ps routed) put grant[6] into capture_im[4] at -60.4 ps. The unmend of the next round takes them off, but on top run 32's eighth round the mend of the same round put two back (-64.7 ps routed). A setting that keeps the mend off endpoints that the unmend cleared (`eco_mend_spare_unmended`) is written but off in every round and has not run in a stage.
- The select stage (top run 33) sends each lane's 68 request wires along the channel under the lanes to the capture registers. Global routing then ended with 2,198 overflow in its first pass, mostly in that channel under lanes 3 to 6; detailed routing still finished with 0 violations. The arbiter's grant is both the lanes' ready and the select's gate, and with the select at the registers the grant's paths to the far lanes' ready pins and to the engine gate's enable are the worst on run 33 routed before its ECO (-49.5 to -86.0 ps).
- Setup repair before routing took out the repeaters in front of lane pins wherever the placement estimate read the bare wire faster; on top run 33 that left lane input pins up to 365 um from their last buffer. 05294f0 repairs without buffer removal; top run 33b, built on it, has not yet been routed at this record.
- On top run 33 the first ECO round's hold mend did not converge: about 1,490 endpoints stayed under its margin through six rounds, and it put in 7,696 delay buffers before the round was stopped. The cause is not known.
- In `lane_loops`, `phase` is not cleared when `op` advances, so every loop step after the first takes 8 cycles instead of 5. The update latency stays within its budget (166 of 2,500 cycles), and the RTL is frozen.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, bursts, arithmetic and resets
- [doc/plan.rst](doc/plan.rst): floorplan, clocking, budgets, power and test
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the runs and their records
