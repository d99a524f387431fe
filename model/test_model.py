#!/usr/bin/env python3
import concurrent.futures
import math
import os
import random
import shutil
import subprocess
import sys
import tempfile
import time
from decimal import ROUND_HALF_UP, Decimal
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prs_model as pm  # noqa: E402

CHECKS = []

# Error bound of one part of the IFFT output against a float IFFT of the same
# input: 2 LSB of rounding plus |X| / 8,192 of gain error. The gain error comes
# from W^0 held as 32,767; full-scale tones measure 5 LSB, random and
# multi-tone inputs below 1.1 LSB.
IFFT_TOLERANCE_LSB = 2.0
IFFT_TOLERANCE_GAIN = 1 / 8192


def ifft_error_margin(X, reference):
    error = np.abs(to_complex(X) - reference)
    return (error - IFFT_TOLERANCE_LSB - np.abs(reference) * IFFT_TOLERANCE_GAIN).max()


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# INDEPENDENT REFERENCES
def reference_gold(c_init_value, count, nc=1600):
    length = count + nc
    x1 = [0] * (length + 31)
    x2 = [0] * (length + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init_value >> n) & 1
    for n in range(length):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(count)]


def reference_c_init(n_id, ns, symbol):
    return (
        2**22 * math.floor(n_id / 1024)
        + 2**10 * (14 * ns + symbol + 1) * (2 * (n_id % 1024) + 1)
        + (n_id % 1024)
    ) % 2**31


def reference_rev4(m):
    digits = np.base_repr(m, 4).rjust(5, "0")
    return int(digits[::-1], 4)


def reference_bank(point):
    return sum(int(digit) for digit in np.base_repr(point, 4)) % 4


def half_even(value):
    return round(Fraction(value))


def reference_q15(value):
    scaled = Decimal(repr(32768.0 * value)).quantize(Decimal(1), rounding=ROUND_HALF_UP)
    return max(-32768, min(32767, int(scaled)))


def float_ifft(points, n_re):
    x = np.zeros(1024, complex)
    for m in range(n_re):
        x[m] = complex(*points[m])
    return np.fft.ifft(x)


def to_complex(X):
    return np.array([complex(i, q) for i, q in X])


TWIDDLES = pm.twiddle_words()


# TWIDDLES
@check
def twiddle_table():
    expect(len(TWIDDLES) == 256, "256 twiddle words")
    for k, word in enumerate(TWIDDLES):
        expect(word >> 96 == 0, "bits above 95 are zero")
        for power in (1, 2, 3):
            angle = 2 * math.pi * power * k / 1024
            for value in (math.cos(angle), math.sin(angle)):
                fraction = abs(32768 * value) % 1
                expect(abs(fraction - 0.5) > 1e-6, "no twiddle part lies near a rounding half")
            part = (word >> (32 * (power - 1))) & 0xFFFFFFFF
            got = (pm.sign16(part >> 16), pm.sign16(part))
            want = (reference_q15(math.cos(angle)), reference_q15(math.sin(angle)))
            expect(got == want, f"twiddle k={k} power={power}: {got} != {want}")
    expect(TWIDDLES[0] & 0xFFFFFFFF == 0x7FFF0000, "W^0 clamps to 32767")
    expect((TWIDDLES[128] >> 32) & 0xFFFFFFFF == 0x00007FFF, "W^256 is +j")
    expect((TWIDDLES[1] & 0xFFFFFFFF) == pm.pack_iq(32767, 201), "W^1")


# IFFT
@check
def ifft_impulse():
    # An impulse at RE 0 only meets x0 = a0 / 2^15, so every output is the
    # input rounded through five divisions by four.
    for value in [(32767, 0), (-20000, 12345), (2, 10), (-32768, 32767), (1, -1)]:
        expected = list(value)
        for _ in range(5):
            expected = [half_even(Fraction(part, 4)) for part in expected]
        X = pm.ifft([value], 1, TWIDDLES)
        expect(all(x == tuple(expected) for x in X), f"flat spectrum for impulse {value}")
        for part, want in zip(expected, value):
            expect(abs(part - want / 1024) <= 1, "flat level is the input over 1,024")


@check
def ifft_tone():
    for k0, amplitude, window_start in [(300, 20000, 200), (5, 30000, 1000), (1023, 12000, 900), (512, 25000, 512)]:
        res = [
            (round(amplitude * math.cos(-2 * math.pi * m * k0 / 1024)), round(amplitude * math.sin(-2 * math.pi * m * k0 / 1024)))
            for m in range(1024)
        ]
        X = pm.ifft(res, 1024, TWIDDLES)
        magnitudes = [abs(complex(*x)) for x in X]
        expect(magnitudes.index(max(magnitudes)) == k0, f"tone {k0} lands on X[{k0}]")
        expect(abs(magnitudes[k0] - amplitude) <= IFFT_TOLERANCE_LSB + amplitude * IFFT_TOLERANCE_GAIN, f"tone {k0} keeps its amplitude")
        taps = pm.window(X, window_start)
        peak_power, peak_tap, _ = pm.peak(pm.power(taps), 0)
        expect(peak_tap == (k0 - window_start) % 1024, f"tone {k0} at window tap {(k0 - window_start) % 1024}")
        margin = IFFT_TOLERANCE_LSB + amplitude * IFFT_TOLERANCE_GAIN
        low, high = (amplitude - margin) ** 2 / 65536 - 1, (amplitude + margin) ** 2 / 65536
        expect(low <= peak_power <= high, f"tone power {peak_power} within [{low:.1f}, {high:.1f}]")


@check
def ifft_vs_numpy():
    rng = np.random.default_rng(2026)
    worst = -1.0
    for trial in range(30):
        n_re = int(rng.integers(1, 1025)) if trial else 1024
        if trial >= 24:
            k0 = int(rng.integers(0, 1024))
            phase = -2 * np.pi * np.arange(1024) * k0 / 1024 + rng.uniform(0, 6.3)
            res = [(int(round(32000 * np.cos(v))), int(round(32000 * np.sin(v)))) for v in phase]
            n_re = 1024
        elif trial % 2:
            res = [tuple(int(v) for v in rng.integers(-32768, 32768, 2)) for _ in range(n_re)]
        else:
            m = np.arange(n_re)
            x = sum(
                a * np.exp(-2j * np.pi * m * k / 1024 + 1j * phase)
                for a, k, phase in zip(rng.uniform(0, 9000, 3), rng.integers(0, 1024, 3), rng.uniform(0, 6.3, 3))
            ) * (1024 / n_re)
            x /= max(1.0, np.abs(x.real).max() / 32767, np.abs(x.imag).max() / 32767)
            res = [(int(round(v.real)), int(round(v.imag))) for v in x]
        worst = max(worst, ifft_error_margin(pm.ifft(res, n_re, TWIDDLES), float_ifft(res, n_re)))
    expect(worst <= 0, f"IFFT within tolerance of a float IFFT (worst excess {worst:.2f} LSB)")


@check
def ifft_saturation():
    # A tone whose REs sit on the square's corners and edge midpoints drives
    # X[128] to about 1.2 x full scale, in both signs.
    for sign, limit in [(1, 32767), (-1, -32768)]:
        res = []
        for m in range(1024):
            angle = -math.pi * m / 4
            c, s = math.cos(angle), math.sin(angle)
            scale = 32767 / max(abs(c), abs(s))
            res.append((sign * round(c * scale), sign * round(s * scale)))
        reference = float_ifft(res, 1024)[128]
        expect(abs(reference.real) > 36000, "the test input exceeds full scale")
        X = pm.ifft(res, 1024, TWIDDLES)
        expect(X[128][0] == limit, f"X[128] saturates to {limit}, got {X[128]}")
        expect(all(-32768 <= part <= 32767 for x in X for part in x), "outputs stay in 16 bits")


@check
def ifft_ignores_points_above_n_re():
    rng = random.Random(7)
    for n_re in (1, 48, 511, 1023):
        res = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(n_re)]
        garbage = res + [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024 - n_re)]
        padded = res + [(0, 0)] * (1024 - n_re)
        expect(pm.ifft(garbage, n_re, TWIDDLES) == pm.ifft(padded, 1024, TWIDDLES), f"points above N_RE={n_re} read as zero")


# GOLD SEQUENCE AND CORRELATOR
@check
def gold_reference():
    expect(pm.gold(0, 64) == reference_gold(0, 64), "c for c_init = 0")
    expect(pm.c_init(0, 0, 0) == 1024, "c_init(0, 0, 0)")
    known = pm.c_init(1000, 7, 3)
    expect(pm.gold(known, 2048) == reference_gold(known, 2048), "c for a known c_init")
    rng = random.Random(11)
    for _ in range(20):
        value = rng.randrange(1 << 31)
        count = rng.randint(1, 2048)
        expect(pm.gold(value, count) == reference_gold(value, count), f"c for c_init {value:#x}")


@check
def c_init_formula():
    expect(pm.c_init(4095, 79, 13) == reference_c_init(4095, 79, 13), "c_init at the field maxima")
    expect(pm.c_init(1023, 0, 0) == (1024 * 2047 + 1023) % 2**31, "c_init for n_ID 1,023")
    for n_id in (0, 1, 1023, 1024, 2047, 3000, 4095):
        for ns in (0, 9, 39, 79):
            for symbol in (0, 6, 13):
                expect(pm.c_init(n_id, ns, symbol) == reference_c_init(n_id, ns, symbol), "c_init")


@check
def correlator():
    rng = random.Random(3)
    for trial in range(10):
        n_id, ns, symbol = rng.randrange(4096), rng.randrange(80), rng.randrange(14)
        res = [(rng.randint(-32767, 32767), rng.randint(-32767, 32767)) for _ in range(rng.randint(1, 1024))]
        c = reference_gold(reference_c_init(n_id, ns, symbol), 2 * len(res))
        for m, (z, y) in enumerate(zip(pm.correlate(res, n_id, ns, symbol), res)):
            r = complex(1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1])
            product = complex(*y) * r.conjugate()
            want = (half_even(Fraction(int(product.real), 2)), half_even(Fraction(int(product.imag), 2)))
            expect(z == want, f"z({m}) = {z}, want {want}")


@check
def correlator_overflow_corner():
    # 65,535 / 2 rounds to 32,768, which 16 bits cannot hold: the model saturates.
    seen = set()
    for n_id in range(64):
        c = reference_gold(reference_c_init(n_id, 0, 0), 2)
        a, b = 1 - 2 * c[0], 1 - 2 * c[1]
        if a == -1:
            z = pm.correlate([(-32768, 32767 * b)], n_id, 0, 0)[0]
            expect(z[0] == 32767, f"saturated zI for n_ID {n_id}, got {z}")
            seen.add("I")
        if b == 1:
            z = pm.correlate([(-32768, 32767 * a)], n_id, 0, 0)[0]
            expect(z[1] == 32767, f"saturated zQ for n_ID {n_id}, got {z}")
            seen.add("Q")
    expect(seen == {"I", "Q"}, "both parts met the corner")


# DIGIT REVERSAL AND BANKS
@check
def rev4_and_banks():
    expect(all(pm.rev4(m) == reference_rev4(m) for m in range(1024)), "rev4")
    expect(all(pm.bank_of(a) == reference_bank(a) for a in range(1024)), "bank")
    expect(len({(pm.bank_of(a), pm.word_of(a)) for a in range(1024)}) == 1024, "bank and word are unique per point")
    expect(all(0 <= pm.word_of(a) < 256 for a in range(1024)), "256 words per bank")
    for beat in range(256):
        banks = {pm.bank_of(pm.rev4(4 * beat + i)) for i in range(4)}
        expect(len(banks) == 4, f"beat {beat} writes four banks")
    for stage in range(1, 6):
        butterflies = pm.butterflies(stage)
        expect(len(butterflies) == 256, f"pass {stage} has 256 butterflies")
        touched = set()
        span = 4 ** (stage - 1)
        for points, k in butterflies:
            expect(len({pm.bank_of(a) for a in points}) == 4, f"pass {stage} butterfly {points} reads four banks")
            expect(points[1] - points[0] == span and k == (points[0] % span) * 4 ** (5 - stage), "butterfly points and twiddle index")
            touched.update(points)
        expect(touched == set(range(1024)), f"pass {stage} covers every point once")


# POWER, ACCUMULATION AND PEAK
@check
def power_accumulate_peak():
    expect(pm.power([(-32768, -32768), (181, 181), (256, 0), (255, 255), (0, 0)]) == [32768, 0, 1, 1, 0], "tap power")
    expect(pm.accumulate(None, [5, 6]) == [5, 6], "first symbol writes")
    expect(pm.accumulate([65000, 3], [600, 4]) == [65535, 7], "saturation at 65,535")
    expect(pm.peak([0] * 256, 4) == (0, 0, 0), "all-zero window")
    acc = [0] * 256
    acc[10], acc[40], acc[41], acc[200] = 100, 2000, 1999, 2000
    expect(pm.peak(acc, 0) == (2000, 40, 40), "peak tap is the lowest tap at the peak")
    expect(pm.peak(acc, 4) == (2000, 40, 40), "tap 10 is below peak >> 4")
    expect(pm.peak(acc, 5) == (2000, 40, 10), "tap 10 is above peak >> 5")
    expect(pm.peak(acc, 15) == (2000, 40, 0), "threshold 0 takes tap 0")
    acc[10] = 124
    expect(pm.peak(acc, 4)[2] == 40, "tap below peak >> 4 is not the first path")
    acc[10] = 125
    expect(pm.peak(acc, 4)[2] == 10, "tap equal to peak >> 4 is the first path")


# ENTRY AND RESULT WORDS
def make_entry(**overrides):
    values = dict(
        valid=True, layer=0, priority=0, repetitions=1, start_symbol=0, num_symbols=1, comb=2, comb_offset=0,
        period=20, fp_shift=0, slot_offset=0, deadline=4, prb_count=40, sequence_id=0, window_start=0,
    )
    values.update(overrides)
    return pm.Entry(**values)


@check
def entry_words_and_rules():
    e = make_entry(layer=3, priority=15, repetitions=32, start_symbol=13, num_symbols=1, comb=12, comb_offset=11,
                   period=81920, fp_shift=15, slot_offset=81919, deadline=255, prb_count=511, sequence_id=4095,
                   window_start=1023)
    words = pm.entry_words(e)
    expect(words[0] == (1 | 3 << 1 | 15 << 4 | 32 << 8 | 13 << 16 | 1 << 20 | 12 << 24 | 11 << 28), "W0 layout")
    expect(words[1] == (81920 | 15 << 24), "W1 layout")
    expect(words[2] == (81919 | 255 << 24), "W2 layout")
    expect(words[3] == (511 | 4095 << 10 | 1023 << 22), "W3 layout")
    expect(pm.entry_from_words(*words) == e, "words round-trip")
    expect(pm.n_re(make_entry(prb_count=511, comb=6)) == 1022, "N_RE")
    cut = pm.entry_words(make_entry(layer=4, period=(1 << 17) + 5, window_start=1024))
    expect(cut[0] & 0xE == 0 and cut[1] == 5 and cut[3] >> 22 == 0, "fields are cut to their bits")

    expect(pm.entry_accepts(make_entry(), 0), "a good entry is accepted")
    bad = [
        dict(comb=3), dict(comb=8), dict(comb_offset=2), dict(num_symbols=0), dict(start_symbol=10, num_symbols=5),
        dict(repetitions=0), dict(repetitions=33, period=40, deadline=40), dict(prb_count=0),
        dict(prb_count=171, comb=2), dict(period=0), dict(repetitions=4, period=3, deadline=4),
        dict(period=10241), dict(slot_offset=20), dict(repetitions=5, deadline=4),
    ]
    for fields in bad:
        expect(not pm.entry_accepts(make_entry(**fields), 0), f"refused: {fields}")
    expect(pm.entry_accepts(make_entry(period=10241, slot_offset=10240), 1), "PERIOD up to SLOTS at mu = 1")
    expect(pm.entry_accepts(make_entry(prb_count=170, comb=2, start_symbol=4, num_symbols=10), 0), "N_RE 1,020, symbols 4 to 13")


@check
def result_word_layout():
    word = pm.result_word(0xBEEF, 0xA5, 0x3C, 23, 6, True, False, 81919)
    expect(word == (0xBEEF | 0xA5 << 16 | 0x3C << 24 | 23 << 32 | 6 << 37 | 1 << 40 | 81919 << 47), "result word layout")
    expect(word < 1 << 64 and (word >> 42) & 0x1F == 0, "bits 46:42 are zero")
    expect(pm.result_fields(word)["start_slot"] == 81919, "fields round-trip")
    expect(pm.result_word(0, 0, 0, 1, 0, False, True, 5) == (1 << 32 | 1 << 41 | 5 << 47), "missed word")


# BLOCK HELPERS
def program(block, index, e):
    words = pm.entry_words(e)
    base = pm.ENTRY_BASE + 16 * index
    for offset in (1, 2, 3):
        expect(block.write(base + 4 * offset, words[offset]) == pm.OKAY, "entry word written")
    return block.write(base, words[0])


def load_twiddles(block):
    block.write(pm.TW_INDEX, 0)
    for word in TWIDDLES:
        block.write(pm.TW_DATA0, word & 0xFFFFFFFF)
        block.write(pm.TW_DATA1, (word >> 32) & 0xFFFFFFFF)
        expect(block.write(pm.TW_DATA2, (word >> 64) & 0xFFFFFFFF) == pm.OKAY, "twiddle commit")


def send_symbol(block, entry, symbol, slot, res, beats=None):
    all_beats = pm.symbol_beats(res)
    for number, res4 in enumerate(all_beats[:beats]):
        block.beat(pm.make_tag(number == 0, entry, symbol, slot), res4)


def tone_res(n_id, ns, symbol, n_re, k0, amplitude):
    # y = tone x r, so that z = y conj(r) / 2 is the tone itself
    c = reference_gold(reference_c_init(n_id, ns, symbol), 2 * n_re)
    res = []
    for m in range(n_re):
        ti = round(amplitude * math.cos(-2 * math.pi * m * k0 / 1024))
        tq = round(amplitude * math.sin(-2 * math.pi * m * k0 / 1024))
        a, b = 1 - 2 * c[2 * m], 1 - 2 * c[2 * m + 1]
        res.append((ti * a - tq * b, ti * b + tq * a))
    return res


def probe(seed, slot, symbol, n_re=240, n_id=0):
    # A tone matched to the reference, so that every accumulated symbol moves the window
    return tone_res(n_id, slot % 10, symbol, n_re, (37 * seed + 11) % 256, 16000)


def fields_of(block):
    return [pm.result_fields(word) for word in block.results()]


def open_contexts(block):
    return [c for c in block.contexts if c.state == "open"]


# REGISTERS
@check
def registers():
    block = pm.Block(16)
    expect(block.read(pm.INFO) == (0x50520810, pm.OKAY), "INFO")
    expect(pm.Block(24).read(pm.INFO)[0] & 0xFF == 24, "INFO.NUM_ENTRIES")
    expect(block.read(0x030) == (0, pm.SLVERR) and block.write(0x030, 1) == pm.SLVERR, "unlisted address")
    expect(block.write(pm.ENTRY_BASE + 16 * 16, 1) == pm.SLVERR, "entry 16 does not exist")
    expect(block.read(pm.DROP_COUNT_BASE + 4 * 16) == (0, pm.SLVERR), "DROP_COUNT[16] does not exist")
    expect(block.write(pm.IRQ_ENABLE, 0x1F, strb=0x7) == pm.SLVERR and block.read(pm.IRQ_ENABLE)[0] == 0, "partial strobe refused")
    expect(block.write(pm.INFO, 0) == pm.READ_ONLY_WRITE_RESP, "INFO is read-only")
    expect(block.write(pm.IRQ_ENABLE + 2, 0xFFFFFFFF) == pm.OKAY and block.read(pm.IRQ_ENABLE)[0] == 0x1F, "address bits 1:0 ignored")
    block.write(pm.IRQ_ENABLE, 0)

    # entry rules
    good = make_entry()
    expect(program(block, 3, good) == pm.OKAY, "good entry enabled")
    expect(block.write(pm.ENTRY_BASE + 16 * 3 + 4, 40) == pm.SLVERR, "W1 refused while valid")
    expect(block.write(pm.ENTRY_BASE + 16 * 3 + 12, 0) == pm.SLVERR, "W3 refused while valid")
    expect(block.write(pm.CONTROL, 1) == pm.SLVERR, "CONTROL refused while an entry is valid")
    expect(block.write(pm.ENTRY_BASE + 16 * 3, pm.entry_words(make_entry(comb=5))[0]) == pm.SLVERR, "bad W0 refused")
    expect(block.entries[3] == good, "a refused write changes nothing")
    expect(block.write(pm.ENTRY_BASE + 16 * 3, pm.entry_words(make_entry(priority=9))[0]) == pm.OKAY, "W0 rewrite while valid")
    expect(block.write(pm.ENTRY_BASE + 16 * 3, 0) == pm.OKAY, "VALID cleared")
    expect(block.write(pm.ENTRY_BASE + 16 * 3 + 4, 40) == pm.OKAY, "W1 written while invalid")
    expect(block.write(pm.ENTRY_BASE + 16 * 3 + 8, 0xFFFFFFFF) == pm.OKAY, "W2 written while invalid")
    expect(block.read(pm.ENTRY_BASE + 16 * 3 + 8) == (0xFF01FFFF, pm.OKAY), "unlisted entry bits read as zero")
    expect(block.write(pm.ENTRY_BASE + 16 * 3, pm.entry_words(good)[0]) == pm.SLVERR, "W0 checked against the stored W2")
    expect(block.write(pm.CONTROL, 0xFFFFFFFD) == pm.OKAY and block.read(pm.CONTROL) == (1, pm.OKAY), "CONTROL with no entry valid")
    expect(program(block, 0, make_entry(period=20480, slot_offset=20479, deadline=4)) == pm.OKAY, "PERIOD up to SLOTS at mu = 1")

    # doorbell
    expect(block.write(pm.DOORBELL, 20480) == pm.SLVERR, "DOORBELL refused at SLOTS")
    expect(block.read(pm.DOORBELL) == (0, pm.OKAY), "refused doorbell is not stored")
    expect(block.write(pm.DOORBELL, 20479) == pm.OKAY and block.read(pm.DOORBELL) == (20479, pm.OKAY), "DOORBELL accepted")
    # bits above 16 are not part of the field, so they are dropped before the SLOTS check
    expect(block.write(pm.DOORBELL, 0x20000 | 20479) == pm.OKAY and block.read(pm.DOORBELL)[0] == 20479, "DOORBELL bits 31:17 dropped")
    expect(block.read(pm.IRQ_STATUS)[0] & pm.IRQ_EVAL_DONE, "EVAL_DONE after an evaluation")
    expect(block.read(pm.STATUS) == (1 << 8, pm.OKAY), "STATUS.CONTEXT_BUSY")

    # interrupt status and irq
    expect(block.irq == 0, "irq masked")
    block.write(pm.IRQ_ENABLE, pm.IRQ_EVAL_DONE)
    expect(block.irq == 1, "irq follows IRQ_STATUS & IRQ_ENABLE")
    block.write(pm.IRQ_STATUS, 0x1E)
    expect(block.read(pm.IRQ_STATUS)[0] == pm.IRQ_EVAL_DONE, "writing 0 keeps a bit")
    block.write(pm.IRQ_STATUS, pm.IRQ_EVAL_DONE)
    expect(block.read(pm.IRQ_STATUS)[0] == 0 and block.irq == 0, "writing 1 clears a bit")

    # twiddle commit
    block.write(pm.TW_INDEX, 0x1FF)
    expect(block.read(pm.TW_INDEX)[0] == 0xFF, "TW_INDEX is 8 bits")
    block.write(pm.TW_DATA0, 0x11111111)
    block.write(pm.TW_DATA1, 0x22222222)
    expect(block.write(pm.TW_DATA2, 0x33333333) == pm.OKAY, "commit")
    expect(block.twiddle_ram[255] == 0x333333332222222211111111, "word stored at TW_INDEX")
    expect(block.read(pm.TW_INDEX)[0] == 0, "TW_INDEX wraps to 0")
    expect(block.read(pm.TW_DATA1)[0] == 0x22222222, "TW_DATA1 reads back")

    # core reset
    block.core_reset(hold=True)
    expect(block.write(pm.TW_DATA2, 0x44) == pm.SLVERR and block.read(pm.TW_INDEX)[0] == 0, "commit refused in core reset")
    expect(block.twiddle_ram[0] == 0, "nothing stored in core reset")
    expect(block.write(pm.DOORBELL, 5) == pm.SLVERR, "doorbell refused in core reset")
    for addr in (pm.STATUS, pm.IRQ_STATUS, pm.MISS_COUNT, pm.ABANDON_COUNT, pm.DROP_COUNT_BASE):
        expect(block.read(addr) == (0, pm.SLVERR), f"core register {addr:#x} in core reset")
    expect(block.write(pm.IRQ_STATUS, 1) == pm.SLVERR, "IRQ_STATUS write in core reset")
    expect(block.read(pm.CONTROL) == (1, pm.OKAY), "AXI registers answer in core reset")
    block.core_release()
    expect(block.entries[0].valid and block.twiddle_ram[255] != 0, "entries and twiddles survive a core reset")
    expect(block.read(pm.STATUS) == (0, pm.OKAY), "contexts cleared by core reset")

    # AXI reset
    block.axi_reset()
    expect(block.entries[0] == pm.Entry() and block.read(pm.CONTROL)[0] == 0 and block.read(pm.TW_INDEX)[0] == 0, "AXI reset clears the register file")
    expect(block.twiddle_ram[255] != 0, "twiddles survive an AXI reset")


# SCHEDULER
@check
def sched_comb6():
    block = pm.Block()
    for offset in range(6):
        program(block, offset, make_entry(comb=6, comb_offset=offset, start_symbol=2, num_symbols=4, prb_count=8))
    block.doorbell(0)
    expect(len(open_contexts(block)) == 6 and block.drop_count[:6] == [0] * 6, "six comb-6 offsets all survive")
    expect(block.read(pm.STATUS)[0] == 0x3F << 8, "six contexts busy")
    expect(not pm.overlaps(make_entry(comb=6, comb_offset=0), make_entry(comb=4, comb_offset=1)), "comb 6/0 and 4/1 share no subcarrier")
    expect(pm.overlaps(make_entry(comb=6, comb_offset=1), make_entry(comb=4, comb_offset=3)), "comb 6/1 and 4/3 share subcarriers")
    expect(not pm.overlaps(make_entry(start_symbol=0, num_symbols=2), make_entry(start_symbol=2, num_symbols=3)), "adjacent symbol ranges")


@check
def sched_priority_drop():
    block = pm.Block()
    program(block, 0, make_entry(priority=5, start_symbol=3, num_symbols=2))
    program(block, 1, make_entry(priority=2, start_symbol=4, num_symbols=1))
    program(block, 2, make_entry(priority=9, start_symbol=5, num_symbols=1))
    block.doorbell(0)
    expect(block.drop_count[:3] == [1, 0, 0], "the lower priority of two overlapping candidates is dropped")
    expect({c.entry for c in open_contexts(block)} == {1, 2}, "survivors hold contexts")
    expect(block.read(pm.IRQ_STATUS)[0] & pm.IRQ_DROP, "IRQ_STATUS.DROP")
    expect(block.read(pm.DROP_COUNT_BASE)[0] == 1, "DROP_COUNT[0] reads back")


@check
def sched_rank_deadline():
    block = pm.Block()
    program(block, 0, make_entry(priority=1, repetitions=4, deadline=9, period=40))
    program(block, 1, make_entry(priority=1, repetitions=1, deadline=7, period=40, slot_offset=3))
    program(block, 2, make_entry(priority=1, layer=1, deadline=5, period=40, slot_offset=3))
    program(block, 3, make_entry(priority=1, layer=1, deadline=5, period=40, slot_offset=3))
    block.doorbell(3)
    expect(block.drop_count[:4] == [0, 1, 0, 1], "less remaining time D - d first (6 before 7), then the lower index")


@check
def sched_layers():
    block = pm.Block()
    for layer in range(4):
        program(block, layer, make_entry(layer=layer, priority=layer))
    block.doorbell(0)
    expect(len(open_contexts(block)) == 4 and block.drop_count[:4] == [0] * 4, "equal resources on four layers never collide")


@check
def sched_wrap_period20():
    for mu in (0, 2):
        total = pm.slots(mu)
        block = pm.Block()
        block.write(pm.CONTROL, mu)
        program(block, 0, make_entry(period=20, slot_offset=19, repetitions=2, deadline=6))
        starts = []
        for n in list(range(total - 41, total)) + list(range(0, 41)):
            before = {(c.entry, c.s0) for c in open_contexts(block)}
            block.doorbell(n)
            starts += [s0 for _, s0 in {(c.entry, c.s0) for c in open_contexts(block)} - before]
        expect(starts == [total - 41, total - 21, total - 1, 19, 39], f"occasions every 20 slots through the wrap at mu={mu}: {starts}")
        expect(block.miss_count == 4 and pm.result_fields(block.results()[2])["start_slot"] == total - 1, "each occasion misses once")

    # one context follows the occasion across the wrap
    block = pm.Block()
    program(block, 0, make_entry(period=20, slot_offset=19, repetitions=2, deadline=6))
    load_twiddles(block)
    block.doorbell(10239)
    send_symbol(block, 0, 0, 10239, probe(1, 10239, 0))
    block.doorbell(0)
    expect(len(open_contexts(block)) == 1 and open_contexts(block)[0].repetition == 1, "context moves to repetition 1 at slot 0")
    send_symbol(block, 0, 0, 0, probe(2, 0, 0))
    results = fields_of(block)
    expect(len(results) == 1 and results[0]["start_slot"] == 10239 and not results[0]["partial"], "one full result across the wrap")

    # a period that does not divide SLOTS moves at the wrap
    block = pm.Block()
    program(block, 0, make_entry(period=30, slot_offset=7, repetitions=7, deadline=20))
    for n in (10237, 10238, 10239, 0, 1, 2, 3):
        block.doorbell(n)
    ctx = open_contexts(block)[0]
    expect(ctx.s0 == 10237 and ctx.repetition == 6 and ctx.slot == 3, "repetitions 0 to 6 run through the wrap")
    block.doorbell(7)
    expect(sorted(c.s0 for c in block.contexts if c.state != "free") == [7, 10237], "period 30 restarts at slot 7")


@check
def sched_deadline_wrap():
    block = pm.Block()
    program(block, 0, make_entry(period=10240, slot_offset=10238, deadline=4))
    block.doorbell(10238)
    ctx = open_contexts(block)[0]
    expect(ctx.deadline_slot == 2, "deadline slot wraps to 2")
    for n in (10239, 0, 2):
        block.doorbell(n)
        expect(ctx.state == "open" and block.miss_count == 0, f"not missed at slot {n}")
    block.doorbell(3)
    expect(block.miss_count == 1 and block.read(pm.IRQ_STATUS)[0] & pm.IRQ_MISS, "missed at slot 3")
    results = fields_of(block)
    expect(len(results) == 1 and results[0]["missed"] and results[0]["start_slot"] == 10238, "missed result")
    expect(results[0]["peak_power"] == 0 and block.results()[0] & 0xFFFFFFFF == 0, "missed result has zero peak fields")
    expect(block.read(pm.MISS_COUNT) == (1, pm.OKAY), "MISS_COUNT reads back")

    block = pm.Block()
    program(block, 0, make_entry(period=10240, slot_offset=100, deadline=4))
    block.doorbell(100)
    block.doorbell(104 + 5120)
    expect(block.miss_count == 0, "half a slot range ahead is not later")
    block.doorbell(104 + 5119)
    expect(block.miss_count == 1, "just under half a range ahead is later")

    # a missed context reports once its symbol in the intake has gone
    block = pm.Block()
    load_twiddles(block)
    program(block, 0, make_entry(num_symbols=3, deadline=1, period=40))
    block.doorbell(0)
    send_symbol(block, 0, 0, 0, probe(1, 0, 0))
    beats = pm.symbol_beats(probe(2, 0, 1))
    block.beat(pm.make_tag(True, 0, 1, 0), beats[0])
    block.doorbell(2)
    expect(block.miss_count == 1 and block.results() == [], "missed, but a symbol is still in the intake")
    for res4 in beats[1:]:
        block.beat(pm.make_tag(False, 0, 0, 0), res4)
    results = fields_of(block)
    expect(len(results) == 1 and results[0]["missed"] and results[0]["peak_power"] == 0, "missed result after the symbol")
    expect(results[0]["partial"], "a missed result is always partial")
    expect(block.read(pm.STATUS)[0] == 0, "context free")


@check
def sched_eight_contexts():
    block = pm.Block()
    for index in range(9):
        program(block, index, make_entry(comb=12, comb_offset=index, deadline=4 + index))
    block.doorbell(0)
    expect(block.read(pm.STATUS)[0] == 0xFF << 8, "eight contexts busy")
    expect(block.drop_count[:9] == [0] * 8 + [1], "the ninth occasion is dropped")
    expect(sorted(c.entry for c in block.contexts) == list(range(8)), "contexts go to the highest ranked")


@check
def sched_repetition_dropped_partial():
    for with_blocker in (False, True):
        block = pm.Block()
        load_twiddles(block)
        program(block, 0, make_entry(priority=5, repetitions=3, period=40, deadline=5))
        if with_blocker:
            program(block, 1, make_entry(priority=0, period=40, slot_offset=1))
        block.doorbell(0)
        send_symbol(block, 0, 0, 0, probe(1, 0, 0))
        block.doorbell(1)
        send_symbol(block, 0, 0, 1, probe(2, 1, 0))
        block.doorbell(2)
        send_symbol(block, 0, 0, 2, probe(3, 2, 0))
        results = [r for r in fields_of(block) if r["entry"] == 0]
        expect(len(results) == 1 and results[0]["start_slot"] == 0, "one result for the occasion")
        expect(results[0]["partial"] == with_blocker, f"partial is {with_blocker} with blocker {with_blocker}")
        expect(block.drop_count[0] == int(with_blocker), "drop counted")


@check
def sched_last_repetition_dropped_closes():
    block = pm.Block()
    load_twiddles(block)
    program(block, 0, make_entry(priority=5, repetitions=2, period=40, deadline=5, prb_count=170, window_start=1000))
    program(block, 1, make_entry(priority=0, period=40, slot_offset=1))
    block.doorbell(0)
    res = tone_res(0, 0, 0, 1020, 1010, 16000)
    send_symbol(block, 0, 0, 0, res)
    expect(block.results() == [], "no result before the last repetition")
    block.doorbell(1)
    results = fields_of(block)
    expect(len(results) == 1 and results[0]["partial"] and not results[0]["missed"], "dropped last repetition closes, partial")
    expect(results[0]["peak_tap"] == 10 and results[0]["peak_power"] > 0, "result from the one accumulated symbol")
    expect(block.contexts[results[0]["context"]].state == "free", "context is free again")
    expect(block.read(pm.IRQ_STATUS)[0] & pm.IRQ_RESULT, "IRQ_STATUS.RESULT")


@check
def sched_close_without_symbol():
    block = pm.Block()
    program(block, 0, make_entry(priority=5, repetitions=2, period=40, deadline=5))
    program(block, 1, make_entry(priority=0, period=40, slot_offset=1))
    block.doorbell(0)
    block.doorbell(1)
    results = fields_of(block)
    expect(len(results) == 1 and results[0]["partial"] and results[0]["peak_power"] == 0, "closed with no symbol: zeros, partial")
    expect(block.results()[0] & 0xFFFFFFFF == 0, "zero peak fields")

    block = pm.Block()
    program(block, 0, make_entry(repetitions=3, period=40, deadline=5))
    block.doorbell(1)
    expect(open_contexts(block)[0].partial, "a context opened at d > 0 is partial at once")


def stopped_evaluation(stop_after):
    """Slot 10 after an AXI reset stops its evaluation once stop_after candidates are taken."""
    block = pm.Block(24)
    program(block, 20, make_entry(layer=3, period=40, slot_offset=5, deadline=4))
    program(block, 21, make_entry(layer=3, priority=15, repetitions=2, period=40, slot_offset=9, deadline=4, comb=12,
                                  comb_offset=5))
    block.doorbell(5)
    block.doorbell(9)
    block.write(pm.ENTRY_BASE + 16 * 20, 0)
    for index, (layer, priority, offset) in enumerate(((0, 1, 0), (0, 2, 0), (1, 3, 0), (0, 4, 1), (1, 5, 0))):
        program(block, index, make_entry(layer=layer, priority=priority, comb_offset=offset, period=40, slot_offset=10))
    block.irq_status = 0
    expect(block.candidates(10) == [0, 1, 2, 3, 4, 21], "candidates of slot 10 in rank order")
    block.doorbell(10, stop_after=stop_after)
    return block


@check
def sched_axi_reset_stops_evaluation():
    full = stopped_evaluation(None)
    expect(full.irq_status & pm.IRQ_EVAL_DONE, "a whole evaluation sets EVAL_DONE")

    block = stopped_evaluation(0)
    expect(block.miss_count == 1 and fields_of(block)[0]["missed"], "step 1 completes: the passed deadline is missed")
    expect(block.irq_status == pm.IRQ_MISS | pm.IRQ_RESULT, "no EVAL_DONE and no DROP")
    expect(block.drop_count[:5] == [0] * 5 and len(open_contexts(block)) == 1, "nothing allocated or dropped")
    expect(open_contexts(block)[0].slot == 9 and open_contexts(block)[0].repetition == 0, "nothing moved")

    block = stopped_evaluation(2)
    expect(block.drop_count[:5] == [0, 1, 0, 0, 0], "the second candidate dropped, the later ones not")
    expect(sorted(c.entry for c in open_contexts(block)) == [0, 21], "the first candidate allocated")
    expect(block.contexts[1].slot == 9, "the held occasion ranked last is not moved")
    expect(block.irq_status & pm.IRQ_DROP and not block.irq_status & pm.IRQ_EVAL_DONE, "DROP set, EVAL_DONE not")

    block = stopped_evaluation(6)
    expect(block.drop_count == full.drop_count and block.read(pm.STATUS) == full.read(pm.STATUS), "every candidate taken")
    expect(block.contexts[1].slot == 10 and block.contexts[1].repetition == 1, "the held occasion moved")
    expect(block.irq_status == full.irq_status & ~pm.IRQ_EVAL_DONE, "only EVAL_DONE differs")


@check
def irq_clear_meets_event():
    block = pm.Block()
    program(block, 0, make_entry(priority=0))
    program(block, 1, make_entry(priority=1))
    block.doorbell(0)
    expect(block.read(pm.IRQ_STATUS)[0] == pm.IRQ_DROP | pm.IRQ_EVAL_DONE, "drop and evaluation done")
    expect(block.clear_irq_status(0x1F, meets=pm.IRQ_DROP) == pm.OKAY, "clear written")
    expect(block.read(pm.IRQ_STATUS)[0] == pm.IRQ_DROP, "the event in the clear's cycle keeps its bit")
    block.write(pm.IRQ_STATUS, pm.IRQ_DROP)
    expect(block.read(pm.IRQ_STATUS)[0] == 0, "a clear after the event clears it")
    block.core_reset(hold=True)
    expect(block.clear_irq_status(0x1F, meets=pm.IRQ_DROP) == pm.SLVERR, "refused in core reset")


# INTAKE
@check
def intake_in_order():
    block = pm.Block()
    load_twiddles(block)
    program(block, 4, make_entry(start_symbol=2, num_symbols=3, slot_offset=13, period=40))
    block.doorbell(13)
    ctx = open_contexts(block)[0]
    send_symbol(block, 4, 3, 13, probe(1, 13, 3))
    expect(ctx.partial and ctx.last_symbol == 3, "symbol 2 skipped: partial")
    acc = list(ctx.acc)
    expect(max(acc) > 0, "the probe symbol reaches the window")
    send_symbol(block, 4, 3, 13, probe(2, 13, 3))
    send_symbol(block, 4, 2, 13, probe(3, 13, 2))
    expect(ctx.acc == acc, "a repeated or earlier symbol is discarded")
    send_symbol(block, 4, 4, 13, probe(4, 13, 4))
    results = fields_of(block)
    expect(len(results) == 1 and results[0]["partial"] and results[0]["entry"] == 4, "closes on the last symbol")

    block = pm.Block()
    load_twiddles(block)
    program(block, 4, make_entry(start_symbol=2, num_symbols=3, slot_offset=13, period=40))
    block.doorbell(13)
    for symbol in (2, 3, 4):
        send_symbol(block, 4, symbol, 13, probe(symbol, 13, symbol))
    results = fields_of(block)
    expect(len(results) == 1 and not results[0]["partial"], "complete occasion is not partial")


@check
def intake_first_flag():
    block = pm.Block()
    load_twiddles(block)
    program(block, 2, make_entry(slot_offset=100 % 20, period=20))
    block.doorbell(100)
    ctx = open_contexts(block)[0]
    block.beat(pm.make_tag(False, 2, 0, 100), [(1, 1)] * 4)
    expect(ctx.in_flight == 0 and ctx.last_symbol is None, "a beat with FIRST clear outside a symbol is discarded")
    send_symbol(block, 2, 0, 101, probe(1, 101, 0))
    send_symbol(block, 3, 0, 100, probe(1, 100, 0))
    send_symbol(block, 2, 1, 100, probe(1, 100, 1))
    expect(ctx.last_symbol is None and ctx.acc is None, "wrong slot, entry or symbol misses the lookup")
    res = probe(5, 100, 0)
    beats = pm.symbol_beats(res)
    block.beat(pm.make_tag(True, 2, 0, 100 % 64), beats[0])
    for res4 in beats[1:]:
        block.beat(pm.make_tag(False, 9, 9, 9), pm.beat_data(res4))
    expect(len(block.results()) == 1, "later beats are read without their tag; the tag names slot mod 64")
    expect(block.abandon_count == 0, "nothing abandoned")


@check
def intake_abandon():
    block = pm.Block()
    load_twiddles(block)
    program(block, 0, make_entry(num_symbols=2))
    block.doorbell(0)
    ctx = open_contexts(block)[0]
    send_symbol(block, 0, 0, 0, probe(1, 0, 0), beats=5)
    expect(ctx.in_flight == 1, "symbol 0 in the intake")
    send_symbol(block, 0, 1, 0, probe(2, 0, 1))
    expect(block.abandon_count == 1 and block.read(pm.ABANDON_COUNT)[0] == 1, "ABANDON_COUNT")
    expect(block.read(pm.IRQ_STATUS)[0] & pm.IRQ_ABANDON, "IRQ_STATUS.ABANDON")
    results = fields_of(block)
    expect(len(results) == 1 and results[0]["partial"], "abandoned symbol makes the result partial")
    expected = pm.peak(pm.symbol_pipeline(probe(2, 0, 1), 0, 0, 1, TWIDDLES, 0), 0)
    expect((results[0]["peak_power"], results[0]["peak_tap"], results[0]["first_tap"]) == expected, "only symbol 1 accumulated")

    block = pm.Block()
    program(block, 0, make_entry(prb_count=8))
    program(block, 1, make_entry(layer=1))
    block.doorbell(0)
    send_symbol(block, 0, 0, 0, probe(1, 0, 0), beats=3)
    block.beat(pm.make_tag(True, 7, 0, 0), [(0, 0)] * 4)
    results = fields_of(block)
    expect(block.abandon_count == 1 and len(results) == 1 and results[0]["peak_power"] == 0 and results[0]["partial"],
           "a FIRST beat that misses still abandons; the closing context reports zeros")


# WHOLE BLOCK
@check
def end_to_end_single_symbol():
    block = pm.Block()
    load_twiddles(block)
    e = make_entry(prb_count=341, comb=4, sequence_id=3001, window_start=700, fp_shift=3, period=40, slot_offset=13,
                   start_symbol=5)
    expect(program(block, 11, e) == pm.OKAY, "entry enabled")
    block.write(pm.DOORBELL, 53)
    ns = 53 % 10
    res = tone_res(3001, ns, 5, 1023, 790, 9000)
    send_symbol(block, 11, 5, 53, res)
    results = block.results()
    expect(len(results) == 1, "one result")
    f = pm.result_fields(results[0])
    expected = pm.peak(pm.symbol_pipeline(res, 3001, ns, 5, TWIDDLES, 700), 3)
    expect((f["peak_power"], f["peak_tap"], f["first_tap"]) == expected, "result equals the symbol pipeline")
    expect(f["peak_tap"] == 90, "the tone sits at window tap 90")
    reference = float_ifft(pm.correlate(res, 3001, ns, 5), 1023)[790]
    expect(abs(f["peak_power"] - (abs(reference) ** 2) / 65536) <= 2, "peak power against a float IFFT")
    expect(f["entry"] == 11 and f["start_slot"] == 53 and not f["partial"] and not f["missed"], "result fields")
    expect(block.read(pm.STATUS)[0] == 0, "context free after the result")

    # two repetitions accumulate
    block = pm.Block()
    load_twiddles(block)
    program(block, 0, make_entry(repetitions=2, deadline=4))
    block.doorbell(0)
    first = probe(8, 0, 0)
    second = probe(9, 1, 0)
    send_symbol(block, 0, 0, 0, first)
    block.doorbell(1)
    send_symbol(block, 0, 0, 1, second)
    acc = pm.accumulate(pm.symbol_pipeline(first, 0, 0, 0, TWIDDLES, 0), pm.symbol_pipeline(second, 0, 1, 0, TWIDDLES, 0))
    expect(block.results() == [pm.result_word(*pm.peak(acc, 0), 0, 0, False, False, 0)], "two repetitions accumulate")


@check
def resets_and_contexts():
    block = pm.Block()
    load_twiddles(block)
    program(block, 0, make_entry(repetitions=3, deadline=6))
    block.doorbell(0)
    send_symbol(block, 0, 0, 0, probe(1, 0, 0))
    block.core_reset()
    expect(block.read(pm.STATUS)[0] == 0 and block.results() == [], "core reset loses the context without a result")
    block.doorbell(1)
    ctx = open_contexts(block)[0]
    expect(ctx.partial and ctx.s0 == 0 and ctx.repetition == 1, "a later repetition opens a new, partial context")

    block.axi_reset()
    expect(not block.entries[0].valid, "AXI reset clears the table")
    send_symbol(block, 0, 0, 1, probe(2, 1, 0))
    block.doorbell(2)
    send_symbol(block, 0, 0, 1, probe(3, 1, 0))
    expect(block.results() == [] and ctx.state == "open", "the context goes on after an AXI reset")
    block.doorbell(7)
    expect(len(block.results()) == 1 and pm.result_fields(block.results()[0])["missed"], "and misses its deadline")


# RUNNER
def run_checks(names=None):
    passed = failed = 0
    for function in CHECKS:
        if names and function.__name__ not in names:
            continue
        try:
            function()
        except Exception as error:  # a crash is a failure too
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


# Each mutant changes one line of the model; the run must fail, and every
# check must fail under at least one mutant. Forcing PARTIAL on a closing
# context without a symbol is left out, because every way to get there (drop
# or abandon) has already marked it partial, so that mutant is equivalent.
MUTANTS = [
    ("twiddle truncates", "math.floor(abs(scaled) + 0.5)", "math.floor(abs(scaled))"),
    ("forward twiddles", "_q15(math.sin(angle))", "_q15(-math.sin(angle))"),
    ("pass 1 reads stale points", "if stage == 1 and _REV4[address] >= n_re:", "if False:"),
    ("round half up", "(remainder == half and quotient & 1)", "remainder == half"),
    ("y2 sign", "(a0r - a1r + a2r - a3r, a0i - a1i + a2i - a3i)", "(a0r - a1r + a2r + a3r, a0i - a1i + a2i - a3i)"),
    ("no butterfly saturation", "[(sat16(rhe(yr, 17)), sat16(rhe(yi, 17))) for yr, yi in sums]", "[(rhe(yr, 17), rhe(yi, 17)) for yr, yi in sums]"),
    ("twiddle index", "out.append((tuple(group + p + i * span for i in range(4)), p * stride))", "out.append((tuple(group + p + i * span for i in range(4)), (p * stride) % 128))"),
    ("x1 seed", "    x1 = 1\n", "    x1 = 3\n"),
    ("Nc", "NC = 1600", "NC = 1601"),
    ("c_init odd factor", "(2 * low + 1) + low", "(2 * low) + low"),
    ("c_init symbol", "(14 * ns + symbol + 1)", "(14 * ns + symbol)"),
    ("correlator conjugate", "sat16(rhe(a * yq - b * yi, 1))", "sat16(rhe(a * yq + b * yi, 1))"),
    ("correlator wraps", "out.append((sat16(rhe(a * yi + b * yq, 1)),", "out.append((sign16(rhe(a * yi + b * yq, 1)),"),
    ("rev4 four digits", "    for _ in range(5):\n        out = (out << 2)", "    for _ in range(4):\n        out = (out << 2)"),
    ("bank by low digit", "return sum((point >> (2 * digit)) & 3 for digit in range(5)) % 4", "return point & 3"),
    ("power shift", "return [(int(i) ** 2 + int(q) ** 2) >> 16 for i, q in taps]", "return [(int(i) ** 2 + int(q) ** 2) >> 15 for i, q in taps]"),
    ("accumulator wraps", "return [min(a + p, 0xFFFF) for a, p in zip(acc, powers)]", "return [(a + p) & 0xFFFF for a, p in zip(acc, powers)]"),
    ("first path strict", "if value >= threshold)", "if value > threshold or value == peak_power)"),
    ("deadline bits", '"deadline": (2, 24, 8)', '"deadline": (2, 23, 8)'),
    ("slot offset rule", "and e.slot_offset < e.period", "and e.slot_offset <= e.period"),
    ("start slot bits", "(start_slot & 0x1FFFF) << 47", "(start_slot & 0x1FFFF) << 46"),
    ("TW_INDEX holds", "self.tw_index = (self.tw_index + 1) & 0xFF", "self.tw_index = self.tw_index"),
    ("IRQ write sets", "self.irq_status & ~mask & 0x1F", "self.irq_status & mask & 0x1F"),
    ("clear beats a meeting event", "| (meets & 0x1F)", "| 0"),
    ("AXI reset ignored", "            if taken == stop_after:\n                return\n", "            if False:\n                return\n"),
    ("AXI reset after one more", "            if taken == stop_after:", "            if stop_after is not None and taken == stop_after + 1:"),
    ("stopped evaluation done", "        if stop_after is None:\n            self.irq_status |= IRQ_EVAL_DONE", "        if True:\n            self.irq_status |= IRQ_EVAL_DONE"),
    ("AXI reset skips step 1", "        # deadline check\n        for ctx in self.contexts:", "        # deadline check\n        for ctx in (self.contexts if stop_after != 0 else []):"),
    ("CONTROL unguarded", "if any(e.valid for e in self.entries):\n                return SLVERR", "if False:\n                return SLVERR"),
    ("subcarriers ignored", "return a.comb_offset % math.gcd(a.comb, b.comb) == b.comb_offset % math.gcd(a.comb, b.comb)", "return True"),
    ("priority reversed", "key=lambda c: (c.entry.priority,", "key=lambda c: (-c.entry.priority,"),
    ("remaining time ignored", "c.entry.deadline - c.d, c.index", "c.entry.deadline, c.index"),
    ("layers ignored", "if a.layer != b.layer:\n        return False", "if False:\n        return False"),
    ("s0 not wrapped", "candidates.append(Candidate(index, e, d, (n - d) % total))", "candidates.append(Candidate(index, e, d, n - d))"),
    ("d without SLOTS", "d = ((n - e.slot_offset) % total) % e.period", "d = (n - e.slot_offset) % e.period"),
    ("later without wrap", "return 1 <= (a - b) % total < total // 2", "return a > b"),
    ("nine contexts", "NUM_CONTEXTS = 8", "NUM_CONTEXTS = 9"),
    ("drop keeps full", "            holder.partial = True\n            if cand.d", "            if cand.d"),
    ("last drop keeps open", "if cand.d == holder.repetitions - 1:", "if False:"),
    ("symbols may repeat", "symbol > ctx.last_symbol", "symbol >= ctx.last_symbol"),
    ("abandon not counted", "            if self._symbol is not None:\n                self._abandon()", "            if self._symbol is not None:\n                self._symbol = None"),
    ("no FIRST check", "        if tag & 0x8000:\n", "        if tag & 0x8000 or self._symbol is None:\n"),
    ("ns is the slot", '"ns": ctx.slot % slots_per_frame(self.numerology)', '"ns": ctx.slot'),
    ("core reset keeps contexts", "        self._clear_core()\n        self.core_in_reset = hold", "        self.core_in_reset = hold"),
    ("opened late not partial", "ctx.partial = cand.d > 0", "ctx.partial = False"),
    ("skipped symbol not partial", "        if symbol != expected:\n            ctx.partial = True", "        if False:\n            ctx.partial = True"),
    ("tag slot bits", "and ctx.slot & 0x3F == slot6", "and ctx.slot & 0x7F == slot6"),
    ("missed flag lost", "True, True, ctx.s0)", "True, False, ctx.s0)"),
    ("missed reports at once", "        if ctx.in_flight:\n            return\n        if ctx.state == \"missed\":", "        if ctx.in_flight and ctx.state != \"missed\":\n            return\n        if ctx.state == \"missed\":"),
    ("move keeps symbols", "        ctx.slot = n\n        ctx.last_symbol = None", "        ctx.slot = n"),
    ("accumulator skips first write", "    if acc is None:\n        return list(powers)", "    if acc is None:\n        acc = [1] * len(powers)"),
    ("unmasked entry bits", "words[word] |= (int(getattr(e, name)) & ((1 << width) - 1)) << lsb", "words[word] |= int(getattr(e, name)) << lsb"),
]


def run_copy(folder):
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    return subprocess.run([sys.executable, os.path.join(folder, "test_model.py")], capture_output=True, text=True,
                          timeout=600, env=environment)


def run_mutant(mutant, source, workdir):
    name, old, new = mutant
    if not old:
        folder = os.path.join(workdir, "unchanged")
        os.makedirs(folder)
        shutil.copy(os.path.join(os.path.dirname(os.path.abspath(__file__)), "prs_model.py"), folder)
        shutil.copy(os.path.abspath(__file__), folder)
        return name, set(), "" if run_copy(folder).returncode == 0 else "the unchanged model fails"
    if source.count(old) != 1:
        return name, None, f"pattern found {source.count(old)} times"
    folder = os.path.join(workdir, name.replace(" ", "_"))
    os.makedirs(folder)
    with open(os.path.join(folder, "prs_model.py"), "w") as handle:
        handle.write(source.replace(old, new))
    shutil.copy(os.path.abspath(__file__), folder)
    try:
        run = run_copy(folder)
    except subprocess.TimeoutExpired:
        return name, None, "time-out"
    failing = {line.split()[1].rstrip(":") for line in run.stdout.splitlines() if line.startswith("FAIL ")}
    if run.returncode == 0:
        return name, set(), "survived"
    return name, failing, ""


def run_mutants():
    here = os.path.dirname(os.path.abspath(__file__))
    with open(os.path.join(here, "prs_model.py")) as handle:
        source = handle.read()
    ok = True
    seen = set()
    with tempfile.TemporaryDirectory() as workdir:
        with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
            baseline = pool.submit(run_mutant, ("unchanged", "", ""), source, workdir)
            outcomes = list(pool.map(lambda mutant: run_mutant(mutant, source, workdir), MUTANTS))
            if baseline.result()[2]:
                ok = False
                print("FAIL the unchanged model does not pass its checks")
    for name, failing, problem in outcomes:
        if failing is None or problem:
            ok = False
            print(f"FAIL mutant {name}: {problem}")
        else:
            seen |= failing
            print(f"ok   mutant {name}: killed by {', '.join(sorted(failing))}")
    for function in CHECKS:
        if function.__name__ not in seen:
            ok = False
            print(f"FAIL check {function.__name__} never failed under a mutant")
    killed = sum(1 for _, failing, problem in outcomes if failing and not problem)
    print(f"{killed} passed, {len(MUTANTS) - killed} failed")
    return ok


def time_ifft(count=20):
    rng = random.Random(1)
    res = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)]
    start = time.perf_counter()
    for _ in range(count):
        pm.ifft(res, 1024, TWIDDLES)
    return (time.perf_counter() - start) / count


if __name__ == "__main__":
    if "--mutants" in sys.argv:
        sys.exit(0 if run_mutants() else 1)
    if "--timing" in sys.argv:
        print(f"1,024-point IFFT: {1000 * time_ifft():.1f} ms")
        sys.exit(0)
    sys.exit(0 if run_checks(set(sys.argv[1:])) else 1)
