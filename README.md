# Columnar-AGC

Columnar-AGC is the TRS measurement and AGC pre-settler of an eight-carrier
5G NR aggregation modem. For each carrier it measures the tracking reference
signal bursts and presets gain, timing, frequency and the channel estimator's
filter before data arrives. It is built in ASAP7 at 1228.8 MHz as eight
identical lane partitions (`agc_lane`, hardened once) and a top
(`columnar_agc`) with eight 256x128 TRS stores and two 256x256 filter tables.

![Top after its clock tree](runs/top_cts.png)

The design is **not signed off**. The lane partition is routed to GDS and
passes every sign-off check (build/signoff/lane-full3, recorded in
runs/signoff.csv). The top has scan and its clock tree and is globally routed
with overflow; it has no detailed routing, GDS or sign-off yet. The table
below gives every target against its latest measured figure, from commit
7dfc986 and the runs it names.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, ten runs on RTL | all pass | all pass | `make ci`, commit of this README |
| Update latency, all carriers bursting | 2,500 cycles | 166 cycles | bench `+test=workload` |
| RE stall cycles | 0 | 0 | bench `+test=workload` |
| Line and branch coverage | 90% | top 99.5% and 98.1%, lane 99.5% and 98.2% | sign-off coverage, `build/signoff/top-function` and `lane-function` |
| Mutants | 26 of 30, 14 of 20 control | top 26 of 30 and 17 of 20, lane 26 of 30 and 17 of 20 | sign-off mutants, `build/signoff/top-function2` and `lane-function` (lane before the last case change) |
| Lane cells | 52,000 (plan 26,000) | 36,810 | lane run 9 ([runs/lane_size.rst](runs/lane_size.rst)) |
| Top cells, own logic | 48,000 (1.5 x 32,000) | 46,438 | top run 3 synthesis, sign-off size |
| Lane setup / hold slack, sign-off | 0 / 0 | +9.5 / +4.9 ps | lane run 9, whole sign-off run `build/signoff/lane-full3` |
| Top setup slack at placement | -41 ps (5% of the period) | +3.6 ps, TNS 0 | top run 3 ([runs/top_place.rst](runs/top_place.rst)) |
| Top setup / hold slack after the tree | 0 / 0 | -122.8 / -142.0 ps (open) | top run 6 ([runs/top_route.rst](runs/top_route.rst)) |
| Strobe to gate slack | 30 ps | 65.9 ps after the tree (run 5); -48.8 to -67.1 ps for lanes 4 to 7 at global route before repair | top runs 5 and 6 |
| Lane clock tree insertion | 150 ps budget | 121 to 135 ps | lane run 9 |
| Clock slew at registers (lane) | 60 ps | 35.8 ps | lane run 9 |
| Lane utilization | 58% | 52.0% (open) | lane run 9 |
| Lane aspect ratio | 1.6:1 | 1.603:1 | lane run 9 |
| Top aspect ratio | 2.5:1 | 2.499:1 (762.48 x 305.10 um) | top placement |
| Channels | at most 12 um | 11.04 to 11.88 um | top placement |
| Lane static IR drop | 1% | 0.106% | lane run 9, sign-off ir |
| core_clk flops behind the nine gates | 95% | 98.1% (synthesized netlists) | `make check-gated-share` |
| SLVT share | 35% of cells | 23.0% (lane), 20.8% (top's own cells) | lane run 9, top run 3 |
| No control output unknown after reset | none | none | `make check-four-state` |
| Insertion 595 ps, axi_clk 714 ps, skew | see doc/plan.rst | after the tree: core_clk 601.2 ps mean, 643.7 ps max; axi_clk 678.8 ps mean, 528.6 to 718.5 ps (open); routed not measured | top run 6 |
| Routed arrival within 25 ps of the clock plan | 25 ps | after the tree: gates 408.8 to 409.3 ps, lane pins 439.4 to 440.3 ps, smp_clk pins 483.5 to 504.1 ps; routed not measured | top run 6 |
| Idle power at most 15% of full load | 15% | 5.73% (routed lane, synthesized top without its tree) | `make check-idle-power` |
| Top static IR drop | 2% | not measured | |

## What is closed and what is open

Closed: the specification and reference model, the full RTL at both levels,
the self-checking bench with the test of every serious review finding, the
lane from synthesis to GDS with a whole sign-off run, and at the top the
floorplan, power grid and feed points, placement, scan (two chains, 8 lockup
latches) and a clock tree built to the clock plan. `CORR_LAGS` is 3 (see
[runs/lane_size.rst](runs/lane_size.rst)). The project's own checks are all
written: floorplan, four-state reset, gated share, SLVT, idle power,
clock-path slew, insertion, scan shift simulation and flat timing.

Open, each with a row in [signoff/pending](signoff/pending): the top's
detailed routing, GDS and sign-off, which first need its logic spread out of
the channel under the lanes (see [runs/top_route.rst](runs/top_route.rst));
the top's paths from the reset synchronizer across the die and its core_clk
to axi_clk hold at the fast corner; flat timing, scan shift and the routed
clock checks of the top; and the lane's utilization (52% against 58%). RTL
freeze is not declared, because the top's open paths may still call for RTL
changes.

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
