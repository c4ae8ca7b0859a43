# Columnar-AGC reference model

import math

import numpy as np

CORR_LAGS = 3
SYMBOL_RES = 819
MAX_SYMBOLS = 4
GOLD_NC = 1600
POWER_WINDOW = 2048

GAIN_TABLE = [1023, 964, 915, 872, 835, 803, 773, 747,
              723, 682, 647, 617, 591, 567, 547, 528]
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
SPACING_SCALE = [0, 256, 128, 85, 64, 51, 43, 37, 32, 28, 26, 23, 21, 20, 18, 17]
SYMBOL_SCALE = {1: 256, 2: 128, 3: 85, 4: 64}

TAG_TIME = 6
TAG_POWER = 7
TAG_BIN = 8

# Register map
REG_ID = 0x0000
REG_STATUS = 0x0004
REG_GATE_FORCE = 0x0008
REG_TH_DS = 0x0010
REG_TH_DOP = 0x0020
REG_TH_SNR = 0x0030
REG_TBL_CTRL = 0x0080
REG_TBL_DATA = 0x00A0
CARRIER_BASE = 0x0100
CARRIER_STRIDE = 0x40
OFS_CTRL = 0x00
OFS_COMMIT = 0x04
OFS_BURST = 0x08
OFS_AGC = 0x0C
OFS_LOOPS = 0x10
OFS_CINIT = 0x14
OFS_STAT_BURSTS = 0x24
OFS_STAT_SAT = 0x28
OFS_STAT_DFE_LO = 0x2C
OFS_STAT_DFE_HI = 0x30
OFS_STAT_POWER = 0x34

ID_VALUE = 0x41474301
RESET_BURST = 0x00044A44
RESET_AGC = 0x10408000
RESET_LOOPS = 0x00004040
RESET_THRESHOLD = 0xFFFFFFFF

RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3


class SpecCornerError(Exception):
    pass


def carrier_reg(carrier, offset):
    return CARRIER_BASE + CARRIER_STRIDE * carrier + offset


def sat_s(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat_u(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Gold sequence

def gold_sequence(cinit, length):
    total = GOLD_NC + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (cinit >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return (x1[GOLD_NC:GOLD_NC + length] ^ x2[GOLD_NC:GOLD_NC + length]).astype(np.int64)


def pilot_signs(cinit):
    c = gold_sequence(cinit, 2 * SYMBOL_RES)
    a = 1 - 2 * c[0::2]
    b = 1 - 2 * c[1::2]
    return a, b


# Normalization

def norm_gain(power, norm_shift):
    e = power.bit_length() - 1 if power > 1 else 0
    m = ((power << 3) >> e) & 7
    g = GAIN_TABLE[(e & 1) * 8 + m]
    sh = (e >> 1) + norm_shift
    return g, sh


def normalize(components, power, norm_shift):
    g, sh = norm_gain(power, norm_shift)
    rounding = (1 << (sh - 1)) if sh > 0 else 0
    full = (components.astype(np.int64) * g + rounding) >> sh
    clipped = np.clip(full, -127, 127)
    return clipped, clipped != full


def descramble(i, q, a, b, check=True):
    di = (a * i + b * q) >> 1
    dq = (a * q - b * i) >> 1
    if check and (np.any(di > 127) or np.any(dq > 127)):
        raise SpecCornerError("descrambled component reaches +128")
    di = ((di + 128) & 0xFF) - 128
    dq = ((dq + 128) & 0xFF) - 128
    return di, dq


# Correlations of one symbol

def symbol_sums(x0, x1, previous):
    sums = []
    for k in range(CORR_LAGS):
        d = 1 << k
        term = x0[d:] * np.conj(x0[:-d]) + x1[d:] * np.conj(x1[:-d])
        sums.append((int(term.real.sum()), int(term.imag.sum())))
    if previous is not None:
        p0, p1 = previous
        term = x0 * np.conj(p0) + x1 * np.conj(p1)
        time_sum = (int(term.real.sum()), int(term.imag.sum()))
    else:
        time_sum = None
    power_sum = int((x0.real ** 2 + x0.imag ** 2 + x1.real ** 2 + x1.imag ** 2).sum())
    return sums, time_sum, power_sum


def complex_re(i, q):
    return i.astype(np.int64) + 1j * q.astype(np.int64)


# Metric engine

def cordic(re, im):
    re = to_signed(re, 32)
    im = to_signed(im, 32)
    if re < 0:
        x, y, z = -re, -im, 0x8000
    else:
        x, y, z = re, im, 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x = to_signed(x, 35)
        y = to_signed(y, 35)
    angle = z % 65536
    if x <= 0:
        level = 0
    else:
        msb = x.bit_length() - 1
        frac = ((x << 8) >> msb) & 0xFF
        level = ((256 * msb + frac) * 1541) >> 8
    return level, angle


def bin_index(ds, dop, snr, th_ds, th_dop, th_snr):
    ds_bin = sum(1 for i in range(7) if ds >= th_ds[i])
    dop_bin = sum(1 for i in range(7) if dop >= th_dop[i])
    snr_bin = sum(1 for i in range(3) if snr >= th_snr[i])
    return (ds_bin << 5) | (dop_bin << 2) | snr_bin


def thresholds_from_words(words, count):
    values = []
    for w in words:
        values.append(w & 0xFFFF)
        values.append((w >> 16) & 0xFFFF)
    return values[:count]


# Burst configuration

class BurstConfig:
    def __init__(self, burst=RESET_BURST, agc=RESET_AGC, loops=RESET_LOOPS, cinit=(0, 0, 0, 0)):
        self.burst = burst & 0xFFFFFFFF
        self.agc = agc & 0xFFFFFFFF
        self.loops = loops & 0xFFFFFFFF
        self.cinit = [c & 0x7FFFFFFF for c in cinit]

    @property
    def symbols(self):
        value = self.burst & 7
        return max(1, min(4, value))

    @property
    def spacing(self):
        return [(self.burst >> (4 + 4 * j)) & 0xF for j in range(3)]

    @property
    def norm_shift(self):
        return (self.burst >> 16) & 0xF

    @property
    def target(self):
        return self.agc & 0xFFFF

    @property
    def kp(self):
        return (self.agc >> 16) & 0xFF

    @property
    def ki(self):
        return (self.agc >> 24) & 0xFF

    @property
    def kt(self):
        return self.loops & 0xFF

    @property
    def kf(self):
        return (self.loops >> 8) & 0xFF

    def copy(self):
        return BurstConfig(self.burst, self.agc, self.loops, list(self.cinit))


# Lane

def pack_re(components):
    word = 0
    for j, value in enumerate(components):
        word |= (int(value) & 0x7FF) << (11 * j)
    return word


def unpack_re(word):
    return [to_signed(word >> (11 * j), 11) for j in range(4)]


class Lane:
    def __init__(self):
        self.reset()

    def reset(self):
        self.int_g = 0
        self.int_t = 0
        self.int_f = 0
        self.dfe_word = 0
        self.saturated = 0
        self.completed = 0
        self.abandoned = 0

    def process(self, symbols, cfg, power, thresholds, check=True):
        """symbols: list of int arrays (819, 4) of raw 11-bit components."""
        n_sym = cfg.symbols
        assert len(symbols) == n_sym
        saturated = 0
        levels_f = []
        angles_f0 = []
        level_t = []
        angle_t = []
        level_p = []
        operations = []
        previous = None
        for s in range(n_sym):
            raw = np.asarray(symbols[s], dtype=np.int64)
            y, clip = normalize(raw, power, cfg.norm_shift)
            saturated += int(np.any(clip, axis=1).sum())
            a, b = pilot_signs(cfg.cinit[s])
            i0, q0 = descramble(y[:, 0], y[:, 1], a, b, check)
            i1, q1 = descramble(y[:, 2], y[:, 3], a, b, check)
            x0 = complex_re(i0, q0)
            x1 = complex_re(i1, q1)
            f_sums, t_sum, p_sum = symbol_sums(x0, x1, previous)
            previous = (x0, x1)
            lf = []
            for k, (re, im) in enumerate(f_sums):
                level, angle = cordic(re, im)
                operations.append((k, re, im, level, angle))
                lf.append(level)
                if k == 0:
                    angles_f0.append(to_signed(angle, 16))
            levels_f.append(lf)
            if t_sum is not None:
                level, angle = cordic(*t_sum)
                operations.append((TAG_TIME, t_sum[0], t_sum[1], level, angle))
                level_t.append(level)
                angle_t.append(to_signed(angle, 16))
            level, angle = cordic(p_sum, 0)
            operations.append((TAG_POWER, p_sum, 0, level, angle))
            level_p.append(level)

        scale = SYMBOL_SCALE[n_sym]
        p_avg = (sum(level_p) * scale) >> 8
        err_g = sat_s(cfg.target - p_avg, 17)
        err_t = (sum(angles_f0) * scale) >> 8
        if n_sym == 1:
            err_f = 0
            dop = 0
        else:
            scale_t = SYMBOL_SCALE[n_sym - 1]
            spacing = cfg.spacing
            terms = [(angle_t[s - 1] * SPACING_SCALE[spacing[s - 1]]) >> 8 for s in range(1, n_sym)]
            err_f = (sum(terms) * scale_t) >> 8
            dop = sat_u((sum(max(0, level_p[s] - level_t[s - 1]) for s in range(1, n_sym)) * scale_t) >> 8, 16)
        decay = sum(max(0, lf[0] - lf[k]) for lf in levels_f for k in range(1, CORR_LAGS))
        ds = sat_u((min(decay, (1 << 18) - 1) * scale) >> 8, 16)
        snr = sat_u((sum(max(0, level_p[s] - levels_f[s][0]) for s in range(n_sym)) * scale) >> 8, 16)
        index = bin_index(ds, dop, snr, *thresholds)

        self.int_g = sat_s(self.int_g + ((err_g * cfg.ki) >> 6), 20)
        gain = sat_u(128 + ((((err_g * cfg.kp) >> 8) + self.int_g) >> 6), 8)
        self.int_t = sat_s(self.int_t + ((err_t * cfg.kt) >> 8), 22)
        timing = sat_s(self.int_t >> 4, 14)
        self.int_f = sat_s(self.int_f + ((err_f * cfg.kf) >> 8), 24)
        freq = sat_s(self.int_f >> 2, 18)
        self.dfe_word = (gain << 32) | ((timing & 0x3FFF) << 18) | (freq & 0x3FFFF)
        self.saturated = saturated
        self.completed = (self.completed + 1) & 0xFFFF
        return {
            "dfe": self.dfe_word, "index": index, "saturated": saturated,
            "gain": gain, "time": timing, "freq": freq,
            "err_g": err_g, "err_t": err_t, "err_f": err_f,
            "ds": ds, "dop": dop, "snr": snr, "operations": operations,
        }

    def abandon(self):
        self.abandoned = (self.abandoned + 1) & 0xFFFF


# Power meter

def sample_power(components):
    return sum(int(c) * int(c) for c in components)


def power_word(window_sum):
    return (window_sum >> 12) & 0xFFFFFF


def constant_power_word(per_sample):
    return power_word(per_sample * POWER_WINDOW)


# Coefficient stream

def table_word_taps(word):
    return [to_signed(word >> (16 * t), 16) for t in range(16)]


# Check the typed-in tables against their formulas
def check_tables():
    gains = [round(1023 / math.sqrt((1 + i / 8) * 2 ** o)) for o in range(2) for i in range(8)]
    angles = [round(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
    scales = [0] + [round(256 / d) for d in range(1, 16)]
    failures = []
    if gains != GAIN_TABLE:
        failures.append("GAIN_TABLE")
    if angles != ATAN:
        failures.append("ATAN")
    if scales != SPACING_SCALE:
        failures.append("SPACING_SCALE")
    if any(SYMBOL_SCALE[n] != round(256 / n) for n in SYMBOL_SCALE):
        failures.append("SYMBOL_SCALE")
    return failures


if __name__ == "__main__":
    bad = check_tables()
    print("model tables: %s" % ("FAIL " + ", ".join(bad) if bad else "PASS"))
    raise SystemExit(1 if bad else 0)
