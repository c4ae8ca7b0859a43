# Columnar-AGC

Columnar-AGC is the TRS measurement and AGC pre-settler of an eight-carrier
5G NR aggregation modem. For each carrier it measures the tracking reference
signal bursts and presets gain, timing, frequency and the channel estimator's
filter before data arrives. It is built in ASAP7 at 1228.8 MHz as eight
identical lane partitions (`agc_lane`, hardened once) and a top
(`columnar_agc`) with eight 256x128 TRS stores and two 256x256 filter tables.

![Routed top, top run 35](runs/top35_routed.png)

The design is **not signed off**. The lane partition, lane run 18 on the
RTL of ba63143, is routed to GDS at its outline (76.68 x 121.50 um, 58%)
and passes its whole sign-off run (SIGNOFF PASS, `build/signoff/lane18`,
recorded in runs/signoff.csv). The top, top run 35, is built on the same
RTL: top run 34 from synthesis through the first ECO round
([runs/top_run34.rst](runs/top_run34.rst)), placed and repaired against
lane run 17's views, then the second and third ECO rounds, fill, the final
stage and the GDS timed with lane run 18's views, by `make top` at 47b935d
([runs/top_run35.rst](runs/top_run35.rst)). Since then the top RTL keeps
the core logic's reset flop apart from lane 7's (08637e2). No layout of
that RTL is finished: top runs 36 and 37 lay it out on lane run 18's
views and stop in their ECO rounds (run 37 after its second of three;
[runs/top_run36.rst](runs/top_run36.rst),
[runs/top_run37.rst](runs/top_run37.rst)), and top run 38, the same flow
with the ECO of 2f0df65, stopped after its clock tree
([runs/top_run38.rst](runs/top_run38.rst)). None of them has had a whole
sign-off run or the project's checks. The figures below are top run 35's
unless a row says otherwise.

At sign-off on top run 35, func hold passes at every corner, shift hold
passes at every corner but for the axi_phase output (-6.5 ps at FF), the
signal and clock-tree slew limits hold, and every strobe keeps its 30 ps.
Func setup misses by 17.5 ps at the slow corner on 19 endpoints, carrier
0's power-word receivers behind lane_rst_n[7]. 14 of 606 core_clk port
registers lie outside the port-skew limit at SS, and two register clock
pins are over the 60 ps clock slew limit at TT; the worst of both is
re_ready[7], which the second round hung on a clock net far from it.
Sign-off's routing check finds one M2 spacing violation at lane 2's pins
and one VDD to VSS short on M1. What is left at sign-off stands in
[signoff/pending](signoff/pending), a row for each item that misses, with
its figure and run.

## Targets and results

Each figure names the run that measured it. Figures from runs before top
run 34 were taken on earlier RTL and layouts; the run records in
[runs/index.rst](runs/index.rst) give every run's figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on RTL | all pass | all pass | sign-off bench, `build/signoff/lane18` |
| Update latency, all carriers bursting | 2,500 cycles | 166 cycles | bench `+test=workload` |
| RE stall cycles | 0 | 0 | bench `+test=workload` |
| Line and branch coverage | 90% | 99.5% and 98.2% | sign-off coverage, `build/signoff/lane18` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30 and 18 of 20 | sign-off mutants, `build/signoff/lane18` (drawn in lane 0); survivors 99 and 100 only move a DFE word by a cycle or write state that a burst start clears, which no specified behaviour shows |
| Lane cells | 52,000 (plan 26,000) | 36,810 | lane run 18 synthesis |
| Top cells, own logic | 48,000 (1.5 x 32,000) | 47,067 | top run 10 synthesis (commit 42bd30f) |
| Lane setup / hold slack, sign-off | 0 / 0 | +14.9 / +4.4 ps | lane run 18, `build/signoff/lane18` |
| Top setup / hold slack, sign-off | 0 / 0 | func setup -17.5 ps at SS (19 endpoints, TNS -0.135 ns: carrier 0's power-word receivers behind lane_rst_n[7]), passes at TT and FF; func hold passes at every corner; shift hold passes at every corner; axi_phase output hold -6.5 ps in shift at FF | top run 35, `build/signoff/top35-timing` (slack, electrical, clocks, placement, goals and record) |
| Port register skew, sign-off | 5% of the period (40.7 ps) from the mean | core_clk: 14 of 606 port registers over at SS, worst re_ready[7] at 96.6 ps (2 at TT, 6 at FF); the other clocks pass | top run 35, sign-off clocks, `build/signoff/top35-timing` |
| Strobe to gate slack | 30 ps | worst +39.6 ps (lane 2), then +61.5 ps (lane 6) and more; the report lists five of the eight strobes | top run 35, sign-off's func setup at SS, `build/signoff/top35-timing` |
| Lane clock tree insertion | 121 ps (plan), 150 ps limit | core_clk 128.9 ps mean from its pin, skew 19.9 ps; smp_clk 56.9 ps | lane run 16 after its check stage, `scripts/check_insertion.tcl` (lane level) |
| Clock slew at registers (lane) | 60 ps | 35.8 ps | lane run 9 |
| Lane outline | 58%, 9,000 to 9,400 um2 | 9,316.6 um2 (76.68 x 121.50 um) | lane run 18, sign-off goals in `build/signoff/lane18` |
| Lane aspect ratio | 1.6:1 | 1.601:1 | lane run 16 floorplan, unchanged since |
| Top outline | 2.5:1, at most 213,000 um2 | 2.501:1, 727.92 x 291.06 um, 211,868 um2 | top run 15 floorplan; top run 34's die is 727.92 x 291.06 um in sign-off's placement survey (`build/signoff/top34-timing`) |
| Channels | at most 12 um | 10.80 to 11.88 um | top run 15 floorplan |
| Lane static IR drop | 1% | passes | sign-off ir, `build/signoff/lane18` |
| core_clk flops behind the nine gates | 95% | 96.34% (32,980 of 34,233, synthesized netlists of top run 34 and lane run 18) | `make check-gated-share` |
| SLVT share | 35% of cells | 24.15% (lane), 17.99% (top), 22.86% (block), without fill, taps and decap | lane run 18, top run 35, `make check-slvt` |
| No control output unknown after reset | none | none | `make check-four-state` at 08637e2 |
| Insertion 595 ps, axi_clk 714 ps, skew | see doc/plan.rst | every mean passes: core_clk 588.3 ps, the top's own data registers 594.6 ps, axi_clk 737.6 ps, smp_clk0 to 7 572.8 to 617.1 ps; core_clk skew 127.7 ps and axi_clk skew 125.2 ps (miss, 100) | top run 35, `make check-insertion` |
| Routed arrival within 25 ps of the clock plan | 25 ps | 166 misses: 86 AXI port registers, 39 smp_clk5 sample registers (up to 627.8 ps against 565 to 625), 37 DFE port registers, re_ready, store pins 6 and 7 and table pin 1 | top run 35, `make top`'s last step (`flow/top/check_clock_plan.tcl`) |
| Idle power at most 15% of full load | 15% | 14.28% (standard cells 24.672 of 172.736 mW, typical corner, SRAMs left out, zero-delay activity) | top run 35, `make check-idle-power` |
| Top static IR drop | 2% | VDD 1.854%, VSS 1.869% | top run 25, sign-off ir |
| Scan shift through every chain | all chains | 18 of 18 chains of the routed top, 39,233 scan flops; lane 2 of 2 | top run 35, `make check-scan-shift` |

## What is closed and what is open

Closed: the specification and reference model, the RTL at both levels, the
self-checking bench with a test for every serious review finding and for
each functional fault found since the freeze, the lane from synthesis to GDS
with a passing whole sign-off run, and at the top the floorplan, power grid
and feed points, placement, scan (two chains in the top and two in each lane, 8 lockup latches), the clock
tree, the scan clock's tree, routing, a routed timing ECO and GDS. The
project's own checks are all written (`make checks`); each has run on a
routed top, most of them last on earlier runs, as the table above says.

Open, each with a row in [signoff/pending](signoff/pending): the top's slack,
clock slew, routing and port-skew items at sign-off on top run 35 as above,
the flat timing of the top with its lanes (func setup -45.9 ps at SS; shift
hold -22.9 ps at FF), the routed clock arrivals against the clock plan and
the clock skew at insertion (see the table), and the top's record, which
needs a passing whole run. No whole top sign-off run has been made on top
run 35; DRC, LVS, grid, power and IR drop last ran on top run 25.

## RTL changes since the freeze

The RTL was frozen at commit 42bd30f. Since then, each change has come
either from a routed top run or from a functional fault, and each has its
run or test:

- Each lane's DFE word and valid bit pass a relay register on the way to
  the output bank, placed halfway from the lane's pin to the east edge
  (`flow/top/gates.tcl`), so the words reach the ports one cycle later.
  Lane 0's word took 711 ps to cross about 700 um routed (top run 17).
- An RE meets a closing window in the core_clk cycle in which `CTRL<k>`
  takes effect. The gate control takes the window it sends to the lane
  from its second register, so a burst whose last RE comes in the cycle the
  window closes completes (`+test=window_close`).
- At release edge 4 of a core reset the AXI divider and its port copy are
  set to 1, so the release can stretch a high phase of axi_clk but never
  suppresses a rising edge that `axi_phase` announced (`+test=axi`, with a
  master that takes its edges from `axi_phase`).
- The power meter's reset synchronizer asserts asynchronously in all three
  flops and releases through them on smp_clk, so no window is published
  after the lane's reset falls and the held word reads 0 until the first
  new window ends (`+test=power_reset`).

The three faults above were mended in one change (ba63143). Each of their
tests fails on the RTL before it and passes on it (the commit of the tests
gives the failing lines). On that RTL the bench, coverage, mutants,
gate-level simulation, equivalence and the rest of the lane's logic checks
pass in the lane's whole sign-off run. At the top, synthesis and the early
sign-off of its constraints run in `make ci`, and crossings passes on top
run 35 (`build/signoff/top35-crossings`); the top's own gate-level
simulation and equivalence have not run on it, since no whole top sign-off
run has been made. The RTL of 08637e2 differs from it only by the keep
attribute on the core logic's reset flop; the four-state check passes on
it (`make check-four-state` at 08637e2), and `make ci` runs the bench,
coverage and mutants on it.

## Building and testing

The tools are those installed on the build machine: the `signoff` command
(the project's sign-off, needed for every check), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3 with NumPy, and Tcl.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command (what `.ci/run` calls): the order of procedures in the flow's ECO script (`scripts/check_proc_order.py`); bench, coverage and mutants on RTL; the lane through its clock tree, with its floorplan check and early sign-off on the placed lane; the top synthesized on those lane views, with its early sign-off |
| `make lane` | the lane through GDS and its views |
| `make top` | the top through scan, its clock tree, the scan clock's tree, routing and the three routed timing ECO rounds to GDS, with its reports, checks and picture; `TOP_ECO_ROUNDS=N` takes fill from round N (0 for the routed database) |
| `make signoff` | every level from its sources, sign-off of both levels and the project's own checks |
| `make checks` | the project's own checks of targets that sign-off does not measure |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` is a link to a folder outside the checkout, so a rebuild starts from
committed files. Stages rebuild when the content of their inputs changes.

The flow's ECO has three rounds. The settings of the eight rounds that
top runs 25 to 32 went through, whose work the second and third rounds now
do, are kept in `flow/top/retired/settings` (rounds two to eight); they
run with the flow at 40553a0, where they sit in `flow/top/settings` beside
the first round's settings, and are not part of the build.

## Known weaknesses

- Top run 35 was placed, routed and repaired in its first ECO round (top run 34) against lane run 17's timing views, and in its second and third rounds and at sign-off with lane run 18's, on the RTL of ba63143. The tree stage's change for long leaf stars and the core logic's own reset flop came after it; top runs 36 to 38 have both.
- The tree stage repairs hold with both corners in one mode, where OpenSTA gives the generated axi_clk the slow corner's latency at the fast corner too. On top run 36 it put delay buffers on core_clk to axi_clk paths for a hold miss that the ECO's scenes, one a corner, do not show (u_regs/tbl_req, -127.4 ps in the stage's own figures); they cost setup on those paths.
- The core logic's reset comes from one flop for the whole die. On top run 36 its buffer chain to carrier 7's power-word receivers gave the worst setup paths after the first ECO round (-80.9 ps at SS). From the second round on, the ECO hangs such a launch register earlier on its clock tree (`rehang_launch`), within 40 ps of hold debt on the paths that it launches; in top run 37's second round it hung the reset flop 62.4 ps earlier, and func setup at SS came to -41.7 ps on the round's extraction. No sign-off has read a layout with it.
- Four ECO steps ran through a routed round for the first time in top run 37's second round, whose layout was not finished and not signed off: drivers at most 50 um apart on the way to a far hung port register (re_ready[7], hung 143 um and then 95 um from its tap), the clock pad at the register that launches an output short of hold (axi_phase took one pad, -13.9 to -5.1 ps of output hold at FF on estimates, and is left short), the launch rehang, and the hold buffer put up the worst hold path of an endpoint short of setup (2 of 434). The route mend has run only in a trial on lane run 18's routed database; no routed round of runs 36 and 37 left a violation for it.
- The resizer's insert_buffer stopped top run 37's third ECO round with EST-0104 (inconsistent parasitics state), for a cause inside the resizer that was not traced; the lane reset pads and the hold mend now put their buffers in by the database's own calls, as the path mend does, and have not yet run through a round that way.
- Top run 37's first ECO round ended 2.3 ps of setup and 1.7 ps of hold away from top run 36's on the same routed database, and the difference was not traced.
- On top run 33b the second ECO round of the former eight stopped with a segmentation fault in OpenSTA (`sta::SearchThru::searchThru`) soon after it took delay buffers off endpoints short of setup; the cause is not known, and the second round now leaves them in place.
- The first ECO round's hold mend puts a delay buffer at about a thousand endpoints in each of its six rounds (6,856 on top run 34), because thousands of scan hops lie within its 25 ps margin, and the count under the margin does not fall much after the second round. The buffers cost area and wire; setup keeps its margin, since the mend leaves endpoints short of setup alone.
- The second ECO round pads each lane's core_rst_n pin for the shift-mode removal check into the lanes' power-meter synchronizers, which the lane's functional views do not carry, from figures of top run 34's flat timing (73 ps at SS, 57 ps at FF); with one buffer's delay per corner it overshoots at SS (up to 83 ps over on top run 35).
- The lane's Liberty views carry scalar setup and hold constraints on its inputs, taken at the 30 ps input transition of the lane's view constraints, while the lane pins at the top see far more (up to 528 ps on top run 28). Sign-off, timing the lanes by their views, can read paths into the lanes better than flat timing does.
- The second ECO round's port mend hangs a late port register on a higher clock net with a driver at the tap; on top run 35 re_ready[7] came out 96.6 ps after the mean with 183.8 ps of clock slew at TT at sign-off, where the estimate had read it inside. Drivers now stand at most 50 um apart on the way to it.
- The select stage sends each lane's 68 request wires along the channel under the lanes, and global routing then overflows in that channel in its first pass (2,641 on top run 34); detailed routing still finishes with 0 violations.
- The ECO times the nets that a round changes on placement estimates, and long nets across the lane row can come back on M2 to M5, which read about 110 ps better on the estimate than routed (top runs 29 and 30).
- The power_reset test catches a first power window that starts early, not one that starts late, since the sample after the first window has the window's level. The brief stale word that a meter's own reset would bring back to 0 is not checked on its own.
- The window_close test takes the cycle in which a `CTRL<k>` write takes effect from the accepting edge of the write, and checks that prediction against the write's acceptance; its AXI-reset part checks only whether each burst completed or was abandoned, not the cycle in which EN falls after `axi_rst_n`.
- Mutants 99 and 100 survive. Inverting `bin_done` at reset moves some of carrier 4's DFE words one cycle later with the same values, and the specification bounds a DFE word's latency only by 2,500 cycles. A `busy` flag that reset does not clear is cleared four edges into the next burst, before anything reads it.
- The late-strobe section of `+test=abandon` catches a port that ignores outstanding metric responses only while the lane's request pipeline and the bench's AXI write latency stay within about 2 to 4 cycles of their present values.
- In `lane_loops`, `phase` is not cleared when `op` advances, so every loop step after the first takes 8 cycles instead of 5. The update latency stays within its budget (166 of 2,500 cycles).

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, bursts, arithmetic and resets
- [doc/plan.rst](doc/plan.rst): floorplan, clocking, budgets, power and test
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the runs and their records
