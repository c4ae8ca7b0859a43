# Test planning on the reference model

import math

import numpy as np

import agc_model as m
import cases as c

T_SYM = 35.677e-6
SCS = 30e3
SMP_RATIO = [p / c.CORE_PS for p in c.SMP_PS]

# Power-word updates come about POWER_START cycles plus whole windows after the core reset input rises
# (RTL simulation puts the first one 20,495 cycles after it for a 8.138 ns smp_clk); strobes keep
# POWER_MARGIN cycles away because the specification bounds this instant only loosely
POWER_MARGIN = 80
POWER_START = 15


class ScheduleError(Exception):
    pass


# Channel and RE records

def carrier_channel(rng, delay_spread_us, doppler_hz, offset_hz, timing_us, snr_db, taps=4):
    channel = {"offset": offset_hz, "timing": timing_us * 1e-6, "snr": snr_db, "taps": []}
    for ant in range(2):
        tap_list = []
        for t in range(taps):
            delay = (delay_spread_us * 1e-6) * t / max(1, taps - 1)
            gain = math.exp(-1.2 * t) if t else 1.0
            phase = rng.uniform(0, 2 * math.pi)
            fd = doppler_hz * math.cos(rng.uniform(0, 2 * math.pi))
            tap_list.append((delay, gain, phase, fd))
        norm = math.sqrt(sum(g * g for _, g, _, _ in tap_list))
        channel["taps"].append([(d, g / norm, p, f) for d, g, p, f in tap_list])
    return channel


def symbol_positions(spacing, n_sym):
    positions = [0]
    for s in range(1, n_sym):
        positions.append(positions[-1] + spacing[s - 1])
    return positions


def channel_symbols(rng, channel, cinits, n_sym, spacing, burst_time, raw_rms, offset_hz=None):
    n = np.arange(m.SYMBOL_RES)
    subcarrier = 4 * n
    offset = channel["offset"] if offset_hz is None else offset_hz
    symbols = []
    for s, position in enumerate(symbol_positions(spacing, n_sym)):
        t = burst_time + position * T_SYM
        a, b = m.pilot_signs(cinits[s])
        pilot = (a + 1j * b) / math.sqrt(2)
        columns = []
        for ant in range(2):
            response = np.zeros(m.SYMBOL_RES, dtype=complex)
            for delay, gain, phase, fd in channel["taps"][ant]:
                response += gain * np.exp(1j * (phase + 2 * math.pi * fd * t)) * \
                    np.exp(-2j * math.pi * subcarrier * SCS * (delay + channel["timing"]))
            signal = raw_rms * math.sqrt(2) * response * pilot * np.exp(2j * math.pi * offset * t)
            sigma = raw_rms * 10 ** (-channel["snr"] / 20)
            noise = sigma * (rng.normal(size=m.SYMBOL_RES) + 1j * rng.normal(size=m.SYMBOL_RES))
            value = signal + noise
            columns.append(np.clip(np.round(value.real), -1023, 1023))
            columns.append(np.clip(np.round(value.imag), -1023, 1023))
        symbols.append(np.stack(columns, axis=1).astype(np.int64))
    return symbols


def raw_rms_for(power, norm_shift, level=34.0):
    g, sh = m.norm_gain(power, norm_shift)
    return level * (1 << sh) / g


def shift_for(power, raw_rms=300.0, level=34.0):
    root = math.sqrt(max(power, 1))
    return max(0, min(15, int(round(math.log2(raw_rms * 1023 / (level * root))))))


# Table words

def table_value(rng):
    value = 0
    for tap in range(16):
        value |= int(rng.integers(0, 1 << 16)) << (16 * tap)
    return value


# Planner

class Plan:
    def __init__(self, case, library, seed):
        self.case = case
        self.library = library
        self.rng = np.random.default_rng(seed)
        self.lanes = [m.Lane() for _ in range(8)]
        self.shadow = [m.BurstConfig() for _ in range(8)]
        self.active = [m.BurstConfig() for _ in range(8)]
        self.threshold_words = [m.RESET_THRESHOLD] * 10
        self.tables = {}
        self.ctrl = [0] * 8
        self.radius = [[(0, 0)] for _ in range(8)]
        self.releases = [0]
        self.burst_ids = [0] * 8
        self.events = []
        self.case.axi_wait(48)

    # Time

    def core_release(self, cycle):
        self.releases.append(cycle)

    def thresholds(self):
        words = self.threshold_words
        return (m.thresholds_from_words(words[0:4], 7),
                m.thresholds_from_words(words[4:8], 7),
                m.thresholds_from_words(words[8:10], 3))

    # Power word model

    def sample_radius(self, carrier, cycle, radius):
        self.case.sample(cycle, carrier, radius)
        self.radius[carrier].append((cycle, radius))

    def radius_at(self, carrier, cycle):
        value = 0
        for when, radius in self.radius[carrier]:
            if when <= cycle:
                value = radius
        return value

    def radius_changes(self, carrier, start, end):
        return any(start <= when <= end for when, _ in self.radius[carrier][1:])

    def power_at(self, carrier, cycle):
        if all(radius == 0 for _, radius in self.radius[carrier]):
            return 0
        release = max(r for r in self.releases if r <= cycle)
        ratio = SMP_RATIO[carrier]
        start = release + POWER_START
        window = m.POWER_WINDOW * ratio
        j = int((cycle - start) // window)
        if j < 1:
            if cycle > start + window - POWER_MARGIN:
                raise ScheduleError("strobe at %d near the first power update of carrier %d" % (cycle, carrier))
            return 0
        end = start + j * window
        if cycle - end < POWER_MARGIN or start + (j + 1) * window - cycle < POWER_MARGIN:
            raise ScheduleError("strobe at %d near a power update of carrier %d" % (cycle, carrier))
        begin = end - window
        if self.radius_changes(carrier, max(release + 1, begin - POWER_MARGIN // 2), end + POWER_MARGIN // 2):
            raise ScheduleError("power window of carrier %d before %d is mixed" % (carrier, cycle))
        radius = self.radius_at(carrier, end)
        return m.constant_power_word(50 * radius * radius)

    # Registers

    def write(self, address, data, **kwargs):
        self.case.write(address, data, **kwargs)

    def set_thresholds(self, ds, dop, snr):
        values = list(ds) + [0xFFFF] + list(dop) + [0xFFFF] + list(snr) + [0xFFFF]
        words = [values[2 * i] | (values[2 * i + 1] << 16) for i in range(10)]
        for i, value in enumerate(words):
            self.write(m.REG_TH_DS + 4 * i, value)
        self.threshold_words = words

    def configure(self, carrier, cfg, commit=True):
        base = m.carrier_reg(carrier, 0)
        self.write(base + m.OFS_BURST, cfg.burst)
        self.write(base + m.OFS_AGC, cfg.agc)
        self.write(base + m.OFS_LOOPS, cfg.loops)
        for s in range(4):
            self.write(base + m.OFS_CINIT + 4 * s, cfg.cinit[s])
        self.shadow[carrier] = cfg.copy()
        if commit:
            self.commit(carrier)

    def commit(self, carrier):
        self.write(m.carrier_reg(carrier, m.OFS_COMMIT), 1)
        self.active[carrier] = self.shadow[carrier].copy()

    def set_ctrl(self, carrier, en, window):
        value = (1 if en else 0) | (2 if window else 0)
        self.write(m.carrier_reg(carrier, m.OFS_CTRL), value)
        self.ctrl[carrier] = value

    def table_write(self, table, index, value):
        for i in range(8):
            self.write(m.REG_TBL_DATA + 4 * i, (value >> (32 * i)) & 0xFFFFFFFF)
        self.write(m.REG_TBL_CTRL, (1 << 31) | (1 << 9) | (table << 8) | index)
        self.case.poll(m.REG_STATUS, 0, 2, 84, flags=c.AXI_FROM_LAST_WRITE)
        self.tables[(table, index)] = value

    def table_read(self, table, index, expect=None, alternative=None):
        self.write(m.REG_TBL_CTRL, (1 << 31) | (table << 8) | index)
        self.case.poll(m.REG_STATUS, 0, 2, 84, flags=c.AXI_FROM_LAST_WRITE)
        value = self.tables[(table, index)] if expect is None else expect
        for i in range(8):
            alt = None if alternative is None else (alternative >> (32 * i)) & 0xFFFFFFFF
            self.case.read(m.REG_TBL_DATA + 4 * i, (value >> (32 * i)) & 0xFFFFFFFF, alternative=alt)

    def fill_tables(self, indexes):
        for index in sorted(indexes):
            for table in range(2):
                if (table, index) not in self.tables:
                    self.table_write(table, index, table_value(self.rng))

    def read_status(self, carrier, saturated=None):
        lane = self.lanes[carrier]
        base = m.carrier_reg(carrier, 0)
        self.case.read(base + m.OFS_STAT_BURSTS, (lane.abandoned << 16) | lane.completed)
        self.case.read(base + m.OFS_STAT_SAT, lane.saturated)
        self.case.read(base + m.OFS_STAT_DFE_LO, lane.dfe_word & 0xFFFFFFFF)
        self.case.read(base + m.OFS_STAT_DFE_HI, lane.dfe_word >> 32)

    # Bursts

    def record(self, key, symbols):
        if key not in self.library.cache:
            self.library.cache[key] = [self.library.add_symbol(s) for s in symbols]
        return self.library.cache[key]

    def metrics(self, symbols, cfg, power):
        probe = m.Lane()
        return probe.process(symbols, cfg, power, self.thresholds())

    def burst(self, carrier, strobes, key, symbols, gap=0, latency=True, coef_latency=True,
              coef_flags=0, power=None, alternative=None, burst_id=None):
        """Streams a complete burst and queues its DFE word and coefficient pair."""
        cfg = self.active[carrier]
        assert len(strobes) == cfg.symbols == len(symbols)
        addresses = self.record(key, symbols)
        if burst_id is None:
            burst_id = self.burst_ids[carrier]
            self.burst_ids[carrier] += 1
        if power is None:
            power = self.power_at(carrier, strobes[0])
        for s, strobe in enumerate(strobes):
            flags = c.SYM_LAST if s == len(strobes) - 1 else 0
            self.case.symbol(carrier, strobe, burst_id, addresses[s], gap=gap, flags=flags)
        result = self.lanes[carrier].process(symbols, cfg, power, self.thresholds())
        index = result["index"]
        if (0, index) not in self.tables or (1, index) not in self.tables:
            raise ScheduleError("table word %d is not written before carrier %d uses it" % (index, carrier))
        self.case.expect_dfe(carrier, burst_id, result["dfe"], c.EXP_LATENCY if latency else 0)
        data = (self.tables[(0, index)], self.tables[(1, index)])
        flags = coef_flags | (c.EXP_LATENCY if coef_latency else 0)
        self.case.expect_pair(carrier, burst_id, index, data, flags, alternative)
        end = c.symbol_last_cycle(strobes[-1], gap=gap)
        self.events.append((carrier, burst_id, power, result))
        return end, result

    def abandoned_burst(self, carrier, strobes, key, symbols, counts, gap=0):
        """Streams the given number of REs of each symbol; the burst is abandoned."""
        cfg = self.active[carrier]
        addresses = self.record(key, symbols)
        burst_id = self.burst_ids[carrier]
        self.burst_ids[carrier] += 1
        for s, strobe in enumerate(strobes):
            self.case.symbol(carrier, strobe, burst_id, addresses[s], n_re=counts[s], gap=gap)
        self.lanes[carrier].abandon()
        return c.symbol_last_cycle(strobes[-1], counts[-1], gap) if counts[-1] else strobes[-1]


def strobe_times(start, spacing_cycles, n_sym, gap=0):
    times = [start]
    for s in range(1, n_sym):
        earliest = c.symbol_last_cycle(times[-1], gap=gap) + 2
        times.append(max(earliest, times[-1] + spacing_cycles))
    return times


# Symbols built backwards from the descrambled REs that a test needs

def inverse_normalizer(power, norm_shift):
    g, sh = m.norm_gain(power, norm_shift)
    raw = np.arange(-1023, 1024)
    out, _ = m.normalize(raw, power, norm_shift)
    table = {}
    for x, y in zip(raw, out):
        table.setdefault(int(y), int(x))
    if any(y not in table for y in range(-127, 128)):
        raise ScheduleError("gain %d and shift %d do not reach every normalized value" % (g, sh))
    return table


def designed_symbols(power, cfg, targets):
    """targets: per symbol, two complex arrays (antennas 0 and 1) of descrambled REs."""
    table = inverse_normalizer(power, cfg.norm_shift)
    symbols = []
    for s, antennas in enumerate(targets):
        a, b = m.pilot_signs(cfg.cinit[s])
        columns = []
        for x in antennas:
            u = np.real(x).astype(np.int64)
            v = np.imag(x).astype(np.int64)
            if np.any(np.abs(u) + np.abs(v) > 127):
                raise ScheduleError("descrambled RE out of range")
            columns.append([table[int(i)] for i in a * u - b * v])
            columns.append([table[int(q)] for q in b * u + a * v])
        symbols.append(np.array(columns, dtype=np.int64).T)
    return symbols
