import math
from dataclasses import dataclass

import numpy as np

from model import fp32

BEATS = 256
POINTS = 16
BINS = 8
COUNTER_MAX = 0xFFFF
ACCUMULATOR_MASK = (1 << 48) - 1
GUARD_BURSTS = 4
TWO_THIRDS_BITS = 0xBF2AAAAB
SYMBOL_RATE_FACTOR = 10.752
RECORD_WORDS = 256

# register offsets
CTRL = 0x040
BIN = 0x044
LLR_SCALE = 0x048
GUARD = 0x04C
TIMEOUT = 0x050
DECIM = 0x054
MIN_COUNT = 0x058
AVG_SHIFT = 0x05C
POWER = 0x060
FORGET = 0x064
PRIOR_A = 0x068
PRIOR_VAR_A = 0x06C
PRIOR_VAR_B = 0x070
PRIOR_VAR_C = 0x074
LEVEL_MEMORY = 0x078

REGISTER_RESET = {
    CTRL: 0x00000000,
    BIN: 0x00001002,
    LLR_SCALE: 0x00000020,
    GUARD: 0x00000400,
    TIMEOUT: 0x00001000,
    DECIM: 0x00000000,
    MIN_COUNT: 0x00000400,
    AVG_SHIFT: 0x00000003,
    POWER: 0x3F800000,
    FORGET: 0x3F7D70A4,
    PRIOR_A: 0x3A83126F,
    PRIOR_VAR_A: 0x358637BD,
    PRIOR_VAR_B: 0x3C23D70A,
    PRIOR_VAR_C: 0x3C23D70A,
    LEVEL_MEMORY: 0x00000020,
}

REGISTER_MASK = {
    CTRL: 0x1,
    BIN: 0x7F07,
    LLR_SCALE: 0xFF,
    GUARD: 0xFFFF,
    TIMEOUT: 0xFFFF,
    DECIM: 0xF,
    MIN_COUNT: 0xFFFFFF,
    AVG_SHIFT: 0xF,
    LEVEL_MEMORY: 0xFF,
}


def penalty_table():
    table = np.zeros(256, dtype=np.int64)
    for x in range(-128, 128):
        table[x + 128] = round(256.0 * math.log2(1.0 + math.exp(-x / 8.0)))
    return table


PENALTY = penalty_table()


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | feedback) & 0xFFFF


def pilot_labels(tag):
    state = ((tag & 0xFF) << 8) | 0xA5
    beats = np.zeros(BEATS, dtype=np.uint16)
    for word in range(BEATS):
        beats[word] = state
        state = lfsr_step(state)
    return beats


def ideal_position(level_bits, level):
    level_bits = np.asarray(level_bits, dtype=np.int64)
    sign = np.where(level_bits & 2, 1, -1)
    magnitude = np.where(level_bits & 1, level, 3 * level)
    return sign * magnitude


def bin_index(offset, shift):
    return np.clip((np.asarray(offset, dtype=np.int64) >> shift) + 4, 0, BINS - 1)


def llr_pair(y, level):
    y = np.asarray(y, dtype=np.int64)
    lambda1 = np.where(np.abs(y) <= 2 * level, y, np.where(y > 2 * level, 2 * (y - level), 2 * (y + level)))
    lambda0 = 2 * level - np.abs(y)
    return lambda1, lambda0


def scaled_llr(value, scale):
    return np.clip((np.asarray(value, dtype=np.int64) * scale) >> 6, -128, 127)


def bit_penalty(scaled, bit):
    # x = -s reaches +128 for s = -128; log2(1 + exp(-16)) rounds to 0 like PEN[127]
    x = np.where(bit == 1, scaled, -scaled)
    x = np.minimum(x, 127)
    return PENALTY[x + 128]


def unpack_words(words):
    words = np.asarray(words, dtype=np.uint64)
    lanes = np.stack([(words >> np.uint64(16 * k)) & np.uint64(0xFFFF) for k in range(4)], axis=1).astype(np.int64)
    i = lanes & 0xFF
    q = (lanes >> 8) & 0xFF
    return np.where(i >= 128, i - 256, i), np.where(q >= 128, q - 256, q)


def unpack_labels(beats):
    beats = np.asarray(beats, dtype=np.int64)
    return np.stack([(beats >> (4 * k)) & 0xF for k in range(4)], axis=1)


def pack_words(i, q):
    i = np.asarray(i, dtype=np.int64) & 0xFF
    q = np.asarray(q, dtype=np.int64) & 0xFF
    lanes = (q << 8) | i
    words = np.zeros(lanes.shape[0], dtype=np.uint64)
    for k in range(4):
        words |= lanes[:, k].astype(np.uint64) << np.uint64(16 * k)
    return words


def pack_labels(points):
    points = np.asarray(points, dtype=np.int64)
    beats = np.zeros(points.shape[0], dtype=np.int64)
    for k in range(4):
        beats |= (points[:, k] & 0xF) << (4 * k)
    return beats.astype(np.uint16)


def sample_terms(i, q, point, shift, level, scale):
    point = np.asarray(point, dtype=np.int64)
    bits_i = (point >> 2) & 3
    bits_q = point & 3
    bin_i = bin_index(np.asarray(i) - ideal_position(bits_i, level), shift)
    bin_q = bin_index(np.asarray(q) - ideal_position(bits_q, level), shift)

    penalty = np.zeros(point.shape, dtype=np.int64)
    for y, bits in ((i, bits_i), (q, bits_q)):
        lambda1, lambda0 = llr_pair(y, level)
        penalty += bit_penalty(scaled_llr(lambda1, scale), (bits >> 1) & 1)
        penalty += bit_penalty(scaled_llr(lambda0, scale), bits & 1)
    return bin_i, bin_q, penalty


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def db_word(value):
    if value is None or not value > 0.0:
        return 1 << 16
    steps = math.floor(100.0 * math.log10(value) + 0.5)
    return steps & 0xFFFF


@dataclass
class Burst:
    tag: int
    words: np.ndarray
    labels: np.ndarray
    edge_before: bool = False
    guard_gap: bool = False
    labels_withheld: bool = False
    labels_only: bool = False
    pilot: bool = False
    histogrammed: bool = False
    overrun_edge: bool = False
    label_beats: int = BEATS
    label_delay: int = 0
    write: tuple = None

    def flags_word(self):
        return ((self.tag & 0xFF)
                | int(self.edge_before) << 8
                | int(self.histogrammed) << 9
                | int(self.pilot) << 10
                | int(self.labels_withheld) << 11
                | int(self.guard_gap) << 12
                | int(self.labels_only) << 13
                | int(self.overrun_edge) << 14
                | (self.label_beats % BEATS) << 16
                | self.label_delay << 24)


@dataclass
class TableEntry:
    burst: Burst
    histogram: bool


# the label link framed by tag: a label burst is a run of beats with one tag, 256 at most
class LabelLink:

    def __init__(self):
        self.tag = None
        self.count = 0
        self.drain = None


@dataclass
class HalfPeriod:
    sequence: int
    phase: int
    power_bits: int
    shift: int
    level: int
    scale: int
    engines: int
    counts: np.ndarray = None
    samples: int = 0
    penalty: int = 0

    def __post_init__(self):
        self.counts = np.zeros((self.engines, POINTS, BINS, BINS), dtype=np.int64)


class RecursiveFit:

    def __init__(self, arithmetic=np.float64):
        self.arithmetic = arithmetic
        self.table = []
        self.valid_count = 0
        self.three_level = False
        self.theta = None
        self.covariance = None

    def clear(self, prior_a, prior_var):
        t = self.arithmetic
        self.theta = np.array([prior_a, 0.0, 0.0], dtype=t)
        self.covariance = np.diag(np.array(prior_var, dtype=t))
        self.prior_var = np.array(prior_var, dtype=t)
        self.table = []
        self.valid_count = 0
        self.three_level = False

    def refresh_levels(self, power_bits, memory):
        memory = max(memory, 1)
        self.valid_count += 1
        now = self.valid_count
        self.table = [entry for entry in self.table if now - entry[1] < memory]
        for entry in self.table:
            if entry[0] == power_bits:
                entry[1] = now
                break
        else:
            if len(self.table) == 3:
                self.table.remove(min(self.table, key=lambda entry: entry[1]))
            self.table.append([power_bits, now])
        self.three_level = len(self.table) == 3

    def update(self, regressor, measurement, forget):
        t = self.arithmetic
        x = np.array(regressor, dtype=t)
        y = t(measurement)
        lam = t(forget)
        theta = self.theta
        p = self.covariance.copy()

        if not self.three_level:
            x[0] = 0
            y = t(y - theta[0])
            p[0, :] = 0
            p[:, 0] = 0
            p[0, 0] = self.prior_var[0]

        u = p @ x
        d = t(lam + x @ u)
        k = u / d
        e = t(y - x @ theta)
        theta = theta + k * e
        p = (p - np.outer(k, u)) / lam
        p = np.triu(p) + np.triu(p, 1).T
        if not self.three_level:
            p[0, :] = 0
            p[:, 0] = 0
            p[0, 0] = self.prior_var[0]
        diagonal = np.diag(p)
        if np.any(diagonal <= 0):
            p = np.diag(self.prior_var).astype(t)
        else:
            ratio = min(t(1), min(t(self.prior_var[index] / diagonal[index]) for index in range(3)))
            p = p * ratio

        if not self.three_level:
            p[0, :] = 0
            p[:, 0] = 0
            p[0, 0] = self.prior_var[0]
        self.theta = theta.astype(t)
        self.covariance = p.astype(t)


class LineMonitor:
    def __init__(self, engines=4, fit_arithmetic=np.float32):
        assert engines in (2, 3, 4)
        self.engines = engines
        self.registers = dict(REGISTER_RESET)
        self.applied_bin = REGISTER_RESET[BIN]
        self.applied_scale = REGISTER_RESET[LLR_SCALE]
        self.fit = RecursiveFit(fit_arithmetic)
        self.fit_clear_pending = True
        self.fit_posted = [0.0, 0.0, 0.0]
        self.average = None
        self.phase_seq = 0
        self.phase = 0
        self.guard_left = 0
        self.decim_index = 0
        self.half_period = None
        self.posted = []
        self.table = []
        self.link = LabelLink()
        self.counters = {"histogrammed": 0, "short": 0, "unknown": 0}
        self.stored_moments = np.zeros((POINTS, 6), dtype=np.int64)
        self.last_valid = {
            "snr": 0.0, "noise": 0.0, "gmi": 0.0, "gmi_avg": 0.0, "ngmi_avg": 0.0,
            "points": [[0.0] * 5 for _ in range(POINTS)],
        }

    # configuration

    def write(self, offset, data):
        if offset == CTRL and data & 2:
            self.fit_clear_pending = True
        if offset in self.registers:
            self.registers[offset] = data & REGISTER_MASK.get(offset, 0xFFFFFFFF)

    def register_float(self, offset):
        return fp32.from_bits(self.registers[offset])

    def current_settings(self):
        return self.applied_bin & 7, (self.applied_bin >> 8) & 0x7F, self.applied_scale

    # traffic

    def start(self, power_bits):
        self._open_half_period(power_bits)

    def _open_half_period(self, power_bits):
        shift, level, scale = self.current_settings()
        self.half_period = HalfPeriod(self.phase_seq & 0xFF, self.phase, power_bits, shift, level, scale, self.engines)
        self.decim_index = 0

    def dither_edge(self, next_power_bits, guard_gap=False, overrun=False):
        record = self._close_half_period(overrun)
        self.phase ^= 1
        self.phase_seq += 1
        self._open_half_period(next_power_bits)
        self.guard_left = 0 if guard_gap else GUARD_BURSTS
        return record

    # one line of a case: the burst's capture, a register write at its first beat, then its label beats
    def feed(self, burst):
        self.capture(burst)
        if burst.write is not None:
            self.write(*burst.write)
        if not (burst.labels_withheld or burst.pilot):
            self.label_beats(burst.tag, burst.labels[:burst.label_beats])

    def capture(self, burst):
        if burst.labels_only:
            burst.histogrammed = False
            return
        burst.pilot = bool(self.registers[CTRL] & 1)
        if self.guard_left > 0:
            self.guard_left -= 1
            keep = False
        else:
            decim = self.registers[DECIM]
            keep = self.decim_index % (1 << decim) == 0
            self.decim_index += 1
        burst.histogrammed = keep

        # a withheld burst is released by the timeout and never drains; pilot labels never use the link
        if keep and burst.pilot:
            self._histogram(burst, pilot_labels(burst.tag))
            self.counters["histogrammed"] += 1
        elif not burst.pilot and not (keep and burst.labels_withheld):
            self.table.append(TableEntry(burst, keep))

    def label_beats(self, tag, labels):
        link = self.link
        position = 0
        while position < len(labels):
            if tag != link.tag or link.count == BEATS:
                self._end_label_burst()
                self._begin_label_burst(tag)
            take = min(BEATS - link.count, len(labels) - position)
            if link.drain is not None:
                self._histogram(link.drain, labels[position:position + take], link.count)
            link.count += take
            position += take
            if link.drain is not None and link.count == BEATS:
                self.counters["histogrammed"] += 1
                link.drain = None

    def _begin_label_burst(self, tag):
        link = self.link
        link.tag = tag
        link.count = 0
        link.drain = None
        for entry in self.table:
            if entry.burst.tag == tag:
                self.table.remove(entry)
                if entry.histogram:
                    link.drain = entry.burst
                return
        self.counters["unknown"] += 1

    # a drain cut short by a beat of another tag keeps the words it has read
    def _end_label_burst(self):
        if self.link.drain is not None:
            self.counters["short"] += 1
            self.link.drain = None

    def _histogram(self, burst, labels, first=0):
        hp = self.half_period
        i, q = unpack_words(burst.words[first:first + len(labels)])
        points = unpack_labels(labels)
        bin_i, bin_q, penalty = sample_terms(i, q, points, hp.shift, hp.level, hp.scale)
        for k in range(4):
            engine = k % self.engines
            np.add.at(hp.counts[engine], (points[:, k], bin_i[:, k], bin_q[:, k]), 1)
        hp.samples = (hp.samples + points.size) & ACCUMULATOR_MASK
        hp.penalty = (hp.penalty + int(penalty.sum())) & ACCUMULATOR_MASK

    # sweep and fit

    def _close_half_period(self, overrun=False):
        hp = self.half_period
        saturated_counts = np.minimum(hp.counts, COUNTER_MAX)
        saturated = bool((saturated_counts >= COUNTER_MAX).any())
        total = saturated_counts.sum(axis=0)

        # an overrun sweep still clears the histograms, but the moment store keeps what it held
        if overrun:
            moments = self.stored_moments
        else:
            moments = self.moments(total)
            self.stored_moments = moments

        # engines take the new settings at the end of the sweep
        self.applied_bin = self.registers[BIN]
        self.applied_scale = self.registers[LLR_SCALE]

        empty = hp.samples == 0
        low_signal = hp.samples < self.registers[MIN_COUNT]
        valid = not (empty or saturated or overrun or low_signal)

        if self.fit_clear_pending:
            self._clear_fit()
        if valid:
            self._fit(hp, moments)

        record = self._record(hp, moments, empty, saturated, overrun, low_signal, valid)
        self.posted.append({"half_period": hp, "moments": moments, "valid": valid, "record": record,
                            "empty": empty, "saturated": saturated, "low_signal": low_signal, "overrun": overrun})
        return record

    @staticmethod
    def moments(total):
        coordinate = 2 * np.arange(BINS, dtype=np.int64) - 7
        ci = coordinate[:, None]
        cq = coordinate[None, :]
        result = np.zeros((POINTS, 6), dtype=np.int64)
        for p in range(POINTS):
            counts = total[p]
            result[p] = [
                counts.sum(),
                (counts * ci).sum(),
                (counts * cq).sum(),
                (counts * ci * ci).sum(),
                (counts * cq * cq).sum(),
                (counts * ci * cq).sum(),
            ]
        return result

    def _clear_fit(self):
        prior_var = [self.register_float(PRIOR_VAR_A), self.register_float(PRIOR_VAR_B), self.register_float(PRIOR_VAR_C)]
        self.fit.clear(self.register_float(PRIOR_A), prior_var)
        self.average = None
        self.fit_clear_pending = False

    def point_statistics(self, moments, shift):
        h = 2.0 ** (shift - 1)
        stats = []
        for p in range(POINTS):
            n, s_i, s_q, s_ii, s_qq, s_iq = (int(v) for v in moments[p])
            if n == 0:
                stats.append(None)
                continue
            inv = fp32.div(1.0, fp32.i2f(n))
            mean_i = fp32.mul(fp32.i2f(s_i), inv)
            mean_q = fp32.mul(fp32.i2f(s_q), inv)
            var_i = fp32.fma(-mean_i, mean_i, fp32.mul(fp32.i2f(s_ii), inv))
            var_q = fp32.fma(-mean_q, mean_q, fp32.mul(fp32.i2f(s_qq), inv))
            cov_iq = fp32.fma(-mean_i, mean_q, fp32.mul(fp32.i2f(s_iq), inv))
            stats.append((n, mean_i, mean_q, var_i, var_q, cov_iq))
        results = []
        for entry in stats:
            if entry is None:
                results.append([0.0] * 5)
                continue
            _, mean_i, mean_q, var_i, var_q, cov_iq = entry
            results.append([
                fp32.mul(mean_i, h),
                fp32.mul(mean_q, h),
                fp32.mul(fp32.mul(var_i, h), h),
                fp32.mul(fp32.mul(var_q, h), h),
                fp32.mul(fp32.mul(cov_iq, h), h),
            ])
        return stats, results

    def _fit(self, hp, moments):
        stats, points = self.point_statistics(moments, hp.shift)
        h = 2.0 ** (hp.shift - 1)
        h2 = fp32.mul(h, h)
        two_thirds = fp32.from_bits(TWO_THIRDS_BITS)

        pooled = 0.0
        total = 0
        for entry in stats:
            if entry is None:
                continue
            n, _, _, var_i, var_q, _ = entry
            s = fp32.fma(var_i, 1.0, var_q)
            w = fp32.fma(s, 1.0, two_thirds)
            pooled = fp32.fma(fp32.i2f(n), w, pooled)
            total += n
        corrected = fp32.fmax(fp32.div(pooled, fp32.i2f(total)), 1.0 / 16.0)
        noise = fp32.mul(corrected, h2)
        snr = fp32.div(fp32.i2f(10 * hp.level * hp.level), noise)
        q = fp32.div(fp32.i2f(hp.penalty), fp32.i2f(hp.samples))
        gmi = fp32.fma(-q, 2.0 ** -8, 4.0)

        if self.average is None:
            self.average = gmi
        else:
            d = fp32.fma(self.average, -1.0, gmi)
            self.average = fp32.fma(d, 2.0 ** -self.registers[AVG_SHIFT], self.average)

        power = fp32.from_bits(hp.power_bits)
        regressor = [1.0, fp32.div(1.0, power), fp32.mul(power, power)]
        measurement = fp32.div(1.0, snr)
        self.fit.refresh_levels(hp.power_bits, self.registers[LEVEL_MEMORY])
        self.fit.update(regressor, measurement, self.register_float(FORGET))
        self.fit_posted = [float(v) for v in self.fit.theta]

        self.last_valid = {
            "snr": snr, "noise": noise, "gmi": gmi, "gmi_avg": self.average,
            "ngmi_avg": fp32.mul(self.average, 0.25), "points": points,
        }

    def _record(self, hp, moments, empty, saturated, overrun, low_signal, valid):
        record = [0] * RECORD_WORDS
        seq = hp.sequence & 0xFF
        record[0] = int(empty) | int(saturated) << 1 | int(overrun) << 2 | int(low_signal) << 3 | seq << 8
        record[1] = hp.phase | hp.shift << 1 | seq << 8
        for p in range(POINTS):
            for m in range(6):
                record[2 + 6 * p + m] = int(moments[p, m]) & 0xFFFFFFFF
        record[98] = hp.samples & 0xFFFFFFFF
        record[99] = hp.samples >> 32
        record[100] = hp.penalty & 0xFFFFFFFF
        record[101] = hp.penalty >> 32

        last = self.last_valid
        for index, value in enumerate((last["snr"], last["noise"], last["gmi"], last["gmi_avg"], last["ngmi_avg"])):
            record[102 + index] = fp32.to_bits(value)

        # FIT_A to FIT_TOTAL hold the last update, which a clear alone leaves in place
        theta = self.fit_posted
        total = sum(theta)
        for index, value in enumerate(theta + [total]):
            record[107 + index] = fp32.to_bits(np.float32(value))

        if valid:
            terms = [last["snr"]] + [SYMBOL_RATE_FACTOR / t if t > 0 else None for t in (total, theta[0], theta[1], theta[2])]
        else:
            terms = [None] * 5
        for index, value in enumerate(terms):
            record[111 + index] = db_word(value)

        for p in range(POINTS):
            for k in range(5):
                record[116 + 5 * p + k] = fp32.to_bits(last["points"][p][k])
        record[196] = int(self.fit.three_level)
        return record


def run_case(config, bursts, powers, engines=4, fit_arithmetic=np.float32):
    model = LineMonitor(engines, fit_arithmetic)
    for offset, data in config:
        model.write(offset, data)
    model.start(powers[0])
    edges = 0
    for burst in bursts:
        if burst.edge_before:
            if burst.labels_only:
                raise ValueError("a dither edge needs a burst with symbols")
            edges += 1
            model.dither_edge(powers[edges], burst.guard_gap, burst.overrun_edge)
        model.feed(burst)
    model.dither_edge(powers[edges + 1])
    return model
