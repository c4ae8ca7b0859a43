# Columnar-AGC

Columnar-AGC is the TRS measurement and AGC pre-settler of an eight-carrier
5G NR aggregation modem. For each carrier it measures the tracking reference
signal bursts and presets gain, timing, frequency and the channel estimator's
filter before data arrives. It is built in ASAP7 at 1228.8 MHz as eight
identical lane partitions (`agc_lane`, hardened once) and a top
(`columnar_agc`) with eight 256x128 TRS stores and two 256x256 filter tables.

![Routed top, top run 9](runs/top_routed.png)

The design is **not signed off**. The lane partition is routed to GDS and
passes every sign-off check (build/signoff/lane-full3, recorded in
runs/signoff.csv). The top is routed to GDS for the first time (top run 9,
[runs/top_full.rst](runs/top_full.rst)) and its whole sign-off run in both
modes (build/signoff/top-full1) was still running its layout deck when
these figures were taken: of the checks that had reported, slack and
electrical (slew on the scan clock) miss and the rest pass, and the clock
tree misses the clock plan by about 100 to 190 ps.
The table gives every target against its latest measured figure, from
commit 433ed7c's RTL and the runs it names.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, ten runs on RTL | all pass | all pass | `make ci`, commit of this README |
| Update latency, all carriers bursting | 2,500 cycles | 166 cycles | bench `+test=workload` |
| RE stall cycles | 0 | 0 | bench `+test=workload` |
| Line and branch coverage | 90% | top 99.5% and 98.1%, lane 99.5% and 98.2% | sign-off coverage, `build/signoff/top-full1` (commit 433ed7c) and `lane-function` |
| Mutants | 26 of 30, 14 of 20 control | top 26 of 30 and 17 of 20, lane 26 of 30 and 17 of 20 | sign-off mutants, `build/signoff/top-full1` (commit 433ed7c) and `lane-function` (lane before the last case change); 7 survivors have no better test yet |
| Lane cells | 52,000 (plan 26,000) | 36,810 | lane run 9 ([runs/lane_size.rst](runs/lane_size.rst)) |
| Top cells, own logic | 48,000 (1.5 x 32,000) | 46,438 | top run 3 synthesis, sign-off size |
| Lane setup / hold slack, sign-off | 0 / 0 | +9.5 / +4.9 ps | lane run 9, whole sign-off run `build/signoff/lane-full3` |
| Top setup slack at placement | -41 ps (5% of the period) | +3.6 ps, TNS 0 | top run 3 ([runs/top_place.rst](runs/top_place.rst)) |
| Top setup / hold slack after the tree | 0 / 0 | -197.3 / -140.8 ps (open) | top run 8 ([runs/top_full.rst](runs/top_full.rst)) |
| Top setup / hold slack, routed | 0 / 0 | sign-off: func -275.3 / -179.9 ps, shift hold -1,491.4 ps; flat: the same in func (open) | top run 9, `build/signoff/top-full1`, `make check-flat-timing` |
| Strobe to gate slack | 30 ps | -69.1 to -119.7 ps for lanes 0 to 3 and 6, routed (open) | top run 9, flow's final report |
| Lane clock tree insertion | 150 ps budget | 121 to 135 ps | lane run 9 |
| Clock slew at registers (lane) | 60 ps | 35.8 ps | lane run 9 |
| Lane utilization | 58% | 52.0% (open) | lane run 9 |
| Lane aspect ratio | 1.6:1 | 1.603:1 | lane run 9 |
| Top aspect ratio | 2.5:1 | 2.499:1 (762.48 x 305.10 um) | top placement |
| Channels | at most 12 um | 11.04 to 11.88 um | top placement |
| Lane static IR drop | 1% | 0.106% | lane run 9, sign-off ir |
| core_clk flops behind the nine gates | 95% | 98.1% (synthesized netlists) | `make check-gated-share` |
| SLVT share | 35% of cells | 24.0% (lane), 19.5% (top), 23.2% (block), without fill, taps and decap | lane run 9, top run 9, `make check-slvt` |
| No control output unknown after reset | none | none | `make check-four-state` |
| Insertion 595 ps, axi_clk 714 ps, skew | see doc/plan.rst | routed: core_clk 765.1 ps mean, skew 817.2 ps; axi_clk 939.6 ps, skew 375.0 ps; smp_clk 626.1 to 665.6 ps, skew 100.8 to 121.1 ps (open) | top run 9, `make check-insertion` |
| Routed arrival within 25 ps of the clock plan | 25 ps | routed: gates 491.8 to 557.9 ps (plan 410), lane core_clk pins 548.8 to 592.4 ps (plan 445), stores and tables 659.6 to 748.8 ps (plan 550), lane smp_clk pins 507.5 to 548.3 ps (plan 495); 981 misses (open) | top run 9, `make top-check-plan-routed` |
| Idle power at most 15% of full load | 15% | 12.12% (20.44 of 168.66 mW; routed lane and routed top) | top run 9, `make check-idle-power` |
| Top static IR drop | 2% | VDD 1.77%, VSS 1.97% | top run 9, sign-off ir in `build/signoff/top-full1` (its VDD and VSS logs) |
| Scan shift through every chain | all chains | 18 of 18 chains of the routed top, 38,898 scan flops; lane 2 of 2 | top run 9, `make check-scan-shift` |

## What is closed and what is open

Closed: the specification and reference model, the full RTL at both levels,
the self-checking bench with the test of every serious review finding, the
lane from synthesis to GDS with a whole sign-off run, and at the top the
floorplan, power grid and feed points, placement, scan (two chains, 8 lockup
latches), its clock tree, routing and GDS (top run 9). `CORR_LAGS` is 3 (see
[runs/lane_size.rst](runs/lane_size.rst)). The project's own checks are all
written and have run on the routed top: floorplan, four-state reset, gated
share, SLVT, idle power, clock-path slew, insertion, the routed clock plan,
scan shift simulation (all 18 chains pass) and flat timing. In the top's
whole sign-off run (build/signoff/top-full1) size, design, bench, coverage,
mutants, gatesim, equiv, rtl, grid, lvs, power, placement, parasitics,
corners, macros, sdc, constrained, exceptions and ir had passed when this
was written, and drc passed in a run of its own (build/signoff/top-drc1); structure and crossings passed in runs of their own
(build/signoff/top-cross1 and top-cross2) once the lockup latches, the AXI
byte offset and the lane-port crossings were listed.

Open, each with a row in [signoff/pending](signoff/pending): the top's
timing (sign-off: func setup -275.3 ps, hold -179.9 ps at FF, shift hold
-1,491.4 ps), the scan clock, which crosses the die from one port buffer
(5.5 ns of slew at the sample clock muxes), the top's clock tree, which misses the clock plan by about 100 ps at the gates and
190 ps at the registers once routed; the flat timing of the top with its lanes; and the lane's
utilization (52% against 58%). RTL freeze is not declared: the runs call
for two more RTL changes at the top (see [runs/top_full.rst](runs/top_full.rst),
"Open after this pass"), and the top has not met timing on any RTL yet.

## Building and testing

The tools are those installed on the build machine: the `signoff` command
(the project's sign-off, needed for every check), OpenROAD-flow-scripts with
the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, Python 3 with NumPy, and Tcl.

| Command | What it does |
|---|---|
| `make -j3 ci` | the test command (what `.ci/run` calls): bench, coverage and mutants on RTL; the lane through its clock tree, with its floorplan check and early sign-off on the placed lane; the top synthesized on those lane views, with its early sign-off |
| `make lane` | the lane through GDS and its views |
| `make top` | the top through scan, its clock tree and routing to GDS, with its reports, checks and picture |
| `make signoff` | every level from its sources, sign-off of both levels and the project's own checks |
| `make checks` | the project's own checks of targets that sign-off does not measure |
| `make cases` | regenerates `tests/cases` from the reference model |

`build/` is a link to a folder outside the checkout, so a rebuild starts from
committed files. Stages rebuild when the content of their inputs changes.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, registers, bursts, arithmetic and resets
- [doc/plan.rst](doc/plan.rst): floorplan, clocking, budgets, power and test
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the runs and their records
