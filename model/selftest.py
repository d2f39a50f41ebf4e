import math
import os
import sys

import numpy as np

from model import fp32
from model import line_monitor_model as lm
from model import make_cases

failures = []
CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def check(condition, message):
    print("%s %s" % ("ok  " if condition else "FAIL", message))
    if not condition:
        failures.append(message)


def check_fp32():
    rng = np.random.default_rng(3)
    mismatches = 0
    for _ in range(5000):
        a, b = (rng.standard_normal(2) * 10.0 ** rng.integers(-6, 6, 2)).astype(np.float32)
        a, b = float(a), float(b)
        mismatches += fp32.mul(a, b) != float(np.float32(a) * np.float32(b))
        mismatches += fp32.div(a, b) != float(np.float32(a) / np.float32(b))
        mismatches += fp32.add(a, b) != float(np.float32(a) + np.float32(b))
    check(mismatches == 0, "fp32 add, mul and div agree with IEEE single precision (%d mismatches)" % mismatches)

    a = float(np.float32(1 + 2 ** -12))
    c = -float(np.float32(1 + 2 ** -11))
    check(fp32.fma(a, a, c) == 2.0 ** -24 and float(np.float32(a * a) + np.float32(c)) == 0.0,
          "fma rounds once where multiply then add loses the low bits")
    check(fp32.i2f(2 ** 24 + 1) == 2.0 ** 24 and fp32.i2f(2 ** 24 + 3) == 2.0 ** 24 + 4,
          "i2f rounds to nearest even")
    check(fp32.mul(2.0 ** -100, 2.0 ** -30) == 0.0 and fp32.from_bits(0x00000001) == 0.0,
          "subnormal results and inputs flush to zero")
    check(fp32.from_bits(lm.TWO_THIRDS_BITS) == float(np.float32(-2.0 / 3.0)), "Sheppard constant is -2/3 in FP32")


def check_tables():
    check(lm.PENALTY[0] == 5909 and lm.PENALTY[128] == 256 and lm.PENALTY[255] == 0,
          "penalty table ends and centre (5909, 256, 0)")
    check(lm.PENALTY.max() < 1 << 13 and (np.diff(lm.PENALTY) <= 0).all(), "penalty table is 13-bit and falling")

    state, period = 0xA5, 0
    while True:
        state = lm.lfsr_step(state)
        period += 1
        if state == 0xA5:
            break
    check(period == 65535, "pilot LFSR has the full period of 65535")
    beats = lm.pilot_labels(0x3C)
    check(beats[0] == 0x3CA5 and beats[1] == lm.lfsr_step(0x3CA5), "pilot word 0 is the seed {tag, A5}")

    worst = 0
    for level in (1, 12, 24, 40):
        y = np.arange(-128, 128)
        lambda1, lambda0 = lm.llr_pair(y, level)
        ideal = np.array([-3 * level, -level, level, 3 * level])
        distance = (y[:, None] - ideal[None, :]) ** 2
        sign = distance[:, :2].min(axis=1) - distance[:, 2:].min(axis=1)
        inner = distance[:, [0, 3]].min(axis=1) - distance[:, [1, 2]].min(axis=1)
        worst = max(worst, np.abs(4 * level * lambda1 - sign).max(), np.abs(4 * level * lambda0 - inner).max())
    check(worst == 0, "max-log LLRs equal the distance differences over 4L")

    check(lm.db_word(100.0) == 200 and lm.db_word(0.5) == (-30) & 0xFFFF and lm.db_word(-1.0) == 1 << 16,
          "dB words in 0.1 dB steps with LOW for a non-positive value")


# pooled noise expected after binning, LSB squared
def binned_noise(sigma, shift):
    width = 2 ** shift
    edges = (np.arange(1, 8) - 4) * width
    cdf = np.array([0.5 * (1 + math.erf(edge / (sigma * math.sqrt(2)))) for edge in edges])
    probability = np.diff(np.concatenate([[0.0], cdf, [1.0]]))
    coordinate = 2 * np.arange(8) - 7
    mean = (probability * coordinate).sum()
    variance = (probability * coordinate ** 2).sum() - mean ** 2
    h = 2.0 ** (shift - 1)
    return 2 * (variance - 1.0 / 3.0) * h * h


# penalty mean and spread per 2D sample
def expected_penalty(sigma, level, scale):
    y = np.arange(-128, 128)
    edges = np.concatenate([[-np.inf], y[1:].astype(float), [np.inf]])
    means, squares = [], []
    for bits in range(4):
        ideal = lm.ideal_position(bits, level)
        cdf = np.array([0.5 * (1 + math.erf((edge - ideal) / (sigma * math.sqrt(2)))) if np.isfinite(edge)
                        else (0.0 if edge < 0 else 1.0) for edge in edges])
        probability = np.diff(cdf)
        lambda1, lambda0 = lm.llr_pair(y, level)
        penalty = (lm.bit_penalty(lm.scaled_llr(lambda1, scale), (bits >> 1) & 1)
                   + lm.bit_penalty(lm.scaled_llr(lambda0, scale), bits & 1))
        means.append((probability * penalty).sum())
        squares.append((probability * penalty ** 2).sum())
    mean = np.mean(means)
    variance = np.mean(squares) - mean ** 2
    return 2 * mean, math.sqrt(2 * variance)


def recommended_shift(sigma):
    shift = 0
    while 4 * 2 ** shift < 3 * sigma:
        shift += 1
    return shift


# Gaussian noise binned at the recommended shift against the SNR of the noise as generated.
# At 4 * 2^shift = 3 sigma the clamped tail leaves the SNR 0.058 dB high in expectation, and
# 2^17 samples add less than 0.03 dB at four standard deviations, so 0.1 dB holds both.
def check_bin_width(tolerance_db=0.1, bursts=128):
    rng = np.random.default_rng(23)
    power = lm.REGISTER_RESET[lm.POWER]
    worst = 0.0
    for sigma in (0.7, 1.0, 1.33, 1.4, 2.0, 2.66, 4.0, 5.33, 8.0, 10.66, 16.0, 21.3):
        shift = recommended_shift(sigma)
        level = min(24, int((127 - 5.5 * sigma) / 3))
        model = lm.LineMonitor(4)
        model.write(lm.BIN, (level << 8) | shift)
        model.start(power)
        model.dither_edge(power)

        sums = np.zeros((lm.POINTS, 2))
        squares = np.zeros(lm.POINTS)
        count = np.zeros(lm.POINTS)
        for tag in range(bursts):
            points = rng.integers(0, lm.POINTS, (lm.BEATS, 4))
            offset_i = sigma * rng.standard_normal(points.shape)
            offset_q = sigma * rng.standard_normal(points.shape)
            i = np.floor(lm.ideal_position((points >> 2) & 3, level) + offset_i).astype(np.int64)
            q = np.floor(lm.ideal_position(points & 3, level) + offset_q).astype(np.int64)
            assert i.min() >= -128 and i.max() <= 127 and q.min() >= -128 and q.max() <= 127
            model.feed(lm.Burst(tag, lm.pack_words(i, q), lm.pack_labels(points)))
            for p in range(lm.POINTS):
                chosen = points == p
                sums[p] += offset_i[chosen].sum(), offset_q[chosen].sum()
                squares[p] += (offset_i[chosen] ** 2).sum() + (offset_q[chosen] ** 2).sum()
                count[p] += chosen.sum()
        record = model.dither_edge(power)

        # the noise as generated, about each point's own mean like the pooled estimate
        noise = (squares - (sums ** 2).sum(axis=1) / count).sum() / count.sum()
        generated_snr = 10.0 * level * level / noise
        measured_snr = fp32.from_bits(record[102])
        error = 10.0 * math.log10(measured_snr / generated_snr)
        worst = max(worst, abs(error))
        check(abs(error) <= tolerance_db, "sigma %.2f at shift %d (bins %.2f sigma): SNR %.3f dB against %.3f dB generated (%+.3f dB)"
              % (sigma, shift, 2 ** shift / sigma, 10 * math.log10(measured_snr), 10 * math.log10(generated_snr), error))
    print("     worst bin-width error %.3f dB" % worst)


def check_workload():
    case = make_cases.build("workload")
    terms = case.generating["terms"]
    valid = [entry for entry in case.model.posted if entry["valid"]]
    check(len(case.model.posted) >= 4 and len(valid) == len(case.model.posted), "workload posts at least 4 valid half-periods")
    check_measurement(case, terms)


def check_measurement(case, terms):
    for entry in case.model.posted:
        hp = entry["half_period"]
        record = entry["record"]
        power = fp32.from_bits(hp.power_bits)
        snr = make_cases.snr_of(power, terms)
        sigma = make_cases.noise_sigma(hp.level, snr)
        generated = 2 * sigma * sigma
        binned = binned_noise(sigma, hp.shift)
        measured = fp32.from_bits(record[103])
        statistical = 4.0 * generated / math.sqrt(hp.samples)
        allowed = abs(binned - generated) + statistical
        check(abs(measured - generated) <= allowed,
              "seq %d: noise %.3f against generated %.3f (binned %.3f, allowed %.3f)"
              % (hp.sequence, measured, generated, binned, allowed))
        check(abs(measured - binned) <= statistical,
              "seq %d: noise within %.3f of the binned expectation" % (hp.sequence, statistical))

        measured_snr = fp32.from_bits(record[102])
        check(abs(measured_snr / snr - 1) <= allowed / generated,
              "seq %d: SNR %.2f against generated %.2f" % (hp.sequence, measured_snr, snr))

        mean, spread = expected_penalty(sigma, hp.level, hp.scale)
        gmi = fp32.from_bits(record[104])
        expected_gmi = 4.0 - mean / 256.0
        margin = 4.0 * spread / 256.0 / math.sqrt(hp.samples) + 1e-6
        check(abs(gmi - expected_gmi) <= margin and 0.0 < gmi <= 4.0,
              "seq %d: GMI %.5f against %.5f expected (margin %.5f)" % (hp.sequence, gmi, expected_gmi, margin))


def check_engines():
    for name in make_cases.CASE_NAMES:
        if name == "two_level":
            continue
        case = make_cases.build(name)
        reference = case.records()
        for engines in (2, 3):
            model = lm.run_case(case.config, case.bursts, case.powers, engines)
            same = [entry["record"] for entry in model.posted] == reference
            check(same, "%s: ENGINES = %d gives the records of ENGINES = 4" % (name, engines))


def check_counters():
    model = lm.LineMonitor(4)
    model.write(lm.BIN, (16 << 8) | 2)
    model.start(lm.REGISTER_RESET[lm.POWER])
    level = 16
    points = np.full((lm.BEATS, 4), 6)
    i = lm.ideal_position((points >> 2) & 3, level) - 5
    q = lm.ideal_position(points & 3, level) + 9
    burst = lm.Burst(1, lm.pack_words(i, q), lm.pack_labels(points))
    for _ in range(257):
        model.feed(burst)
    record = model.dither_edge(lm.REGISTER_RESET[lm.POWER])
    bin_i, bin_q = (-5 >> 2) + 4, (9 >> 2) + 4
    n = 4 * lm.COUNTER_MAX
    expected = [n, n * (2 * bin_i - 7), n * (2 * bin_q - 7), n * (2 * bin_i - 7) ** 2, n * (2 * bin_q - 7) ** 2,
                n * (2 * bin_i - 7) * (2 * bin_q - 7)]
    moments = [lm.to_signed(record[2 + 6 * 6 + m], 32) for m in range(6)]
    check(moments == expected, "one repeated bin saturates at 65,535 per engine with exact moments")
    check(record[0] & 2 and not record[0] & 1 and record[98] == 257 * 1024,
          "a saturated half-period is flagged and still counts every sample")


def check_fit_precision():
    worst = 0.0
    for name in make_cases.CASE_NAMES:
        case = make_cases.build(name)
        wide = lm.run_case(case.config, case.bursts, case.powers, 4, np.float64)
        for entry, other in zip(case.model.posted, wide.posted):
            for word in range(107, 111):
                exact = fp32.from_bits(entry["record"][word])
                rough = fp32.from_bits(other["record"][word])
                if rough != exact:
                    worst = max(worst, abs(rough - exact) / abs(exact))
    check(worst < 1e-2, "fit terms in FP32 stay within a relative %.2e of a float64 fit" % worst)


# the fit in FP32 as the hardware runs it, with exact and with noisy measurements (5%, about
# the spread of an SNR from one burst); every update keeps P within its prior and positive semi-definite
def check_fit_long(periods=20000):
    prior_var = np.array([1e-6, 1e-2, 1e-2])
    terms = (1e-3, 0.007, 0.005)
    for levels in ((0.9, 1.1), (0.8, 1.0, 1.25)):
        for spread in (0.0, 0.05):
            rng = np.random.default_rng(29)
            fit = lm.RecursiveFit(np.float32)
            fit.clear(1e-3, list(prior_var))
            largest = 0.0
            lowest = np.inf
            with np.errstate(all="ignore"):
                for k in range(periods):
                    power = fp32.from_bits(fp32.to_bits(np.float32(levels[k % len(levels)])))
                    regressor = [1.0, fp32.div(1.0, power), fp32.mul(power, power)]
                    measurement = terms[0] + terms[1] / power + terms[2] * power * power
                    measurement *= 1.0 + spread * rng.standard_normal()
                    fit.refresh_levels(fp32.to_bits(power), 32)
                    fit.update(regressor, float(np.float32(measurement)), 0.99)
                    covariance = fit.covariance.astype(np.float64)
                    largest = max(largest, (np.diag(covariance) / prior_var).max())
                    lowest = min(lowest, np.linalg.eigvalsh(covariance).min() / prior_var.max())
            bounded = (np.isfinite(fit.theta).all() and largest <= 1.0 + 1e-6 and lowest >= -1e-6
                       and np.abs(fit.theta).max() < 1.0)
            close = bounded and np.allclose(fit.theta, terms, rtol=0.05 if spread else 0.02, atol=1e-4)
            check(close, "FP32 fit over %d updates at %d levels, %d%% noise: P within %.6f of its prior, lowest "
                  "eigenvalue %.1e, terms %s" % (periods, len(levels), 100 * spread, largest, lowest,
                                                np.array2string(fit.theta, precision=5)))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                values.append(int(line, 16))
    return values[:-1]


def load_case(folder):
    config = read_hex(os.path.join(folder, "config.hex"))
    flags = read_hex(os.path.join(folder, "bursts.hex"))
    symbols = read_hex(os.path.join(folder, "symbols.hex"))
    labels = read_hex(os.path.join(folder, "labels.hex"))
    writes = {}
    if os.path.exists(os.path.join(folder, "writes.hex")):
        values = read_hex(os.path.join(folder, "writes.hex"))
        writes = {line: (offset, data) for line, offset, data in zip(values[0::3], values[1::3], values[2::3])}
    sources = list(range(len(flags)))
    if os.path.exists(os.path.join(folder, "source.hex")):
        sources = read_hex(os.path.join(folder, "source.hex"))
    bursts = []
    for index, word in enumerate(flags):
        span = slice(lm.BEATS * sources[index], lm.BEATS * (sources[index] + 1))
        bursts.append(lm.Burst(word & 0xFF, np.array(symbols[span], dtype=np.uint64),
                               np.array(labels[span], dtype=np.uint16), edge_before=bool(word >> 8 & 1),
                               guard_gap=bool(word >> 12 & 1), labels_withheld=bool(word >> 11 & 1),
                               labels_only=bool(word >> 13 & 1), overrun_edge=bool(word >> 14 & 1),
                               label_beats=(word >> 16 & 0xFF) or lm.BEATS, label_delay=word >> 24,
                               write=writes.get(index)))
    return list(zip(config[0::2], config[1::2])), flags, bursts, read_hex(os.path.join(folder, "power.hex")), \
        read_hex(os.path.join(folder, "expected.hex"))


def scalar_moments(bursts, shift, level):
    moments = [[0] * 6 for _ in range(lm.POINTS)]
    positions = {0: -3 * level, 1: -level, 3: level, 2: 3 * level}
    for burst in bursts:
        for word, beat in zip(burst.words, burst.labels):
            for k in range(4):
                lane = int(word) >> (16 * k) & 0xFFFF
                i = (lane & 0xFF) - 256 * (lane >> 7 & 1)
                q = (lane >> 8) - 256 * (lane >> 15)
                point = int(beat) >> (4 * k) & 0xF
                c_i = 2 * min(max(((i - positions[point >> 2]) >> shift) + 4, 0), 7) - 7
                c_q = 2 * min(max(((q - positions[point & 3]) >> shift) + 4, 0), 7) - 7
                for m, value in enumerate((1, c_i, c_q, c_i * c_i, c_q * c_q, c_i * c_q)):
                    moments[point][m] += value
    return moments


def check_case_files():
    for name in make_cases.CASE_NAMES:
        config, flags, bursts, powers, expected = load_case(os.path.join(CASES_FOLDER, name))
        model = lm.run_case(config, bursts, powers)
        records = [word for entry in model.posted for word in entry["record"]]
        check(records == expected and [b.flags_word() for b in bursts] == flags,
              "%s: model run from the case files gives expected.hex and bursts.hex" % name)
        check(len(expected) == lm.RECORD_WORDS * (sum(f >> 8 & 1 for f in flags) + 1),
              "%s: one record for each half-period" % name)

    config, flags, bursts, powers, expected = load_case(os.path.join(CASES_FOLDER, "bins"))
    half_periods = [[]]
    for word, burst in zip(flags, bursts):
        if word >> 8 & 1:
            half_periods.append([])
        if word >> 9 & 1:
            half_periods[-1].append(burst)
    settings = [(2, 16)] + [(0, 10)] * (len(half_periods) - 1)
    same = True
    for index, (group, (shift, level)) in enumerate(zip(half_periods, settings)):
        record = expected[lm.RECORD_WORDS * index:lm.RECORD_WORDS * (index + 1)]
        moments = scalar_moments(group, shift, level)
        same &= all(lm.to_signed(record[2 + 6 * p + m], 32) == moments[p][m] for p in range(16) for m in range(6))
    check(same, "bins: moments in expected.hex match a sample-by-sample count of the case files")


def counted_moments(pairs, shift, level):
    moments = [[0] * 6 for _ in range(lm.POINTS)]
    positions = {0: -3 * level, 1: -level, 3: level, 2: 3 * level}
    for burst, beats in pairs:
        for word, beat in zip(burst.words[:beats], burst.labels[:beats]):
            for k in range(4):
                lane = int(word) >> (16 * k) & 0xFFFF
                i = (lane & 0xFF) - 256 * (lane >> 7 & 1)
                q = (lane >> 8) - 256 * (lane >> 15)
                point = int(beat) >> (4 * k) & 0xF
                c_i = 2 * min(max(((i - positions[point >> 2]) >> shift) + 4, 0), 7) - 7
                c_q = 2 * min(max(((q - positions[point & 3]) >> shift) + 4, 0), 7) - 7
                for m, value in enumerate((1, c_i, c_q, c_i * c_i, c_q * c_q, c_i * c_q)):
                    moments[point][m] += value
    return moments


def record_moments(record):
    return [[lm.to_signed(record[2 + 6 * p + m], 32) for m in range(6)] for p in range(lm.POINTS)]


def check_framing():
    case = make_cases.build("framing")
    counters = case.model.counters
    check(counters == {"histogrammed": 6, "short": 3, "unknown": 3},
          "framing: 6 bursts drained whole, 3 cut short, 3 unknown label bursts (%s)" % counters)

    # each burst counts the words that its own labels reached
    half_periods = [[]]
    for burst in case.bursts:
        if burst.edge_before:
            half_periods.append([])
        if not burst.labels_only:
            half_periods[-1].append((burst, burst.label_beats))
    settings = [(2, 16), (2, 20)]
    same = all(record_moments(entry["record"]) == counted_moments(group, *setting)
               for entry, group, setting in zip(case.model.posted, half_periods, settings))
    check(same, "framing: moments match a count of each burst's words up to its last label beat")

    # after a core reset the rest of a label burst is one unknown tag
    rng = np.random.default_rng(31)
    model = lm.LineMonitor(4)
    model.start(lm.REGISTER_RESET[lm.POWER])
    points = rng.integers(0, lm.POINTS, (lm.BEATS, 4))
    i, q, _ = make_cases.gaussian(4.0)(rng, 2, 16, points)
    burst = lm.Burst(0x50, lm.pack_words(i, q), lm.pack_labels(points))
    model.label_beats(0x07, lm.pack_labels(rng.integers(0, lm.POINTS, (156, 4))))
    model.feed(burst)
    record = model.dither_edge(lm.REGISTER_RESET[lm.POWER])
    check(model.counters["unknown"] == 1 and model.counters["histogrammed"] == 1
          and record_moments(record) == counted_moments([(burst, lm.BEATS)], 2, 16),
          "156 beats of an unknown tag after a reset are one label burst, and the next burst drains whole")


def check_overrun():
    case = make_cases.build("overrun")
    posted = case.model.posted
    records = [entry["record"] for entry in posted]
    check([entry["overrun"] for entry in posted] == [False, True, False] and records[1][0] >> 2 & 1,
          "overrun: the second half-period is flagged overrun")
    check(records[1][2:98] == records[0][2:98] and records[1][102:111] == records[0][102:111]
          and records[1][116:197] == records[0][116:197] and all(word == 1 << 16 for word in records[1][111:116]),
          "overrun: its record keeps the moments and results of the half-period before, with LOW set")
    check(records[1][98] == lm.BEATS * 4 and records[2][98] == 3 * lm.BEATS * 4,
          "overrun: its own samples are posted, and the next half-period counts only its own")
    last = [burst for burst in case.bursts if not burst.labels_only][-3:]
    check(record_moments(records[2]) == counted_moments([(b, lm.BEATS) for b in last], 2, 20),
          "overrun: the next half-period's moments are a count of its own bursts")


def check_settings():
    case = make_cases.build("settings")
    expected = [(2, 16, 1.0), (3, 24, 0.8), (1, 12, 1.25)]
    for entry, (shift, level, power) in zip(case.model.posted, expected):
        record = entry["record"]
        hp = entry["half_period"]
        product = fp32.from_bits(record[102]) * fp32.from_bits(record[103])
        check(record[1] >> 1 & 7 == shift and abs(product / (10.0 * level * level) - 1) < 1e-6
              and fp32.from_bits(hp.power_bits) == float(np.float32(power)),
              "settings: half-period %d posts shift %d, SNR times NOISE_VAR is 10 L^2 for L = %d, p = %g"
              % (hp.sequence, shift, level, power))


def check_fit_clear():
    records = make_cases.build("fit_clear").records()
    check(all(word == 0 for word in records[0][102:111] + records[0][116:196]),
          "fit_clear: results and FIT words read 0 before the first fit update")
    check(records[4][107:111] == records[3][107:111] and records[5][107:111] == records[3][107:111]
          and records[3][196] == 1 and records[4][196] == 0 and records[6][108] != records[3][108],
          "fit_clear: FIT words keep the last update through the clear and the half-periods after it")


def check_cases_on_disk():
    check(make_cases.main(["--check", "--quiet"]) == 0, "committed cases match the generator")


def main():
    check_fp32()
    check_tables()
    check_counters()
    check_bin_width()
    check_workload()
    check_engines()
    check_fit_precision()
    check_framing()
    check_overrun()
    check_settings()
    check_fit_clear()
    check_cases_on_disk()
    check_case_files()
    if "--long-fit" in sys.argv:
        check_fit_long()
    else:
        print("skip long fit runs (--long-fit)")
    print("%d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
