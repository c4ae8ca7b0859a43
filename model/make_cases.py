#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import agc_model as m
import cases as c
import plan as p

COMMAND = "python3 model/make_cases.py"
PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "agc_pkg.sv")


def package_lags():
    with open(PACKAGE) as handle:
        for line in handle:
            found = re.search(r"CORR_LAGS\s*=\s*(\d+)", line)
            if found:
                return int(found.group(1))
    raise SystemExit("CORR_LAGS not found in " + PACKAGE)
CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

SYMBOL_CYCLES = 900
SETTLE = 2600


def random_cinits(rng):
    return [int(rng.integers(1, 1 << 31)) for _ in range(4)]


def carrier_profile(rng, carrier):
    """A distinct channel for each carrier, so that the loops and bins move apart."""
    spread = [0.15, 0.4, 0.9, 1.6, 0.25, 1.1, 0.6, 2.2][carrier]
    doppler = [5, 40, 120, 300, 10, 200, 80, 20][carrier]
    offset = [60, -150, 300, -40, 500, -320, 120, -600][carrier]
    timing = [0.05, -0.2, 0.4, 0.1, -0.5, 0.25, -0.05, 0.6][carrier]
    snr = [25, 12, 18, 8, 30, 15, 5, 20][carrier]
    return p.carrier_channel(rng, spread, doppler, offset, timing, snr)


def choose_thresholds(values, count):
    values = sorted(values)
    result = []
    for i in range(count):
        q = values[min(len(values) - 1, int(len(values) * (i + 1) / (count + 1)))]
        result.append(max(1, min(0xFFFE, q)))
    return sorted(result)


def carrier_config(rng, carrier, power, symbols=4, spacing=(4, 10, 4)):
    shift = p.shift_for(power)
    burst = (symbols & 7) | (spacing[0] << 4) | (spacing[1] << 8) | (spacing[2] << 12) | (shift << 16)
    target = int(rng.integers(0x7400, 0x8C00))
    kp = int(rng.integers(0x20, 0x60))
    ki = int(rng.integers(0x08, 0x28))
    kt = int(rng.integers(0x20, 0x80))
    kf = int(rng.integers(0x20, 0x80))
    return m.BurstConfig(burst, target | (kp << 16) | (ki << 24), kt | (kf << 8), random_cinits(rng))


def make_records(plan, carrier, channel, cfg, power, count, first_time=0.0, tag="b", level=34.0):
    records = []
    raw_rms = p.raw_rms_for(power, cfg.norm_shift, level)
    for b in range(count):
        symbols = p.channel_symbols(plan.rng, channel, cfg.cinit, cfg.symbols, cfg.spacing,
                                    first_time + 0.02 * b, raw_rms)
        records.append(((tag, carrier, b), symbols))
    return records


def spread_thresholds(plan, jobs):
    """Sets thresholds from the bursts' own metrics so that every bin field varies."""
    ds, dop, snr = [], [], []
    for carrier, cfg, power, symbols in jobs:
        result = plan.metrics(symbols, cfg, power)
        ds.append(result["ds"])
        dop.append(result["dop"])
        snr.append(result["snr"])
    plan.set_thresholds(choose_thresholds(ds, 7), choose_thresholds(dop, 7), choose_thresholds(snr, 3))
    indexes = set()
    for carrier, cfg, power, symbols in jobs:
        indexes.add(plan.metrics(symbols, cfg, power)["index"])
    return indexes


def open_windows(plan, carriers, cycle):
    plan.case.axi_wait(cycle)
    for k in carriers:
        plan.set_ctrl(k, True, True)


def close_windows(plan, carriers, cycle):
    plan.case.axi_wait(cycle)
    for k in carriers:
        plan.set_ctrl(k, True, False)


def check_axi_before(plan, cycle):
    if plan.case.axi_time > cycle:
        raise p.ScheduleError("AXI work planned up to %d runs past %d" % (plan.case.axi_time, cycle))


# Workload

def case_workload(library):
    case = c.Case("workload", 0)
    plan = p.Plan(case, library, seed=11)
    carriers = range(8)
    # Radii chosen so that every bit of the power word is 0 for one carrier and 1 for another
    # Carrier 1 at radius 81 gives a word with bit 3 set, so its own receiver sees that bit too.
    radius = [52, 81, 88, 150, 250, 273, 311, 409]
    release = 20
    plan.releases = [release]
    for k in carriers:
        plan.sample_radius(k, 0, radius[k])
    power = [m.constant_power_word(50 * r * r) for r in radius]
    configs = [carrier_config(plan.rng, k, power[k]) for k in carriers]
    channels = [carrier_profile(plan.rng, k) for k in carriers]
    rounds = 4
    # Carrier 6 runs hot, so that its saturation count moves, and carrier 5 so low that the sums'
    # lowest bits reach the levels
    levels = [34.0] * 5 + [0.8, 80.0, 34.0]
    records = [make_records(plan, k, channels[k], configs[k], power[k], rounds, level=levels[k]) for k in carriers]

    jobs = [(k, configs[k], power[k], records[k][b][1]) for k in carriers for b in range(rounds)]
    case.note("workload: configuration")
    indexes = spread_thresholds(plan, jobs)
    plan.fill_tables(indexes)
    for k in carriers:
        plan.configure(k, configs[k])
        plan.set_ctrl(k, True, False)

    start = 21600
    check_axi_before(plan, start - 400)
    gaps = [0, 0, [7, 9, 11, 13, 17, 19, 23, 29], 0]
    offsets = [[97 * k for k in carriers], [0] * 8, [53 * k for k in carriers], [0] * 8]
    coef_modes = [c.COEF_HIGH, c.COEF_HIGH, c.COEF_HIGH, c.COEF_RANDOM]
    for r in range(rounds):
        open_windows(plan, carriers, start - 400)
        case.note("workload: round %d of %d" % (r + 1, rounds))
        if coef_modes[r] != c.COEF_HIGH:
            case.coef(start, coef_modes[r], 0x20)
        ends = []
        for k in carriers:
            gap = gaps[r][k] if isinstance(gaps[r], list) else gaps[r]
            strobes = p.strobe_times(start + offsets[r][k], SYMBOL_CYCLES, 4, gap)
            end, _ = plan.burst(k, strobes, records[k][r][0], records[k][r][1], gap=gap,
                                coef_latency=coef_modes[r] == c.COEF_HIGH)
            ends.append(end)
        if r == 1:
            case.mark(start + offsets[r][7] + 2, c.MARK_LOAD_START)
            case.mark(min(ends) - 2, c.MARK_LOAD_END)
        last = max(ends)
        if coef_modes[r] != c.COEF_HIGH:
            case.coef(last + SETTLE - 100, c.COEF_HIGH)
        close_windows(plan, carriers, last + SETTLE)
        for k in carriers:
            plan.read_status(k)
            case.read(m.carrier_reg(k, m.OFS_STAT_POWER), power[k])
        start = case.axi_time + 600
        if r == 1:
            case.mark(start - 400, c.MARK_IDLE_START)
            case.mark(start + 3600, c.MARK_IDLE_END)
            start += 4400
    end = lane_corners(plan, start, power)
    case.max_cycles = end + 2000
    return case



# Lane corners after the workload: symbol counts, spacings, abandons, saturation and the loop limits

LOOP_BURSTS = 20
LOOP_PERIOD = 2100
SMALL_POWER = 9
CORNER_RADII = [[1, 3, None, None, 7, 9, 15, 21], [None, None, 23, 33, None, 47, None, None]]


def clear_time(plan, carriers, cycle, step=150):
    """Moves a first strobe away from the power-word updates of the given carriers."""
    for _ in range(400):
        try:
            for k in carriers:
                plan.power_at(k, cycle)
            return cycle
        except p.ScheduleError:
            cycle += step
    raise p.ScheduleError("no strobe time clear of the power updates near %d" % cycle)


def rotating_symbols(n_sym, turn_re, turn_symbol, amplitude=85):
    """Descrambled REs whose phase advances by turn_re per RE and turn_symbol per symbol."""
    n = np.arange(m.SYMBOL_RES)
    targets = []
    for s in range(n_sym):
        phase = 2 * np.pi * (turn_re * n + turn_symbol * s)
        x = np.round(amplitude * np.cos(phase)) + 1j * np.round(amplitude * np.sin(phase))
        targets.append((x, x.copy()))
    return targets


def decay_symbols(n_sym, amplitude=127):
    """REs in pairs every six, so lags 2 and 4 correlate to exactly 0 and lag 1 stays large."""
    n = np.arange(m.SYMBOL_RES)
    x = np.where(n % 6 < 2, amplitude, 0) + 0j
    return [(x, x.copy()) for _ in range(n_sym)]


def lane_corners(plan, start, power):
    case = plan.case
    rng = np.random.default_rng(12)
    case.note("workload: lane corners")
    # Shifts of 10 to 12 let designed symbols reach every normalized value
    shift = [max(0, 10 - (pw.bit_length() - 1) // 2) for pw in power]
    configs = {
        0: carrier_config(rng, 0, power[0], 5, (1, 2, 3)),
        1: carrier_config(rng, 1, power[1], 6, (5, 6, 7)),
        5: carrier_config(rng, 5, power[5], 3, (15, 10, 0)),
        6: carrier_config(rng, 6, power[6], 0, (0, 0, 0)),
        7: carrier_config(rng, 7, power[7], 7, (8, 9, 11)),
    }
    # Carrier 6 takes the largest NORM_SHIFT, so every normalized value is 0, and carrier 7 runs 12 dB hot
    configs[6].burst = (configs[6].burst & ~(0xF << 16)) | (15 << 16)
    hot = max(0, configs[7].norm_shift - 2)
    configs[7].burst = (configs[7].burst & ~(0xF << 16)) | (hot << 16)
    for k, target in ((2, 0xFFFF), (3, 0x0000)):
        burst = 2 | (1 << 4) | (shift[k] << 16)
        configs[k] = m.BurstConfig(burst, target | (0xFF << 16) | (0xFF << 24), 0xFFFF, random_cinits(rng))
    configs[4] = m.BurstConfig(4 | (12 << 4) | (13 << 8) | (14 << 12) | (shift[4] << 16), configs[1].agc,
                               configs[1].loops, random_cinits(rng))

    # Burst contents
    records = {}
    for k in (0, 1, 5, 6):
        records[k] = make_records(plan, k, carrier_profile(plan.rng, k), configs[k], power[k], 1, tag="corner")[0]
    records[7] = make_records(plan, 7, carrier_profile(plan.rng, 7), configs[7], power[7], 1, tag="corner",
                              level=136.0)[0]
    records[4] = (("corner", 4, "decay"), p.designed_symbols(power[4], configs[4], decay_symbols(4)))
    records[2] = (("corner", 2, "up"), p.designed_symbols(power[2], configs[2], rotating_symbols(2, 0.45, 0.45)))
    records[3] = (("corner", 3, "down"), p.designed_symbols(power[3], configs[3],
                                                            rotating_symbols(2, -0.45, -0.45)))
    aborted = {k: make_records(plan, k, carrier_profile(plan.rng, k), plan.active[k], power[k], 1,
                               tag="aborted")[0] for k in (4, 5, 6)}
    # Carrier 0 ends on a held word of 9, whose exponent of 3 takes its mantissa from bits 2:0
    small = carrier_config(rng, 0, SMALL_POWER, 1)
    records["small"] = make_records(plan, 0, carrier_profile(plan.rng, 0), small, SMALL_POWER, 1, tag="small")[0]
    indexes = {plan.metrics(records[k][1], configs[k], power[k])["index"] for k in records if k != "small"}
    indexes.add(plan.metrics(records["small"][1], small, SMALL_POWER)["index"])
    plan.fill_tables(indexes)
    for k in range(8):
        if k not in (4, 5, 6):
            plan.configure(k, configs[k])

    # Strobes inside symbol 1, a few cycles after symbol 0, abandon carriers 4 to 6 with requests in flight
    t = clear_time(plan, range(8), case.axi_time + 600)
    open_windows(plan, range(8), t - 300)
    case.note("workload: abandons with metric requests in flight, five to seven symbols, spacings 1 to 15")
    for k, count in ((4, 2), (5, 4), (6, 7)):
        key, symbols = aborted[k]
        first = t + 37 * k
        second = c.symbol_last_cycle(first) + 1
        plan.abandoned_burst(k, [first, second], key, symbols, [m.SYMBOL_RES, count])
        case.strobe(k, second + count + 1)
    ends = []
    for k in (0, 1, 7):
        strobes = p.strobe_times(t + 53 * k, SYMBOL_CYCLES, 4)
        ends.append(plan.burst(k, strobes, records[k][0], records[k][1])[0])

    # Loop carriers: the integrators run into their limits, up on carrier 2 and down on carrier 3
    events = []
    loop_start = t
    for b in range(LOOP_BURSTS):
        loop_start = clear_time(plan, (2, 3), loop_start)
        for k in (2, 3):
            first = loop_start + 29 * (k - 2)
            strobes = [first, c.symbol_last_cycle(first) + 1]
            end, _ = plan.burst(k, strobes, records[k][0], records[k][1])
            events.append((end + 20, "rearm", k))
        loop_start += LOOP_PERIOD

    # Carriers 4 to 6 run their own bursts after the abandoned ones
    later = clear_time(plan, (4, 5, 6), max(ends) + 600)
    events.append((later - 1400, "configure", None))
    events.append((later - 300, "open", None))
    for k in (4, 5, 6):
        strobes = p.strobe_times(later + 41 * (k - 4), SYMBOL_CYCLES, configs[k].symbols)
        events.append((strobes[0], "burst", (k, strobes)))

    # Sample power steps, so the held words of idle lanes reach every gain table entry. The forced
    # gates keep those lanes clocked, because a gated lane takes the held word only at its own edges.
    steps = max(ends) + 1000
    # A second step on one lane waits two windows, so that the first one is published whole
    second = max(steps + int(2.1 * m.POWER_WINDOW * p.SMP_RATIO[7]), loop_start + 400)
    events.append((steps - 100, "gates", 0xF3))
    events.append((second - 100, "gates", 0xFF))

    # Strobes on forced-open lanes that are no longer armed start nothing and abandon nothing
    for k in (1, 7):
        case.strobe(k, steps + 200)
    for batch, radii in enumerate(CORNER_RADII):
        for k, r in enumerate(radii):
            if r is not None:
                events.append(([steps, second][batch], "sample", (k, r)))

    # Radius 1 for about 778 samples of one window gives 9 (738 to 819 samples do)
    window = m.POWER_WINDOW * p.SMP_RATIO[0]
    origin = plan.releases[-1] + p.POWER_START
    boundary = origin + window * math.ceil((second - origin) / window)
    events.append((int(boundary - 3000), "sample", (0, 0)))
    events.append((int(boundary + 3000), "sample", (0, 1)))
    events.append((int(boundary + 3000 + 778 * p.SMP_RATIO[0]), "sample", (0, 0)))
    small_strobe = int(boundary + window + 300)
    events.append((small_strobe - 400, "small", None))
    events.append((small_strobe, "burst", (0, [small_strobe])))

    last = max(ends)
    for when, kind, data in sorted(events, key=lambda event: event[0]):
        if kind == "sample":
            plan.sample_radius(data[0], when, data[1])
        elif kind == "burst":
            k, strobes = data
            if k == 0:
                end, _ = plan.burst(0, strobes, records["small"][0], records["small"][1], power=SMALL_POWER)
            else:
                end, _ = plan.burst(k, strobes, records[k][0], records[k][1])
            last = max(last, end)
        else:
            case.axi_wait(max(when, case.axi_time))
            if kind == "rearm":
                plan.set_ctrl(data, True, False)
                plan.set_ctrl(data, True, True)
            elif kind == "configure":
                for k in (4, 5, 6):
                    plan.set_ctrl(k, True, False)
                for k in (4, 5, 6):
                    plan.configure(k, configs[k])
            elif kind == "small":
                plan.set_ctrl(0, True, False)
                plan.configure(0, small)
                plan.set_ctrl(0, True, True)
            elif kind == "gates":
                plan.write(m.REG_GATE_FORCE, data)
            elif kind == "open":
                for k in (4, 5, 6):
                    plan.set_ctrl(k, True, True)
            if case.axi_time > when + 600:
                raise p.ScheduleError("AXI work of the lane corners runs late at %d" % when)
    close_windows(plan, range(8), max(case.axi_time + 10, last + SETTLE))
    for k in range(8):
        plan.read_status(k)

    # Wait for the last sample step to reach the held words, then read them
    settle = max(second + int(2.2 * m.POWER_WINDOW * p.SMP_RATIO[7]), int(boundary + 2 * window + 200))
    settle = clear_time(plan, range(8), max(settle, case.axi_time + 100), step=40)
    case.axi_wait(settle)
    for k in range(8):
        case.read(m.carrier_reg(k, m.OFS_STAT_POWER), plan.power_at(k, settle))
    plan.write(m.REG_GATE_FORCE, 0)
    return case.axi_time


# Thresholds equal to the burst metrics, a saturated delay spread and a shift of 16

def metric_boundaries(plan, start):
    case = plan.case
    rng = np.random.default_rng(13)
    case.note("%s: thresholds at the metrics, a saturated delay spread and a shift of 16" % case.name)
    t = clear_time(plan, (2, 3, 5), start + 1500)
    power = {k: plan.power_at(k, t) for k in (2, 3, 5)}

    # Carrier 2 saturates the delay spread, carrier 5 decays to exactly 0 at lags 2 and 4 but stays
    # below the limit, and carrier 3 takes a shift of 16, where the rounding constant is 2^15
    configs = {}
    for k in (2, 5):
        shift = max(0, 10 - (power[k].bit_length() - 1) // 2)
        configs[k] = m.BurstConfig(1 | (shift << 16), plan.active[k].agc, plan.active[k].loops,
                                   random_cinits(rng))
    shift = 16 - (power[3].bit_length() - 1) // 2
    configs[3] = m.BurstConfig(2 | (1 << 4) | (shift << 16), plan.active[3].agc, plan.active[3].loops,
                               random_cinits(rng))
    records = {
        2: (("boundary", 2), p.designed_symbols(power[2], configs[2], decay_symbols(1))),
        5: (("boundary", 5), p.designed_symbols(power[5], configs[5], decay_symbols(1, amplitude=40))),
        3: make_records(plan, 3, carrier_profile(plan.rng, 3), configs[3], power[3], 1, tag="boundary",
                        level=5.0)[0],
    }
    results = {k: plan.metrics(records[k][1], configs[k], power[k]) for k in records}
    if results[2]["ds"] != 0xFFFF or results[5]["ds"] >= 0xFFFF:
        raise p.ScheduleError("delay spreads %d and %d miss their cases" % (results[2]["ds"], results[5]["ds"]))

    # Each metric meets a pair of thresholds, one equal to it and one just above it. The one-symbol
    # bursts have a Doppler metric of 0, and the top delay-spread threshold stands at 0xFFFF, which
    # only a clipped delay spread reaches.
    ds = [results[5]["ds"], results[5]["ds"] + 1, results[3]["ds"], results[3]["ds"] + 1, 0, 0x8000, 0xFFFF]
    dop = [results[3]["dop"], results[3]["dop"] + 1, 0, 1, 0x4000, 0x8000, 0xFFFF]
    snr = [results[3]["snr"], results[3]["snr"] + 1, results[2]["snr"]]
    if max(ds + dop + snr) > 0xFFFF:
        raise p.ScheduleError("a metric of the boundary bursts is at its limit")
    plan.set_thresholds(ds, dop, snr)
    indexes = {plan.metrics(records[k][1], configs[k], power[k])["index"] for k in records}
    plan.fill_tables(indexes)
    for k in records:
        plan.configure(k, configs[k])
    open_windows(plan, records, t - 300)
    ends = []
    for k in records:
        strobes = p.strobe_times(t + 20 * k, SYMBOL_CYCLES, configs[k].symbols)
        if plan.power_at(k, strobes[0]) != power[k]:
            raise p.ScheduleError("power word of carrier %d moves before its burst" % k)
        ends.append(plan.burst(k, strobes, records[k][0], records[k][1])[0])
    close_windows(plan, records, max(ends) + SETTLE)
    for k in records:
        plan.read_status(k)
    return case.axi_time


# Shared carriers at zero sample power, so the held power word stays 0 across resets

ZERO_RECORDS = 6
_zero_sets = {}


def zero_power_set(library, carrier):
    """Configuration and records of one carrier for cases that keep the samples at 0."""
    if carrier not in _zero_sets:
        rng = np.random.default_rng(100 + carrier)
        cfg = carrier_config(rng, carrier, 0)
        channel = carrier_profile(rng, carrier)
        raw_rms = p.raw_rms_for(0, cfg.norm_shift)
        records = []
        for b in range(ZERO_RECORDS):
            symbols = p.channel_symbols(rng, channel, cfg.cinit, cfg.symbols, cfg.spacing, 0.02 * b, raw_rms)
            records.append((("zero", carrier, b), symbols))
        _zero_sets[carrier] = (cfg, records)
    return _zero_sets[carrier]


def zero_setup(case, library, seed, note, extra_indexes=()):
    plan = p.Plan(case, library, seed)
    sets = [zero_power_set(library, k) for k in range(8)]
    case.note(note)
    jobs = [(k, sets[k][0], 0, symbols) for k in range(8) for _, symbols in sets[k][1]]
    indexes = spread_thresholds(plan, jobs)
    plan.fill_tables(indexes | set(extra_indexes))
    for k in range(8):
        plan.configure(k, sets[k][0])
        plan.set_ctrl(k, True, False)
    return plan, sets


def round_strobes(start, offsets, n_sym=4, gap=0, spacing=SYMBOL_CYCLES):
    return [p.strobe_times(start + offsets[k], spacing, n_sym, gap) for k in range(8)]


# Coefficient stream under back-pressure

def case_coef(library):
    case = c.Case("coef", 0)
    plan, sets = zero_setup(case, library, 21, "coef: configuration", extra_indexes=[255])
    carriers = range(8)

    # Eight carriers end together while coef_ready drops 0 to 3 cycles after each beat
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("coef: eight carriers end together, coef_ready dropping after each beat")
    case.coef(start, c.COEF_DROP)
    ends = []
    for k in carriers:
        strobes = p.strobe_times(start, SYMBOL_CYCLES, 4)
        end, _ = plan.burst(k, strobes, sets[k][1][0][0], sets[k][1][0][1], coef_latency=False)
        ends.append(end)
    assert len(set(ends)) == 1
    close_windows(plan, carriers, max(ends) + SETTLE)
    case.coef(max(ends) + SETTLE, c.COEF_HIGH)

    # coef_ready held low for 3000 cycles, DFE words must still leave in time
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("coef: coef_ready held low for 3000 cycles after the bursts end")
    ends = []
    for k in carriers:
        strobes = p.strobe_times(start + 31 * k, SYMBOL_CYCLES, 4)
        end, _ = plan.burst(k, strobes, sets[k][1][1][0], sets[k][1][1][1], coef_latency=False)
        ends.append(end)
    case.coef(min(ends) - 50, c.COEF_LOW)
    case.coef(max(ends) + 3000, c.COEF_HIGH)
    close_windows(plan, carriers, max(ends) + 3000 + SETTLE)

    # coef_ready held low across two bursts of every carrier: pending slots are overwritten
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("coef: coef_ready held low across two bursts of every carrier")
    case.coef(start, c.COEF_LOW)
    ends = []
    first = []
    for k in carriers:
        strobes = p.strobe_times(start + 17 * k, SYMBOL_CYCLES, 4)
        end, result = plan.burst(k, strobes, sets[k][1][2][0], sets[k][1][2][1], coef_latency=False,
                                 coef_flags=c.EXP_MAY_SKIP)
        first.append(result["index"])
        ends.append(end)
    assert 255 not in first
    close_windows(plan, carriers, max(ends) + 600)

    # Thresholds of 0 move every second index to 255, so the two pairs of a carrier differ
    saved = list(plan.threshold_words)
    plan.set_thresholds([0] * 7, [0] * 7, [0] * 3)
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    ends = []
    for k in carriers:
        strobes = p.strobe_times(start + 17 * k, SYMBOL_CYCLES, 4)
        end, result = plan.burst(k, strobes, sets[k][1][3][0], sets[k][1][3][1], coef_latency=False)
        assert result["index"] == 255
        ends.append(end)
    case.coef(max(ends) + SETTLE, c.COEF_HIGH)
    case.skips_min(1)
    close_windows(plan, carriers, max(ends) + SETTLE + 100)
    plan.threshold_words = saved
    for i, value in enumerate(saved):
        plan.write(m.REG_TH_DS + 4 * i, value)
    case.max_cycles = case.axi_time + 4000
    return case


# Abandoned bursts

def case_abandon(library):
    case = c.Case("abandon", 0)
    plan, sets = zero_setup(case, library, 31, "abandon: configuration")
    carriers = range(8)
    rec = lambda k, b: sets[k][1][b]

    # Each carrier leaves its burst in a different phase
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("abandon: carrier_en and the window cleared in each phase of a burst")
    offsets = [211 * k for k in carriers]
    strobes = round_strobes(start, offsets)
    actions = []

    # Carrier 0: EN cleared in the middle of symbol 0
    plan.abandoned_burst(0, strobes[0][:1], rec(0, 0)[0], rec(0, 0)[1], [400])
    actions.append((c.re_cycle(strobes[0][0], 399) + 10, 0, False, False))
    # Carrier 1: EN cleared in the middle of symbol 1
    plan.abandoned_burst(1, strobes[1][:2], rec(1, 0)[0], rec(1, 0)[1], [819, 300])
    actions.append((c.re_cycle(strobes[1][1], 299) + 10, 1, False, False))
    # Carrier 2: EN cleared just after symbol 1, with its metric requests in flight
    plan.abandoned_burst(2, strobes[2][:2], rec(2, 0)[0], rec(2, 0)[1], [819, 819])
    actions.append((c.symbol_last_cycle(strobes[2][1]) + 2, 2, False, False))
    # Carrier 3: window closed in the middle of symbol 2
    plan.abandoned_burst(3, strobes[3][:3], rec(3, 0)[0], rec(3, 0)[1], [819, 819, 500])
    actions.append((c.re_cycle(strobes[3][2], 499) + 10, 3, True, False))
    # Carrier 4: a strobe before the 819th RE of symbol 2
    plan.abandoned_burst(4, strobes[4][:2] + [strobes[4][2]], rec(4, 0)[0], rec(4, 0)[1], [819, 819, 600])
    early = c.re_cycle(strobes[4][2], 599) + 2
    case.symbol(4, early, 999, plan.record(rec(4, 0)[0], rec(4, 0)[1])[3])
    # Carrier 5: EN cleared in symbol 3 while coef_ready is low
    plan.abandoned_burst(5, strobes[5], rec(5, 0)[0], rec(5, 0)[1], [819, 819, 819, 200])
    actions.append((c.re_cycle(strobes[5][3], 199) + 10, 5, False, False))
    # Carrier 6: EN cleared after its last RE, so the burst still completes
    end6, _ = plan.burst(6, strobes[6], rec(6, 0)[0], rec(6, 0)[1], coef_latency=False)
    actions.append((end6 + 12, 6, False, False))
    # Carrier 7: a plain burst
    end7, _ = plan.burst(7, strobes[7], rec(7, 0)[0], rec(7, 0)[1], coef_latency=False)
    case.coef(strobes[5][3] - 100, c.COEF_LOW)
    case.coef(max(end6, end7) + 1500, c.COEF_HIGH)
    for when, k, window_only, _ in sorted(actions):
        case.axi_wait(when)
        if window_only:
            plan.set_ctrl(k, True, False)
        else:
            plan.set_ctrl(k, False, False)
    last = max(end6, end7, early + 900)
    case.axi_wait(last + SETTLE)
    for k in carriers:
        plan.set_ctrl(k, True, False)
    for k in carriers:
        plan.read_status(k)

    # The next burst of every carrier matches the model
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("abandon: next bursts after the abandoned ones")
    ends = [plan.burst(k, p.strobe_times(start + 23 * k, SYMBOL_CYCLES, 4), rec(k, 1)[0], rec(k, 1)[1])[0]
            for k in carriers]
    close_windows(plan, carriers, max(ends) + SETTLE)
    for k in carriers:
        plan.read_status(k)

    # axi_rst_n alone in the middle of symbol 1 of every carrier
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("abandon: axi_rst_n alone in the middle of every burst")
    strobes = round_strobes(start, [29 * k for k in carriers])
    cut = c.re_cycle(strobes[7][1], 300)
    for k in carriers:
        n1 = 0
        while c.re_cycle(strobes[k][1], n1) < cut - 5:
            n1 += 1
        plan.abandoned_burst(k, strobes[k][:2], rec(k, 2)[0], rec(k, 2)[1], [819, n1])
    case.reset(cut, axi_ps=int(8 * c.CORE_PS) + 10, offset_ps=300)
    plan.threshold_words = [m.RESET_THRESHOLD] * 10
    for k in carriers:
        plan.shadow[k] = m.BurstConfig()
        plan.active[k] = m.BurstConfig()
        plan.ctrl[k] = 0
    case.axi_wait(cut + 40)
    case.note("abandon: registers after axi_rst_n")
    case.read(m.carrier_reg(3, m.OFS_CTRL), 0)
    case.read(m.carrier_reg(3, m.OFS_BURST), m.RESET_BURST)
    case.read(m.REG_TH_DS, m.RESET_THRESHOLD)
    spread_thresholds(plan, [(k, sets[k][0], 0, s) for k in carriers for _, s in sets[k][1]])
    for k in carriers:
        plan.configure(k, sets[k][0])
        plan.set_ctrl(k, True, False)
    for k in carriers:
        plan.read_status(k)

    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("abandon: bursts after axi_rst_n")
    ends = [plan.burst(k, p.strobe_times(start + 23 * k, SYMBOL_CYCLES, 4), rec(k, 3)[0], rec(k, 3)[1])[0]
            for k in carriers]

    # Core reset between symbols 2 and 3, with the window left open
    close_windows(plan, carriers, max(ends) + SETTLE)
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("abandon: core reset between symbols 2 and 3")
    strobes = round_strobes(start, [0] * 8, spacing=1300)
    for k in carriers:
        plan.abandoned_burst(k, strobes[k][:3], rec(k, 4)[0], rec(k, 4)[1], [819, 819, 819])
    cut = c.symbol_last_cycle(strobes[0][2]) + 100
    case.reset(cut, core_ps=int(12 * c.CORE_PS), offset_ps=200)
    for k in carriers:
        plan.lanes[k].reset()
    # Strobes in the window that was open across the reset are ignored
    after = cut + 300
    for k in carriers:
        case.symbol(k, after + 7 * k, 900, plan.record(rec(k, 4)[0], rec(k, 4)[1])[3])
    case.axi_wait(after + 1200)
    for k in carriers:
        plan.read_status(k)
    close_windows(plan, carriers, case.axi_time + 10)

    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("abandon: bursts after the core reset, with new windows")
    ends = [plan.burst(k, p.strobe_times(start + 23 * k, SYMBOL_CYCLES, 4), rec(k, 5)[0], rec(k, 5)[1])[0]
            for k in carriers]
    close_windows(plan, carriers, max(ends) + SETTLE)

    # A carrier enabled inside an open window waits for the next window
    case.note("abandon: carriers enabled inside an open window")
    for k in carriers:
        plan.set_ctrl(k, False, True)
    for k in carriers:
        plan.set_ctrl(k, True, True)
    start = case.axi_time + 300
    for k in carriers:
        for s, strobe in enumerate(p.strobe_times(start + 13 * k, SYMBOL_CYCLES, 4)):
            case.symbol(k, strobe, 901, plan.record(rec(k, 0)[0], rec(k, 0)[1])[s])
    case.axi_wait(start + 4 * SYMBOL_CYCLES + SETTLE)
    close_windows(plan, carriers, case.axi_time)
    for k in carriers:
        plan.read_status(k)
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    ends = [plan.burst(k, p.strobe_times(start + 23 * k, SYMBOL_CYCLES, 4), rec(k, 0)[0], rec(k, 0)[1])[0]
            for k in carriers]
    close_windows(plan, carriers, max(ends) + SETTLE)
    for k in carriers:
        plan.read_status(k)

    # A strobe on a re-armed carrier while its lane still waits for an abandoned burst's responses.
    # The window closes while the lane presents the symbol's four metric requests, 13 to 20 cycles
    # after the last RE, and opens again at once. The first strobe comes about 20 cycles after the
    # abandonment and a few cycles before the last response, so it starts nothing and disarms the
    # carrier, and the second strobe starts nothing either.
    case.note("abandon: strobe on a re-armed carrier while the lane finishes an abandoned burst")
    start = case.axi_time + 600
    open_windows(plan, [0], start - 400)
    last = plan.abandoned_burst(0, [start], rec(0, 1)[0], rec(0, 1)[1], [m.SYMBOL_RES])
    case.axi_wait(last + 10)
    plan.set_ctrl(0, True, False)
    plan.set_ctrl(0, True, True)
    case.strobe(0, last + 40)
    case.strobe(0, last + 240)
    close_windows(plan, [0], last + 600)
    plan.read_status(0)
    start = case.axi_time + 600
    open_windows(plan, [0], start - 400)
    end, _ = plan.burst(0, p.strobe_times(start, SYMBOL_CYCLES, 4), rec(0, 2)[0], rec(0, 2)[1])
    close_windows(plan, [0], end + SETTLE)
    plan.read_status(0)
    case.max_cycles = case.axi_time + 3000
    return case


# re_ready and the lane reset

def case_ready(library):
    case = c.Case("ready", 0)
    plan, sets = zero_setup(case, library, 41, "ready: configuration")
    carriers = range(8)
    rec = lambda k, b: sets[k][1][b]
    lengths = [4, 9, 30]
    start = case.axi_time + 600
    for r, length in enumerate(lengths):
        open_windows(plan, carriers, start - 400)
        case.note("ready: core reset of %d cycles across eight phases of a streaming burst" % length)
        cut = start + 2600 + 3 * r
        edge = cut + 5
        strobes = [
            [edge],
            [edge - 1],
            [edge - 400],
            [edge - 819],
            [edge - 900, edge + 40],
            [edge - 2400, edge - 1500, edge - 400],
            [edge - 3 * 950 - 819, edge - 2 * 950 - 819, edge - 950 - 819, edge - 819],
            [edge - 3 * 950 - 869, edge - 2 * 950 - 869, edge - 950 - 869, edge - 869],
        ]
        for k in carriers:
            key, symbols = rec(k, r)
            addresses = plan.record(key, symbols)
            for s, strobe in enumerate(strobes[k]):
                case.symbol(k, strobe, 800 + r, addresses[s])
        case.reset(cut, core_ps=int(length * c.CORE_PS) + 5, offset_ps=150 + 40 * r)
        for k in carriers:
            plan.lanes[k].reset()
        case.axi_wait(cut + 1200)
        for k in carriers:
            plan.read_status(k)
        close_windows(plan, carriers, case.axi_time + 10)
        start = case.axi_time + 600

    open_windows(plan, carriers, start - 400)
    case.note("ready: bursts after the resets")
    ends = [plan.burst(k, p.strobe_times(start + 23 * k, SYMBOL_CYCLES, 4), rec(k, 4)[0], rec(k, 4)[1])[0]
            for k in carriers]
    close_windows(plan, carriers, max(ends) + SETTLE)
    for k in carriers:
        plan.read_status(k)
    case.max_cycles = case.axi_time + 3000
    return case


# Resets alone, together, at minimum length and across clock crossings

def case_resets(library):
    case = c.Case("resets", 0)
    core_min = int(4 * c.CORE_PS) + 2
    axi_min = int(8 * c.CORE_PS) + 2
    case.init_core_ps = core_min
    case.init_axi_ps = core_min + int(12 * c.CORE_PS)
    plan, sets = zero_setup(case, library, 51, "resets: configuration after minimum-length resets")
    plan.releases = [4]
    carriers = range(8)
    rec = lambda k, b: sets[k][1][b]

    def traffic_reset(title, core_ps, axi_ps, record):
        start = case.axi_time + 600
        open_windows(plan, carriers, start - 400)
        case.note("resets: " + title)
        strobes = round_strobes(start, [37 * k for k in carriers])
        cut = strobes[0][1] + 300
        for k in carriers:
            n1 = 0
            while c.re_cycle(strobes[k][1], n1) < cut - 3:
                n1 += 1
            plan.abandoned_burst(k, strobes[k][:2], rec(k, record)[0], rec(k, record)[1], [819, n1])
        for k in carriers:
            if core_ps:
                plan.lanes[k].reset()
        # Register traffic runs across the reset; an axi_rst_n may cut one access
        case.axi_wait(cut - 30)
        for i in range(6):
            case.read(m.REG_ID, m.ID_VALUE, flags=c.AXI_MAY_LOSE)
            case.read(m.carrier_reg(i, m.OFS_STAT_BURSTS), 0, mask=0, resp=c.RESP_OK | c.RESP_SLV,
                      flags=c.AXI_MAY_LOSE)
        case.reset(cut, core_ps=core_ps, axi_ps=axi_ps, offset_ps=170)
        if axi_ps:
            plan.write(m.REG_TH_DS, 0x00010002)
            case.read(m.REG_TH_DS, 0x00010002)
            plan.threshold_words = [m.RESET_THRESHOLD] * 10
            plan.threshold_words[0] = 0x00010002
            for k in carriers:
                plan.shadow[k] = m.BurstConfig()
                plan.active[k] = m.BurstConfig()
            case.read(m.carrier_reg(0, m.OFS_CTRL), 0)
        if core_ps:
            # Table access in the first cycle the AXI side sees the core out of reset
            case.poll(m.REG_STATUS, 0, 1, 200)
            plan.write(m.REG_TBL_CTRL, (1 << 31) | (0 << 8) | 255)
            case.poll(m.REG_STATUS, 0, 2, 84, flags=c.AXI_FROM_LAST_WRITE)
        case.axi_wait(cut + 200)
        spread_thresholds(plan, [(k, sets[k][0], 0, sy) for k in carriers for _, sy in sets[k][1]])
        for k in carriers:
            plan.configure(k, sets[k][0])
            plan.set_ctrl(k, True, False)
        for k in carriers:
            plan.read_status(k)
        if core_ps:
            for i in range(8):
                case.read(m.REG_TBL_DATA + 4 * i, (plan.tables[(0, 255)] >> (32 * i)) & 0xFFFFFFFF)

        start = case.axi_time + 600
        open_windows(plan, carriers, start - 400)
        ends = [plan.burst(k, p.strobe_times(start + 19 * k, SYMBOL_CYCLES, 4), rec(k, record + 1)[0],
                           rec(k, record + 1)[1])[0] for k in carriers]
        close_windows(plan, carriers, max(ends) + SETTLE)

    plan.fill_tables([255])
    traffic_reset("core_rst_n alone at minimum length in mid-traffic", core_min, 0, 0)
    traffic_reset("axi_rst_n alone at minimum length in mid-traffic", 0, axi_min, 2)
    traffic_reset("both resets together at minimum length in mid-traffic", core_min, axi_min, 4)

    # axi_rst_n in each cycle of a register write crossing into the core side
    case.note("resets: axi_rst_n in each cycle of a CTRL write")
    for d in range(12):
        t = case.axi_time + 40
        case.axi_wait(t)
        plan.write(m.carrier_reg(d % 8, m.OFS_CTRL), 1, flags=c.AXI_MAY_LOSE)
        case.reset(t + d, axi_ps=axi_min, offset_ps=130 + 37 * (d % 7))
        case.axi_wait(t + 40)
        case.read(m.carrier_reg(d % 8, m.OFS_CTRL), 0)
        case.read(m.REG_TH_DS, m.RESET_THRESHOLD)

    # core_rst_n in each cycle of a register write and of a status read
    case.note("resets: core_rst_n in each cycle of a register write and a status read")
    for d in range(12):
        t = case.axi_time + 40
        case.axi_wait(t)
        plan.write(m.REG_TH_DOP + 4 * (d % 4), 0x1000 * d + 7)
        case.read(m.carrier_reg(d % 8, m.OFS_STAT_DFE_LO), 0, mask=0, resp=c.RESP_OK | c.RESP_SLV)
        case.reset(t + d, core_ps=core_min, offset_ps=120 + 53 * (d % 11))
        case.axi_wait(t + 60)
        case.read(m.REG_TH_DOP + 4 * (d % 4), 0x1000 * d + 7)
        case.read(m.carrier_reg(d % 8, m.OFS_STAT_DFE_LO), 0)
    for k in carriers:
        plan.lanes[k].reset()
    last_release = case.axi_time

    # core_rst_n in each cycle of the power-word toggle crossing from smp_clk
    case.note("resets: core_rst_n in each cycle of the power-word update of carrier 0")
    radius = 150
    plan.sample_radius(0, case.axi_time + 10, radius)
    word = m.constant_power_word(50 * radius * radius)
    window = m.POWER_WINDOW * p.SMP_RATIO[0]
    release = case.axi_time + 100
    case.reset(release - 4, core_ps=core_min, offset_ps=150)
    for lead in range(14, 2, -1):
        arrival = int(release + p.POWER_START + window)
        cut = arrival - lead
        case.reset(cut, core_ps=core_min, offset_ps=200)
        case.axi_wait(cut + 60)
        case.read(m.carrier_reg(0, m.OFS_STAT_POWER), 0)
        release = cut + 4
    case.axi_wait(int(release + p.POWER_START + window + 300))
    case.read(m.carrier_reg(0, m.OFS_STAT_POWER), word)
    case.max_cycles = case.axi_time + 2000
    return case


# Filter tables

def case_tables(library):
    case = c.Case("tables", 0)
    plan, sets = zero_setup(case, library, 61, "tables: configuration")
    carriers = range(8)
    rec = lambda k, b: sets[k][1][b]
    rng = np.random.default_rng(62)

    # Every word of both tables with every lane idle
    case.note("tables: write and read back every word of both tables")
    for table in range(2):
        for index in range(256):
            plan.table_write(table, index, p.table_value(rng))
    case.note("tables: reading back")
    for table in range(2):
        for index in range(256):
            plan.table_read(table, index)

    # Rewrite the words being streamed, with coef_ready toggling
    start = case.axi_time + 600
    open_windows(plan, carriers, start - 400)
    case.note("tables: rewriting the streamed words while eight carriers burst")
    case.coef(start, c.COEF_DROP)
    indexes = [plan.metrics(rec(k, 0)[1], plan.active[k], 0)["index"] for k in carriers]
    new = {}
    for index in sorted(set(indexes)):
        for table in range(2):
            new[(table, index)] = p.table_value(rng)
    ends = []
    for k in carriers:
        index = indexes[k]
        alternative = (new[(0, index)], new[(1, index)])
        end, _ = plan.burst(k, p.strobe_times(start, SYMBOL_CYCLES, 4), rec(k, 0)[0], rec(k, 0)[1],
                            coef_latency=False, alternative=alternative)
        ends.append(end)
    case.axi_wait(max(ends) + 60)
    for (table, index), value in sorted(new.items()):
        plan.table_write(table, index, value)
    case.coef(max(ends) + SETTLE, c.COEF_HIGH)
    close_windows(plan, carriers, max(ends) + SETTLE)

    # axi_rst_n in each cycle around a table commit
    case.note("tables: axi_rst_n around a table commit")
    index = 17
    axi_min = int(8 * c.CORE_PS) + 2
    for d in range(16):
        staged = p.table_value(rng)
        for i in range(8):
            plan.write(m.REG_TBL_DATA + 4 * i, (staged >> (32 * i)) & 0xFFFFFFFF)
        t = case.axi_time + 20
        case.axi_wait(t)
        plan.write(m.REG_TBL_CTRL, (1 << 31) | (1 << 9) | (1 << 8) | index, flags=c.AXI_MAY_LOSE)
        case.reset(t + d, axi_ps=axi_min, offset_ps=120 + 37 * (d % 16))
        case.axi_wait(t + 60)
        case.read(m.REG_TBL_DATA, 0)
        plan.threshold_words = [m.RESET_THRESHOLD] * 10
        plan.table_read(1, index, expect=plan.tables[(1, index)], alternative=staged)
        plan.table_write(1, index, p.table_value(rng))
    for k in carriers:
        plan.shadow[k] = m.BurstConfig()
        plan.active[k] = m.BurstConfig()
        plan.ctrl[k] = 0

    # Table accesses in every cycle of a core reset and in the first cycle after it
    case.note("tables: table accesses through a core reset")
    staged = p.table_value(rng)
    for i in range(8):
        plan.write(m.REG_TBL_DATA + 4 * i, (staged >> (32 * i)) & 0xFFFFFFFF)
    old = plan.tables[(0, 99)]
    cut = case.axi_time + 200
    case.reset(cut, core_ps=int(120 * c.CORE_PS), offset_ps=180)
    case.axi_wait(cut - 30)
    control = (1 << 31) | (1 << 9) | 99
    while case.axi_time < cut + 30:
        plan.write(m.REG_TBL_CTRL, control, resp=c.RESP_OK | c.RESP_SLV)
        case.read(m.carrier_reg(2, m.OFS_STAT_SAT), 0, mask=0, resp=c.RESP_OK | c.RESP_SLV)
    case.axi_wait(cut + 30)
    while case.axi_time < cut + 100:
        plan.write(m.REG_TBL_CTRL, control, resp=c.RESP_SLV)
        case.read(m.carrier_reg(2, m.OFS_STAT_SAT), 0, resp=c.RESP_SLV)
        case.read(m.REG_STATUS, 1, mask=1)
        plan.write(m.REG_GATE_FORCE, 0x100)
        case.read(m.REG_GATE_FORCE, 0x100)
    while case.axi_time < cut + 200:
        plan.write(m.REG_TBL_CTRL, control, resp=c.RESP_OK | c.RESP_SLV)
    case.poll(m.REG_STATUS, 0, 3, 400)
    plan.write(m.REG_TBL_CTRL, (1 << 31) | 99)
    case.poll(m.REG_STATUS, 0, 2, 84, flags=c.AXI_FROM_LAST_WRITE)
    for i in range(8):
        case.read(m.REG_TBL_DATA + 4 * i, (old >> (32 * i)) & 0xFFFFFFFF,
                  alternative=(staged >> (32 * i)) & 0xFFFFFFFF)
    plan.write(m.REG_GATE_FORCE, 0)
    case.max_cycles = case.axi_time + 3000
    return case


# Burst-level configuration written at each symbol boundary

CONFIG_REGISTERS = ["BURST", "AGC", "LOOPS", "CINIT0", "CINIT1", "CINIT2", "CINIT3"]


def changed_config(rng, cfg, register, carrier):
    new = cfg.copy()
    if register == "BURST":
        # SYMS of 0 counts as 1 and 7 as 4
        symbols = [0, 1, 0, 0, 7, 2, 0, 0][carrier]
        spacing = [int(rng.integers(1, 14)) for _ in range(3)]
        shift = max(0, min(15, cfg.norm_shift + int(rng.choice([-1, 1]))))
        new.burst = symbols | (spacing[0] << 4) | (spacing[1] << 8) | (spacing[2] << 12) | (shift << 16)
    elif register == "AGC":
        new.agc = int(rng.integers(0x7000, 0x9000)) | (int(rng.integers(0x10, 0x80)) << 16) | \
            (int(rng.integers(0x04, 0x40)) << 24)
    elif register == "LOOPS":
        new.loops = int(rng.integers(0x10, 0xC0)) | (int(rng.integers(0x10, 0xC0)) << 8)
    else:
        new.cinit[int(register[-1])] = int(rng.integers(1, 1 << 31))
    return new


def register_value(cfg, register):
    if register == "BURST":
        return m.OFS_BURST, cfg.burst
    if register == "AGC":
        return m.OFS_AGC, cfg.agc
    if register == "LOOPS":
        return m.OFS_LOOPS, cfg.loops
    s = int(register[-1])
    return m.OFS_CINIT + 4 * s, cfg.cinit[s]


def case_config(library):
    case = c.Case("config", 0)
    plan, sets = zero_setup(case, library, 71, "config: configuration")
    carriers = range(8)
    rng = np.random.default_rng(72)
    channels = [carrier_profile(np.random.default_rng(700 + k), k) for k in carriers]
    rounds = 5
    spacing = 1150

    # Thresholds at their reset value keep every index at 0, whatever the new settings give
    plan.set_thresholds([0xFFFF] * 7, [0xFFFF] * 7, [0xFFFF] * 3)
    plan.fill_tables([0])
    for r in range(rounds):
        start = case.axi_time + 600
        open_windows(plan, carriers, start - 400)
        case.note("config: round %d, burst-level registers written at symbol boundaries" % (r + 1))
        ends = []
        writes = []
        for k in carriers:
            cfg = plan.active[k]
            raw_rms = p.raw_rms_for(0, cfg.norm_shift)
            symbols = p.channel_symbols(plan.rng, channels[k], cfg.cinit, cfg.symbols, cfg.spacing, 0.02 * r,
                                        raw_rms)
            strobes = p.strobe_times(start + 137 * k, spacing, cfg.symbols)
            key = ("config", k, r)
            index = plan.metrics(symbols, cfg, 0)["index"]
            if (0, index) not in plan.tables:
                raise p.ScheduleError("config case needs table word %d" % index)
            end, _ = plan.burst(k, strobes, key, symbols)
            ends.append(end)
            if r < rounds - 1:
                register = CONFIG_REGISTERS[(k + 3 * r) % len(CONFIG_REGISTERS)]
                boundary = (k + r) % cfg.symbols
                when = c.symbol_last_cycle(strobes[boundary]) + 6
                new = changed_config(rng, cfg, register, k)
                writes.append((when, k, register, new))
        for when, k, register, new in sorted(writes):
            case.axi_wait(when)
            offset, value = register_value(new, register)
            plan.write(m.carrier_reg(k, offset), value)
            plan.write(m.carrier_reg(k, m.OFS_COMMIT), 1)
            plan.shadow[k] = new
        close_windows(plan, carriers, max(ends) + SETTLE)
        for _, k, _, new in writes:
            plan.active[k] = new.copy()
        for k in carriers:
            plan.read_status(k)
            offset, value = register_value(plan.shadow[k], "BURST")
            case.read(m.carrier_reg(k, offset), value)

    # Shadow writes take effect only at a write of 1 to COMMIT bit 0
    steps = [("shadow written, no commit", None), ("COMMIT written with bit 0 clear", 0x2),
             ("COMMIT written with bit 0 set", 0x1)]
    quartet = list(carriers)
    for title, commit in steps:
        start = case.axi_time + 600
        if commit is None:
            for k in quartet:
                new = plan.shadow[k].copy()
                new.agc = (new.agc + 0x0137) & 0xFFFFFFFF
                new.loops = new.loops ^ 0x2121
                new.cinit[0] = (new.cinit[0] * 3 + 1) & 0x7FFFFFFF
                plan.write(m.carrier_reg(k, m.OFS_AGC), new.agc)
                plan.write(m.carrier_reg(k, m.OFS_LOOPS), new.loops)
                plan.write(m.carrier_reg(k, m.OFS_CINIT), new.cinit[0])
                plan.shadow[k] = new
                case.read(m.carrier_reg(k, m.OFS_AGC), new.agc)
        else:
            for k in quartet:
                plan.write(m.carrier_reg(k, m.OFS_COMMIT), commit)
                if commit & 1:
                    plan.active[k] = plan.shadow[k].copy()
        start = case.axi_time + 600
        open_windows(plan, quartet, start - 400)
        case.note("config: " + title)
        ends = []
        for k in quartet:
            cfg = plan.active[k]
            raw_rms = p.raw_rms_for(0, cfg.norm_shift)
            symbols = p.channel_symbols(plan.rng, channels[k], cfg.cinit, cfg.symbols, cfg.spacing, 0.5, raw_rms)
            key = ("commit", k, title)
            end, _ = plan.burst(k, p.strobe_times(start + 97 * k, spacing, cfg.symbols), key, symbols)
            ends.append(end)
        close_windows(plan, quartet, max(ends) + SETTLE)
        for k in quartet:
            plan.read_status(k)
    case.max_cycles = case.axi_time + 3000
    return case


# Residual frequency offset across bursts

HZ_PER_LSB = 4.0


def case_frequency(library):
    case = c.Case("frequency", 0)
    plan = p.Plan(case, library, seed=81)
    plan.releases = [20]
    carriers = [0, 1]
    radius = [120, 200]
    offsets = [120.0, -120.0]
    spacings = [(4, 10, 4), (2, 7, 3)]
    bursts = 6
    for k in carriers:
        plan.sample_radius(k, 0, radius[k])
    power = [m.constant_power_word(50 * r * r) for r in radius]
    configs = [carrier_config(plan.rng, k, power[k], 4, spacings[k]) for k in carriers]
    for cfg in configs:
        cfg.loops = (cfg.loops & 0xFF) | (0x80 << 8)
    channels = [p.carrier_channel(plan.rng, 0.2, 2, 0.0, 0.05, 28) for k in carriers]

    # Table words for every index the bursts can reach, since the loop picks the data
    case.note("frequency: configuration")
    plan.set_thresholds([0xFFFF] * 7, [0xFFFF] * 7, [0xFFFF] * 3)
    plan.fill_tables([0])
    for k in carriers:
        plan.configure(k, configs[k])
        plan.set_ctrl(k, True, False)
    start = 21600
    for b in range(bursts):
        # EN and WINDOW set by one write arm the carrier
        case.axi_wait(start - 400)
        for k in carriers:
            plan.set_ctrl(k, True, True)
        case.note("frequency: burst %d with a constant 120 Hz offset" % (b + 1))
        ends = []
        for k in carriers:
            cfg = plan.active[k]
            correction = m.to_signed(plan.lanes[k].dfe_word, 18) * HZ_PER_LSB
            residual = offsets[k] - correction
            raw_rms = p.raw_rms_for(power[k], cfg.norm_shift)
            symbols = p.channel_symbols(plan.rng, channels[k], cfg.cinit, 4, cfg.spacing, 0.02 * b, raw_rms,
                                        offset_hz=residual)
            end, result = plan.burst(k, p.strobe_times(start + 41 * k, SYMBOL_CYCLES, 4), ("frequency", k, b),
                                     symbols)
            ends.append(end)
        case.axi_wait(max(ends) + SETTLE)
        for k in carriers:
            plan.set_ctrl(k, False, False)
        for k in carriers:
            plan.read_status(k)
        start = case.axi_time + 600
    case.max_cycles = case.axi_time + 3000
    return case


# Power step in the gated gap

def case_power(library):
    case = c.Case("power", 0)
    plan = p.Plan(case, library, seed=91)
    plan.releases = [20]
    carriers = [0, 1]
    low = [60, 110]
    high = [int(round(r * 10 ** 0.25)) for r in low]
    for k in carriers:
        plan.sample_radius(k, 0, low[k])
    configs = []
    for k in carriers:
        power = m.constant_power_word(50 * low[k] * low[k])
        cfg = carrier_config(plan.rng, k, power)
        configs.append(cfg)
    channels = [carrier_profile(plan.rng, k) for k in carriers]
    window = m.POWER_WINDOW * p.SMP_RATIO[0]

    # Gaps of about 2.4 and 3.4 windows give an even and an odd number of meter updates
    plan_steps = {0: [("up", 2.4), ("down", 3.4)], 1: [("up", 3.4), ("down", 2.4)]}
    for k in carriers:
        for kind, gap in plan_steps[k]:
            updates = int(gap)
            case.note("power: carrier %d gap of %.1f windows, %d meter updates, step %s" % (k, gap, updates, kind))
    case.note("power: configuration")
    plan.set_thresholds([0xFFFF] * 7, [0xFFFF] * 7, [0xFFFF] * 3)
    plan.fill_tables([0])
    for k in carriers:
        plan.configure(k, configs[k])
        plan.set_ctrl(k, True, False)

    # One burst level is kept, so a stale power word shows as a gain and saturation error
    base = [p.raw_rms_for(m.constant_power_word(50 * low[k] * low[k]), configs[k].norm_shift) for k in carriers]
    events = []
    for k in carriers:
        t = 21600 + 300 * k
        for b in range(3):
            events.append((t, k, b))
            if b < 2:
                t += int(plan_steps[k][b][1] * window)
    events.sort()
    jobs = []
    for t, k, b in events:
        cfg = plan.active[k]
        scale = 10 ** 0.5 if b == 1 else 1.0
        symbols = p.channel_symbols(plan.rng, channels[k], cfg.cinit, 4, cfg.spacing, 0.02 * b,
                                    base[k] * scale * 1.3)
        power = plan.power_at(k, t)
        if plan.power_at(k, t - 280) != power:
            raise p.ScheduleError("power word of carrier %d moves before its burst" % k)
        end, result = plan.burst(k, p.strobe_times(t, SYMBOL_CYCLES, 4), ("power", k, b), symbols, power=power)
        lane = plan.lanes[k]
        status = ((lane.abandoned << 16) | lane.completed, lane.saturated, lane.dfe_word)
        jobs.append((t - 300, k, "open", (power, b)))
        jobs.append((end + SETTLE, k, "close", status))
        if b < 2:
            radius = high[k] if b == 0 else low[k]
            plan.sample_radius(k, end + SETTLE + 200, radius)
    # Four sample levels on each other carrier, so that every bit of its power word is seen 0 and 1.
    # Carrier 2 ends at 59 (components up to 295), whose upper Booth digits meet in the squarer in
    # combinations that its other levels do not reach.
    others = {2: [367, 382, 193, 59], 3: [331, 94, 129, 407], 4: [242, 133, 328, 233], 5: [76, 194, 41, 381],
              6: [50, 378, 71, 287], 7: [199, 386, 209, 219]}
    for k, radii in others.items():
        for j, radius in enumerate(radii):
            change = 42000 * j + 300 * k
            plan.sample_radius(k, change, radius)
            jobs.append((change + 41700, k, "power", None))
    for when, k, kind, data in sorted(jobs):
        case.axi_wait(when)
        base_address = m.carrier_reg(k, 0)
        if kind == "power":
            case.read(base_address + m.OFS_STAT_POWER, plan.power_at(k, when + 20))
            continue
        if kind == "open":
            power, b = data
            case.note("power: carrier %d burst %d, held power word %d" % (k, b + 1, power))
            case.read(base_address + m.OFS_STAT_POWER, power)
            plan.set_ctrl(k, True, True)
        else:
            plan.set_ctrl(k, True, False)
            bursts, saturated, dfe = data
            case.read(base_address + m.OFS_STAT_BURSTS, bursts)
            case.read(base_address + m.OFS_STAT_SAT, saturated)
            case.read(base_address + m.OFS_STAT_DFE_LO, dfe & 0xFFFFFFFF)
            case.read(base_address + m.OFS_STAT_DFE_HI, dfe >> 32)

    # Carriers 2, 3 and 5 hold their last power words for the metric limits
    end = metric_boundaries(plan, case.axi_time + 600)
    case.max_cycles = end + 3000
    return case


# AXI4-Lite registers, the master on core_clk and core resets at every axi_clk phase

def register_list():
    registers = [(m.REG_GATE_FORCE, 0x1FF, 0), (m.REG_TBL_CTRL, 0x3FF, 0)]
    for i in range(10):
        # The upper halves of TH_DS67, TH_DOP67 and TH_SNR23 hold no threshold
        if i in (3, 7, 9):
            registers.append((m.REG_TH_DS + 4 * i, 0x0000FFFF, 0x0000FFFF))
        else:
            registers.append((m.REG_TH_DS + 4 * i, 0xFFFFFFFF, m.RESET_THRESHOLD))
    for i in range(8):
        registers.append((m.REG_TBL_DATA + 4 * i, 0xFFFFFFFF, 0))
    for k in range(8):
        registers.append((m.carrier_reg(k, m.OFS_BURST), 0x000FFFF7, m.RESET_BURST))
        registers.append((m.carrier_reg(k, m.OFS_AGC), 0xFFFFFFFF, m.RESET_AGC))
        registers.append((m.carrier_reg(k, m.OFS_LOOPS), 0x0000FFFF, m.RESET_LOOPS))
        for s in range(4):
            registers.append((m.carrier_reg(k, m.OFS_CINIT + 4 * s), 0x7FFFFFFF, 0))
    return registers


def case_axi(library):
    case = c.Case("axi", 0)
    plan = p.Plan(case, library, seed=101)
    rng = np.random.default_rng(102)
    registers = register_list()

    case.note("axi: reset values")
    case.read(m.REG_ID, m.ID_VALUE)
    case.read(m.REG_STATUS, 0, mask=3)
    for address, mask, value in registers:
        case.read(address, value)
    for k in range(8):
        case.read(m.carrier_reg(k, m.OFS_CTRL), 0)
        for offset in (m.OFS_STAT_BURSTS, m.OFS_STAT_SAT, m.OFS_STAT_DFE_LO, m.OFS_STAT_DFE_HI, m.OFS_STAT_POWER):
            case.read(m.carrier_reg(k, offset), 0)

    # Every register written and read back, with the master starting in both axi_clk phases
    case.note("axi: write and read back, starting in both phases")
    values = {}
    for n, (address, mask, _) in enumerate(registers):
        value = int(rng.integers(0, 1 << 32))
        flags = c.AXI_START_PHASE0 if n % 2 else 0
        flags |= [0, c.AXI_AW_FIRST, c.AXI_W_FIRST][n % 3]
        case.write(address, value, flags=flags, lag=n % 3, bready_delay=(n // 3) % 3)
        values[address] = value & mask
        case.read(address, value & mask, flags=c.AXI_START_PHASE0 if n % 4 < 2 else 0, rready_delay=n % 2)

    # Responses for byte strobes, unmapped addresses and read-only registers
    case.note("axi: strobes, unmapped addresses and read-only registers")
    for strobe in (0x0, 0x1, 0x3, 0x7, 0x8, 0xE):
        case.write(m.REG_TH_DOP, 0x12345678, resp=c.RESP_SLV, strb=strobe)
        case.read(m.REG_TH_DOP, values[m.REG_TH_DOP])
    for address in (0x000C, 0x0040, 0x007C, 0x00C0, 0x0138, 0x013C, 0x0300, 0x0FF0, 0xFFFC):
        case.write(address, 0xFFFFFFFF, resp=c.RESP_DEC)
        case.read(address, 0, resp=c.RESP_DEC)
    for address in (m.REG_ID, m.REG_STATUS, m.carrier_reg(1, m.OFS_STAT_BURSTS), m.carrier_reg(6, m.OFS_STAT_POWER)):
        case.write(address, 0xFFFFFFFF)
    case.read(m.REG_ID, m.ID_VALUE)
    case.read(m.carrier_reg(1, m.OFS_STAT_BURSTS), 0)
    case.read(m.carrier_reg(6, m.OFS_STAT_POWER), 0)
    case.read(m.carrier_reg(1, m.OFS_COMMIT), 0)
    for low in (1, 2, 3):
        case.read(m.REG_ID + low, m.ID_VALUE)
        case.read(m.REG_TH_DOP + low, values[m.REG_TH_DOP])
    case.write(m.REG_GATE_FORCE + 2, 0x0A5)
    case.read(m.REG_GATE_FORCE, 0x0A5)
    values[m.REG_GATE_FORCE] = 0x0A5

    # A read and a write of one register presented together
    case.note("axi: read and write of one register, the write up to two axi_clk cycles behind the read")
    for n in range(6):
        address = [m.REG_TH_SNR, m.REG_TH_DS][n % 2]
        new = int(rng.integers(0, 1 << 32))
        case.read_write_same(address, values[address], new, lag=n % 3)
        values[address] = new

    # Core resets at every axi_clk phase and in each cycle of a transfer, with AXI traffic running
    case.note("axi: core resets at every axi_clk phase, registers kept")
    core_min = int(4 * c.CORE_PS) + 2
    for d in range(12):
        t = case.axi_time + 40
        case.axi_wait(t)
        address, mask, _ = registers[(5 * d) % len(registers)]
        value = int(rng.integers(0, 1 << 32)) & mask
        case.write(address, value, flags=c.AXI_START_PHASE0 if d % 2 else 0)
        values[address] = value
        case.read(address, value)
        case.reset(t + d, core_ps=core_min + int((d % 3) * c.CORE_PS), offset_ps=110 + 50 * (d % 12))
        case.read(m.REG_STATUS, 0, mask=0)
        case.axi_wait(t + 60)
    case.note("axi: a long core reset, with register traffic during it")
    t = case.axi_time + 40
    case.reset(t, core_ps=int(300 * c.CORE_PS), offset_ps=400)
    case.axi_wait(t + 30)
    case.read(m.REG_STATUS, 1, mask=1)
    for n in range(5):
        address, mask, _ = registers[(7 * n + 3) % len(registers)]
        value = int(rng.integers(0, 1 << 32)) & mask
        case.write(address, value, flags=c.AXI_START_PHASE0 if n % 2 else 0)
        values[address] = value
        case.read(address, value)
        case.read(m.carrier_reg(n, m.OFS_STAT_POWER), 0, resp=c.RESP_SLV)
    case.write(m.REG_TBL_CTRL, (1 << 31) | 5, resp=c.RESP_SLV)
    case.axi_wait(t + 300 + 24)
    case.read(m.REG_STATUS, 0, mask=1)
    case.note("axi: every register after the core resets")
    for address, mask, _ in registers:
        case.read(address, values[address])

    # Core resets of 4 to 6 cycles swept across back-to-back AXI reads and writes, so that the
    # master's handshakes meet release edge 4 in both axi_clk phases
    case.note("axi: reads and writes across core resets of 4 to 6 cycles")
    # The divider's phase after each release follows from the previous one, so the spacing of the
    # resets and their place in the traffic are both drawn
    for length in (4, 5, 6):
        for d in range(RELEASE_SWEEP):
            t = case.axi_time + 40 + int(rng.integers(0, 2))
            case.axi_wait(t)
            case.reset(t + int(rng.integers(0, 20)), core_ps=int(length * c.CORE_PS) + 2, offset_ps=150 + 70 * (d % 8))
            for n in range(4):
                case.read(m.REG_GATE_FORCE, values[m.REG_GATE_FORCE])
                if n == 1:
                    value = int(rng.integers(0, 1 << 16))
                    case.write(m.REG_TH_SNR, value, flags=c.AXI_START_PHASE0 if d % 2 else 0)
                    values[m.REG_TH_SNR] = value
            case.axi_wait(t + 90)
    case.read(m.REG_TH_SNR, values[m.REG_TH_SNR])
    case.release_min(RELEASE_HANDSHAKES)
    case.max_cycles = case.axi_time + 3000
    return case


# Offsets of the core reset across the AXI traffic, and the handshakes at release edge 4 that
# the sweep must show
RELEASE_SWEEP = 16
RELEASE_HANDSHAKES = 10


# Bursts that meet a CTRL write at their last RE or their strobe

def with_symbols(cfg, count):
    new = cfg.copy()
    new.burst = (new.burst & ~7) | count
    return new


def aligned_setup(case, library, seed, note):
    """Carriers at zero sample power, with thresholds that keep every index at 0."""
    plan = p.Plan(case, library, seed)
    sets = [zero_power_set(library, k) for k in range(8)]
    case.note(note)
    plan.set_thresholds([0xFFFF] * 7, [0xFFFF] * 7, [0xFFFF] * 3)
    plan.fill_tables([0])
    for k in range(8):
        plan.configure(k, sets[k][0])
        plan.set_ctrl(k, True, False)
    return plan, sets


def set_symbol_counts(plan, counts):
    for k, count in enumerate(counts):
        plan.shadow[k] = with_symbols(plan.shadow[k], count)
        plan.write(m.carrier_reg(k, m.OFS_BURST), plan.shadow[k].burst)
        plan.commit(k)


def expect_burst(plan, k, burst_id, symbols, complete, flags=0):
    """Queues the outcome of a burst that the stream drives with its own flags."""
    if not complete:
        plan.lanes[k].abandon()
        return
    cfg = plan.active[k]
    result = plan.lanes[k].process(symbols, cfg, 0, plan.thresholds())
    if result["index"] != 0:
        raise p.ScheduleError("carrier %d reaches table word %d" % (k, result["index"]))
    plan.case.expect_dfe(k, burst_id, result["dfe"], c.EXP_LATENCY | flags)
    plan.case.expect_pair(k, burst_id, 0, (plan.tables[(0, 0)], plan.tables[(1, 0)]), c.EXP_LATENCY | flags)


def closing_round(plan, sets, title, record, start, steps):
    """steps: per carrier (symbols, CTRL value written, last RE offset from E, completes)."""
    case = plan.case
    set_symbol_counts(plan, [count for count, _, _, _ in steps])
    open_windows(plan, range(8), start - 400)
    case.note(title)
    writes = []
    for k, (count, value, offset, complete) in enumerate(steps):
        key, symbols = sets[k][1][record]
        addresses = plan.record(key, symbols)[:count]
        symbols = symbols[:count]
        burst_id = plan.burst_ids[k]
        plan.burst_ids[k] += 1
        write_at = start + 3800 + 40 * k
        for s in range(count - 1):
            case.symbol(k, write_at - 1730 - 900 * (count - 2 - s), burst_id, addresses[s])
        flags = c.SYM_LAST | c.SYM_CTRL_LAST | (c.SYM_GIVE_UP if not value & 1 else 0)
        case.symbol(k, write_at, burst_id, addresses[count - 1], flags=flags, offset=offset)
        expect_burst(plan, k, burst_id, symbols, complete)
        writes.append((write_at, k, value))
    check_axi_before(plan, writes[0][0] - 20)
    for write_at, k, value in writes:
        case.axi_wait(write_at)
        plan.write(m.carrier_reg(k, m.OFS_CTRL), value, flags=c.AXI_START_PHASE0)
        plan.ctrl[k] = value
    case.axi_wait(writes[-1][0] + SETTLE)
    for k in range(8):
        plan.set_ctrl(k, True, False)
    for k, (count, value, offset, complete) in enumerate(steps):
        case.note("window_close: carrier %d, CTRL %d, %d symbols, last RE at E%+d, %s" %
                  (k, value, count, offset, "completes" if complete else "abandoned"))
        plan.read_status(k)
    return case.axi_time + 600


def case_window_close(library):
    case = c.Case("window_close", 0)
    plan, sets = aligned_setup(case, library, 111, "window_close: configuration")
    start = case.axi_time + 600

    # WINDOW cleared with EN kept: the last RE in the cycle in which CTRL takes effect (E+2)
    # still completes the burst, one cycle later it is abandoned
    start = closing_round(plan, sets, "window_close: WINDOW cleared, last RE from E-2 to E+3", 0, start, [
        (1, 1, -2, True), (2, 1, -1, True), (3, 1, 0, True), (4, 1, 1, True),
        (1, 1, 2, True), (2, 1, 2, True), (4, 1, 2, True), (3, 1, 3, False)])
    start = closing_round(plan, sets, "window_close: WINDOW cleared, last RE at E+2 and E+3", 1, start, [
        (3, 1, 2, True), (4, 1, 3, False), (1, 1, 3, False), (2, 1, 2, True),
        (4, 1, 2, True), (3, 1, 2, True), (1, 1, 2, True), (2, 1, 3, False)])

    # EN cleared: re_ready falls in the cycle that begins at E+2, so a last RE there is refused
    start = closing_round(plan, sets, "window_close: EN cleared, last RE from E-1 to E+3", 2, start, [
        (1, 0, -1, True), (2, 0, 0, True), (3, 0, 1, True), (4, 0, 2, False),
        (1, 2, 0, True), (2, 2, 1, True), (3, 2, 2, False), (4, 0, 3, False)])

    # Window opened: a strobe in the cycle that begins at E+2 starts a burst, one at E or E+1
    # finds the carrier unarmed, and the carrier stays armed for a later strobe
    case.note("window_close: window opened, strobe from E to E+3")
    counts = [1, 2, 3, 4, 2, 3, 4, 1]
    offsets = [0, 1, 2, 3, 1, 2, 2, 0]
    set_symbol_counts(plan, counts)
    writes = []
    ends = []
    for k in range(8):
        key, symbols = sets[k][1][3]
        addresses = plan.record(key, symbols)[:counts[k]]
        symbols = symbols[:counts[k]]
        write_at = start + 40 * k
        burst_id = plan.burst_ids[k]
        plan.burst_ids[k] += 1
        case.symbol(k, write_at, burst_id, addresses[0], flags=c.SYM_CTRL_STROBE | (c.SYM_LAST if counts[k] == 1 else 0),
                    offset=offsets[k])
        if offsets[k] >= 2:
            strobes = [write_at + 20 + 900 * s for s in range(1, counts[k])]
            for s, strobe in enumerate(strobes):
                flags = c.SYM_LAST if s == len(strobes) - 1 else 0
                case.symbol(k, strobe, burst_id, addresses[s + 1], flags=flags)
            expect_burst(plan, k, burst_id, symbols, True)
            ends.append(write_at + 900 * counts[k] + 20)
        else:
            burst_id = plan.burst_ids[k]
            plan.burst_ids[k] += 1
            strobes = p.strobe_times(write_at + 1000, SYMBOL_CYCLES, counts[k])
            for s, strobe in enumerate(strobes):
                flags = c.SYM_LAST if s == len(strobes) - 1 else 0
                case.symbol(k, strobe, burst_id, addresses[s], flags=flags)
            expect_burst(plan, k, burst_id, symbols, True)
            ends.append(c.symbol_last_cycle(strobes[-1]))
        writes.append((write_at, k))
    check_axi_before(plan, start - 20)
    for write_at, k in writes:
        case.axi_wait(write_at)
        plan.write(m.carrier_reg(k, m.OFS_CTRL), 3, flags=c.AXI_START_PHASE0)
        plan.ctrl[k] = 3
    close_windows(plan, range(8), max(ends) + SETTLE)
    for k in range(8):
        plan.read_status(k)

    # axi_rst_n swept across the last REs: a last RE that the port takes completes the burst,
    # one that it refuses leaves it abandoned
    start = case.axi_time + 600
    case.note("window_close: axi_rst_n across the last REs of eight bursts")
    set_symbol_counts(plan, [1, 2, 1, 2, 1, 2, 1, 2])
    open_windows(plan, range(8), start - 400)
    cut = start + 2000
    before = []
    for k in range(8):
        count = plan.active[k].symbols
        key, symbols = sets[k][1][4]
        addresses = plan.record(key, symbols)[:count]
        symbols = symbols[:count]
        burst_id = plan.burst_ids[k]
        plan.burst_ids[k] += 1
        last = cut + AXI_RESET_FIRST + k
        strobes = [last - m.SYMBOL_RES - 900 * (count - 1 - s) for s in range(count)]
        for s, strobe in enumerate(strobes):
            flags = c.SYM_LAST | c.SYM_GIVE_UP | c.SYM_IF_TAKEN if s == count - 1 else 0
            case.symbol(k, strobe, burst_id, addresses[s], flags=flags)
        lane = plan.lanes[k]
        before.append((lane.abandoned, lane.completed))
        expect_burst(plan, k, burst_id, symbols, True, flags=c.EXP_IF_TAKEN)
    check_axi_before(plan, cut - 20)
    case.reset(cut, axi_ps=int(8 * c.CORE_PS) + 2, offset_ps=300)
    case.axi_wait(cut + SETTLE)
    for k in range(8):
        abandoned, completed = before[k]
        case.read(m.carrier_reg(k, m.OFS_STAT_BURSTS), (abandoned << 16) | (completed + 1),
                  flags=c.AXI_ALT_IF_DROPPED, alternative=((abandoned + 1) << 16) | completed)
    case.max_cycles = case.axi_time + 3000
    return case


# The AXI reset's EN clear reaches re_ready some cycles after axi_rst_n falls; the sweep of last REs
# starts this many cycles after the reset's cycle and must see both outcomes
AXI_RESET_FIRST = 4


# Core resets of minimum length just after a power window ends

POWER_RADII = [150, 200, 250, 120, 180, 90, 300, 60]
POWER_CUTS = [-5, 5, 15]
# Above every window radius and within 12 bits (5 * 400 = 2000)
POWER_LEAD_RADIUS = 400


def case_power_reset(library):
    case = c.Case("power_reset", 0)
    # Sample clocks 1 ps apart, so the second window of carrier k ends about 5 k cycles after carrier 0's
    case.smp_ps = [8138 + k for k in range(8)]
    windows = [m.POWER_WINDOW * period / c.CORE_PS for period in case.smp_ps]
    release = 20
    plan, sets = aligned_setup(case, library, 121, "power_reset: configuration")
    for k in range(8):
        plan.sample_radius(k, 0, POWER_RADII[k])
        case.sample_lead(0, k, POWER_LEAD_RADIUS)
    words = [m.constant_power_word(50 * r * r) for r in POWER_RADII]

    for attempt, shift in enumerate(POWER_CUTS):
        # Cut so that edge 5 of the reset lands between the last sample of a second window and its
        # publication for some carriers, and just after the publication for others
        end = release + p.POWER_START + 2 * windows[0]
        cut = int(end + shift)
        check_axi_before(plan, cut - 40)
        case.axi_wait(cut - 40)
        case.read(m.carrier_reg(attempt, m.OFS_STAT_POWER), words[attempt])
        case.note("power_reset: core reset of 4 cycles %d cycles after the second window of carrier 0" % shift)
        case.reset(cut, core_ps=int(4 * c.CORE_PS) + 2, offset_ps=150 + 200 * attempt)
        release = cut + 4
        for k in range(8):
            plan.lanes[k].reset()

        # The held words read 0 from the release until the first new window has ended
        case.axi_wait(cut + 8)
        case.poll(m.REG_STATUS, 0, 1, 200)
        for k in range(8):
            case.read(m.carrier_reg(k, m.OFS_STAT_POWER), 0)

        # Bursts right after the release latch a held word of 0
        start = case.axi_time + 400
        open_windows(plan, range(8), case.axi_time)
        ends = []
        for k in range(8):
            key, symbols = sets[k][1][attempt]
            end_burst, _ = plan.burst(k, p.strobe_times(start + 23 * k, SYMBOL_CYCLES, 4), key, symbols, power=0)
            ends.append(end_burst)
        close_windows(plan, range(8), max(ends) + SETTLE)
        for k in range(8):
            plan.read_status(k)

        # Still 0 just before the first new window ends, then the new words
        first = release + p.POWER_START + windows[0]
        check_axi_before(plan, first - 300)
        case.axi_wait(int(first - 300))
        for k in range(8):
            case.read(m.carrier_reg(k, m.OFS_STAT_POWER), 0)
        case.axi_wait(int(release + p.POWER_START + windows[7] + 300))
        for k in range(8):
            case.read(m.carrier_reg(k, m.OFS_STAT_POWER), words[k])
    case.max_cycles = case.axi_time + 3000
    return case

CASES = {
    "workload": case_workload,
    "coef": case_coef,
    "abandon": case_abandon,
    "ready": case_ready,
    "resets": case_resets,
    "tables": case_tables,
    "config": case_config,
    "frequency": case_frequency,
    "power": case_power,
    "axi": case_axi,
    "window_close": case_window_close,
    "power_reset": case_power_reset,
}


def main():
    # Every case is built in one pass, because they share the RE library
    parser = argparse.ArgumentParser(description="Writes tests/cases from the reference model")
    parser.add_argument("--out", default=CASES_DIR, help="folder for the case files")
    args = parser.parse_args()
    names = list(CASES)
    m.CORR_LAGS = package_lags()
    print("CORR_LAGS %d from rtl/agc_pkg.sv" % m.CORR_LAGS)
    library = c.Library()
    total = 0
    os.makedirs(args.out, exist_ok=True)
    for name in names:
        print("case %s" % name, flush=True)
        case = CASES[name](library)
        words = case.write_file(os.path.join(args.out, name + ".hex"), COMMAND)
        # Keep within the bench's memories (PROGRAM_WORDS and LIBRARY_WORDS)
        if words > 1 << 17 or len(library.words) > 1 << 19:
            raise SystemExit("case %s does not fit the bench's memories" % name)
        print("  %d words, %d cycles" % (words, case.max_cycles), flush=True)
        total += words
    library.write(os.path.join(args.out, "trs_res.hex"), COMMAND)
    print("library: %d REs, %d case words" % (len(library.words), total))


if __name__ == "__main__":
    main()
