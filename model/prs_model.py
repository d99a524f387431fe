import math
from dataclasses import dataclass, fields

# CONSTANTS
FFT_SIZE = 1024
WINDOW_TAPS = 256
NUM_CONTEXTS = 8
NC = 1600
RESULT_QUEUE_DEPTH = 4
COMBS = (2, 4, 6, 12)

OKAY = 0
SLVERR = 2

IRQ_EVAL_DONE = 1 << 0
IRQ_DROP = 1 << 1
IRQ_MISS = 1 << 2
IRQ_RESULT = 1 << 3
IRQ_ABANDON = 1 << 4

INFO = 0x000
CONTROL = 0x004
DOORBELL = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
MISS_COUNT = 0x018
ABANDON_COUNT = 0x01C
TW_INDEX = 0x020
TW_DATA0 = 0x024
TW_DATA1 = 0x028
TW_DATA2 = 0x02C
ENTRY_BASE = 0x100
DROP_COUNT_BASE = 0x400

# A write to a read-only register is refused like one to an unlisted address
READ_ONLY_WRITE_RESP = SLVERR


# SLOTS AND NUMEROLOGY
def slots(mu):
    """Slot-number modulus SLOTS = 10,240 x 2^mu."""
    return 10240 << mu


def slots_per_frame(mu):
    return 10 << mu


def is_later(a, b, mu):
    """True when slot a is later than slot b: (a - b) mod SLOTS in [1, SLOTS/2)."""
    total = slots(mu)
    return 1 <= (a - b) % total < total // 2


# ARITHMETIC
def sign16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def rhe(value, shift):
    """value / 2^shift rounded half to even, on integers."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def pack_iq(i, q):
    """32-bit word of one complex value, I in bits 31:16."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    """(I, Q) of the low 32 bits of word."""
    return sign16(word >> 16), sign16(word)


# TWIDDLE TABLE
def _q15(value):
    scaled = 32768.0 * value
    magnitude = math.floor(abs(scaled) + 0.5)
    return max(-32768, min(32767, magnitude if scaled >= 0 else -magnitude))


def twiddle_parts(k):
    """[(I, Q)] of w1 = W^k, w2 = W^2k, w3 = W^3k, W = e^{+j 2 pi / 1024}, in Q1.15."""
    parts = []
    for power in (1, 2, 3):
        angle = 2.0 * math.pi * ((power * k) % FFT_SIZE) / FFT_SIZE
        parts.append((_q15(math.cos(angle)), _q15(math.sin(angle))))
    return parts


def twiddle_words():
    """The 256 twiddle words {w3, w2, w1}, w1 in bits 31:0, I in the upper half of each part."""
    words = []
    for k in range(WINDOW_TAPS):
        word = 0
        for index, (i, q) in enumerate(twiddle_parts(k)):
            word |= pack_iq(i, q) << (32 * index)
        words.append(word)
    return words


# GOLD SEQUENCE
def c_init(n_id, ns, symbol):
    """c_init of the PRS sequence for n_ID, the slot in the frame and the symbol."""
    low = n_id % 1024
    value = (n_id // 1024) * (1 << 22) + (1 << 10) * (14 * ns + symbol + 1) * (2 * low + 1) + low
    return value % (1 << 31)


def gold(c_init_value, count):
    """c(0) to c(count - 1) of the length-31 Gold sequence with Nc = 1,600."""
    length = NC + count
    x1 = 1
    x2 = c_init_value & 0x7FFFFFFF

    # Both recursions reach back at most 28 bits behind the newest bit, so 28
    # new bits are produced per step from bits already known.
    mask = (1 << 28) - 1
    for n in range(0, length, 28):
        x1 |= (((x1 >> (n + 3)) ^ (x1 >> n)) & mask) << (n + 31)
        x2 |= (((x2 >> (n + 3)) ^ (x2 >> (n + 2)) ^ (x2 >> (n + 1)) ^ (x2 >> n)) & mask) << (n + 31)

    bits = ((x1 ^ x2) >> NC) & ((1 << count) - 1)
    return [(bits >> n) & 1 for n in range(count)]


# CORRELATOR
def correlate(res, n_id, ns, symbol):
    """z(m) = y(m) conj(r(m)) / 2 for the REs res = [(I, Q)] of one symbol.

    Each part is rounded half to even. The one input that would need 17 bits
    (a part of 32,767 against one of -32,768 with matching signs, 65,535 / 2)
    is saturated to 32,767.
    """
    bits = gold(c_init(n_id, ns, symbol), 2 * len(res))
    out = []
    for m, (yi, yq) in enumerate(res):
        yi, yq = int(yi), int(yq)
        a = 1 - 2 * bits[2 * m]
        b = 1 - 2 * bits[2 * m + 1]
        out.append((sat16(rhe(a * yi + b * yq, 1)), sat16(rhe(a * yq - b * yi, 1))))
    return out


# DIGIT REVERSAL AND BANKS
def rev4(m):
    """Base-4 digit reversal of a 10-bit index."""
    out = 0
    for _ in range(5):
        out = (out << 2) | (m & 3)
        m >>= 2
    return out


def bank_of(point):
    """IFFT bank of a point: the sum of its five base-4 digits, mod 4."""
    return sum((point >> (2 * digit)) & 3 for digit in range(5)) % 4


def word_of(point):
    """IFFT bank word of a point."""
    return point >> 2


_REV4 = [rev4(m) for m in range(FFT_SIZE)]
_LOCATION = [(bank_of(a), word_of(a)) for a in range(FFT_SIZE)]


def butterflies(stage):
    """(points, k) of every butterfly of pass stage (1 to 5), in (g, p) order."""
    span = 4 ** (stage - 1)
    stride = 4 ** (5 - stage)
    out = []
    for group in range(0, FFT_SIZE, 4 * span):
        for p in range(span):
            out.append((tuple(group + p + i * span for i in range(4)), p * stride))
    return out


_PASSES = [butterflies(stage) for stage in range(1, 6)]


# IFFT
def _twiddle_table(twiddles):
    table = []
    for word in twiddles:
        parts = []
        for index in range(3):
            parts.extend(unpack_iq(word >> (32 * index)))
        table.append(tuple(parts))
    return table


def radix4(operands, twiddle):
    """One radix-4 butterfly: four (I, Q) points and (w1r, w1i, w2r, w2i, w3r, w3i)."""
    (x0r, x0i), (x1r, x1i), (x2r, x2i), (x3r, x3i) = operands
    w1r, w1i, w2r, w2i, w3r, w3i = twiddle

    a0r = x0r << 15
    a0i = x0i << 15
    a1r = x1r * w1r - x1i * w1i
    a1i = x1r * w1i + x1i * w1r
    a2r = x2r * w2r - x2i * w2i
    a2i = x2r * w2i + x2i * w2r
    a3r = x3r * w3r - x3i * w3i
    a3i = x3r * w3i + x3i * w3r

    sums = (
        (a0r + a1r + a2r + a3r, a0i + a1i + a2i + a3i),
        (a0r - a1i - a2r + a3i, a0i + a1r - a2i - a3r),
        (a0r - a1r + a2r - a3r, a0i - a1i + a2i - a3i),
        (a0r + a1i - a2r - a3i, a0i - a1r - a2i + a3r),
    )
    return [(sat16(rhe(yr, 17)), sat16(rhe(yi, 17))) for yr, yi in sums]


# Stale bank contents above N_RE, which pass 1 must never use
_STALE = (0x5A5A, -0x5A5B)


def ifft(points, n_re, twiddles):
    """X[0..1023] of the REs points[0..n_re-1] (natural order), bit-exact.

    The REs are placed at rev4(m) in four banks of 256 words and run through
    the five radix-4 passes with the given twiddle words. Pass 1 reads a point
    whose natural index is n_re or more as zero.
    """
    if not 1 <= n_re <= FFT_SIZE or len(points) < n_re:
        raise ValueError("n_re out of range")
    table = _twiddle_table(twiddles)
    banks = [[_STALE] * 256 for _ in range(4)]
    for m in range(n_re):
        bank, word = _LOCATION[_REV4[m]]
        banks[bank][word] = (int(points[m][0]), int(points[m][1]))

    for stage, butterfly_list in enumerate(_PASSES, start=1):
        for addresses, k in butterfly_list:
            operands = []
            for address in addresses:
                if stage == 1 and _REV4[address] >= n_re:
                    operands.append((0, 0))
                else:
                    bank, word = _LOCATION[address]
                    operands.append(banks[bank][word])
            for address, value in zip(addresses, radix4(operands, table[k])):
                bank, word = _LOCATION[address]
                banks[bank][word] = value

    return [banks[bank][word] for bank, word in _LOCATION]


# WINDOW, POWER, ACCUMULATION, PEAK
def window(X, window_start):
    """The 256 window taps X[(window_start + t) mod 1024], in window order."""
    return [X[(window_start + t) % FFT_SIZE] for t in range(WINDOW_TAPS)]


def power(taps):
    """(I^2 + Q^2) >> 16 of every tap."""
    return [(int(i) ** 2 + int(q) ** 2) >> 16 for i, q in taps]


def accumulate(acc, powers):
    """Window accumulation saturating at 65,535. acc None is the context's first symbol."""
    if acc is None:
        return list(powers)
    return [min(a + p, 0xFFFF) for a, p in zip(acc, powers)]


def peak(acc, fp_shift):
    """(peak_power, peak_tap, first_tap) of an accumulated window."""
    peak_power = max(acc)
    peak_tap = acc.index(peak_power)
    threshold = peak_power >> fp_shift
    first_tap = next(t for t, value in enumerate(acc) if value >= threshold)
    return peak_power, peak_tap, first_tap


# RESOURCE ENTRY
@dataclass
class Entry:
    """One resource-table entry, every field as stored."""

    valid: bool = False
    layer: int = 0
    priority: int = 0
    repetitions: int = 0
    start_symbol: int = 0
    num_symbols: int = 0
    comb: int = 0
    comb_offset: int = 0
    period: int = 0
    fp_shift: int = 0
    slot_offset: int = 0
    deadline: int = 0
    prb_count: int = 0
    sequence_id: int = 0
    window_start: int = 0


# field: (word, lsb, width)
ENTRY_FIELDS = {
    "valid": (0, 0, 1),
    "layer": (0, 1, 2),
    "priority": (0, 4, 4),
    "repetitions": (0, 8, 6),
    "start_symbol": (0, 16, 4),
    "num_symbols": (0, 20, 4),
    "comb": (0, 24, 4),
    "comb_offset": (0, 28, 4),
    "period": (1, 0, 17),
    "fp_shift": (1, 24, 4),
    "slot_offset": (2, 0, 17),
    "deadline": (2, 24, 8),
    "prb_count": (3, 0, 10),
    "sequence_id": (3, 10, 12),
    "window_start": (3, 22, 10),
}


def entry_words(e):
    """(W0, W1, W2, W3) of an entry; fields wider than their bits are cut."""
    words = [0, 0, 0, 0]
    for name, (word, lsb, width) in ENTRY_FIELDS.items():
        words[word] |= (int(getattr(e, name)) & ((1 << width) - 1)) << lsb
    return tuple(words)


def entry_from_words(w0, w1, w2, w3):
    """The entry held by four words; unlisted bits are dropped."""
    words = (w0, w1, w2, w3)
    values = {}
    for name, (word, lsb, width) in ENTRY_FIELDS.items():
        values[name] = (words[word] >> lsb) & ((1 << width) - 1)
    values["valid"] = bool(values["valid"])
    return Entry(**values)


def n_re(e):
    """REs of one symbol, PRB_COUNT x 12 / COMB."""
    return e.prb_count * 12 // e.comb if e.comb else 0


def entry_accepts(e, mu):
    """The check of a W0 write with VALID set, against every field of e."""
    return (
        e.comb in COMBS
        and e.comb_offset < e.comb
        and e.num_symbols >= 1
        and e.start_symbol + e.num_symbols <= 14
        and 1 <= e.repetitions <= 32
        and 1 <= n_re(e) <= FFT_SIZE
        and e.repetitions <= e.period <= slots(mu)
        and e.slot_offset < e.period
        and e.repetitions <= e.deadline
    )


def overlaps(a, b):
    """Two entries collide: same layer, a shared symbol and a shared subcarrier."""
    if a.layer != b.layer:
        return False
    if a.start_symbol + a.num_symbols <= b.start_symbol or b.start_symbol + b.num_symbols <= a.start_symbol:
        return False
    return a.comb_offset % math.gcd(a.comb, b.comb) == b.comb_offset % math.gcd(a.comb, b.comb)


# RESULT WORD
def result_word(peak_power, peak_tap, first_tap, entry, context, partial, missed, start_slot):
    """The 64-bit result word."""
    return (
        (peak_power & 0xFFFF)
        | (peak_tap & 0xFF) << 16
        | (first_tap & 0xFF) << 24
        | (entry & 0x1F) << 32
        | (context & 0x7) << 37
        | int(bool(partial)) << 40
        | int(bool(missed)) << 41
        | (start_slot & 0x1FFFF) << 47
    )


def result_fields(word):
    """The fields of a result word, as a dict."""
    return {
        "peak_power": word & 0xFFFF,
        "peak_tap": (word >> 16) & 0xFF,
        "first_tap": (word >> 24) & 0xFF,
        "entry": (word >> 32) & 0x1F,
        "context": (word >> 37) & 0x7,
        "partial": bool((word >> 40) & 1),
        "missed": bool((word >> 41) & 1),
        "start_slot": (word >> 47) & 0x1FFFF,
    }


# RE STREAM
def make_tag(first, entry, symbol, slot):
    """The 16-bit RE tag; slot is taken modulo 64."""
    return (int(bool(first)) << 15) | (entry & 0x1F) << 10 | (symbol & 0xF) << 6 | (slot & 0x3F)


def beat_res(re_data):
    """The four (I, Q) REs of a 128-bit re_data word."""
    return [unpack_iq(re_data >> (32 * i)) for i in range(4)]


def beat_data(res4):
    """The 128-bit re_data word of four (I, Q) REs."""
    data = 0
    for i, (re_i, re_q) in enumerate(res4):
        data |= pack_iq(re_i, re_q) << (32 * i)
    return data


def symbol_beats(res):
    """The beats [(I, Q) x 4] of one symbol, the last padded with zeros."""
    padded = list(res) + [(0, 0)] * (-len(res) % 4)
    return [padded[index:index + 4] for index in range(0, len(padded), 4)]


def symbol_pipeline(res, n_id, ns, symbol, twiddles, window_start):
    """Correlator, IFFT, window and power of one symbol's REs; returns the 256 powers."""
    z = correlate(res, n_id, ns, symbol)
    return power(window(ifft(z, len(res), twiddles), window_start))


# OCCASION CONTEXT
@dataclass
class Context:
    """One occasion context as the scheduler holds it."""

    index: int
    state: str = "free"  # free, open, closing or missed
    entry: int = 0
    n_re: int = 0
    sequence_id: int = 0
    window_start: int = 0
    l0: int = 0
    num_symbols: int = 0
    repetitions: int = 0
    fp_shift: int = 0
    s0: int = 0
    deadline_slot: int = 0
    repetition: int = 0  # d of the current slot
    slot: int = 0  # current slot
    last_symbol: int | None = None  # last symbol accepted in the current repetition
    partial: bool = False
    in_flight: int = 0
    acc: list | None = None

    def clear(self):
        for item in fields(self):
            if item.name != "index":
                setattr(self, item.name, getattr(Context(0), item.name))


@dataclass
class Candidate:
    index: int
    entry: Entry
    d: int
    s0: int


def _saturating_increment(value):
    return min(value + 1, 0xFFFF)


# BLOCK
class Block:
    """Transaction-level model of grasse_prs as firmware and the streams see it.

    Every call completes before the next, so an evaluation, a symbol and a
    scan are never seen busy, and every AXI write held during an evaluation
    has already taken place. The result port is taken to be always ready.

    Order of results. results() lists words in the order they enter the
    result queue. A missed context whose symbols have all left reports at
    step 1 of the doorbell, in context order; a context that closes because
    its last repetition is dropped reports during step 3, in rank order; a
    context that closes on its last symbol reports when that symbol has been
    accumulated (or abandoned). A missed or closing context that still has a
    symbol in the intake reports once that symbol is complete or abandoned.
    The hardware may emit the results of one doorbell in another order, so
    the testbench should match results by (ENTRY, START_SLOT).

    Choices where the specification is open:
    a missed result is always partial, since its last symbol never came; a second
    doorbell for the slot a context already holds leaves that context as it
    is; several open contexts that match one tag give the lowest-numbered;
    an abandoned symbol still counts as accepted for the in-order rule;
    IRQ_STATUS.RESULT is set when a word enters the queue.

    Timing enters in two places only, as arguments that the caller takes
    from the block's cycles: the number of candidates that an evaluation
    has taken when an AXI reset stops it (doorbell), and the events that
    an IRQ_STATUS clear meets in its own cycle (clear_irq_status).
    """

    def __init__(self, num_entries=16):
        if not 8 <= num_entries <= 24:
            raise ValueError("NUM_ENTRIES must be 8 to 24")
        self.num_entries = num_entries
        self.twiddle_ram = [0] * WINDOW_TAPS
        self.core_in_reset = False
        self.axi_in_reset = False
        self._results = []
        self._clear_axi()
        self._clear_core()

    # RESETS
    def _clear_axi(self):
        self.entries = [Entry() for _ in range(self.num_entries)]
        self.numerology = 0
        self.doorbell_slot = 0
        self.irq_enable = 0
        self.tw_index = 0
        self.tw_data = [0, 0, 0]

    def _clear_core(self):
        self.contexts = [Context(index) for index in range(NUM_CONTEXTS)]
        self.drop_count = [0] * self.num_entries
        self.miss_count = 0
        self.abandon_count = 0
        self.irq_status = 0
        self._symbol = None

    def core_reset(self, hold=False):
        """rst_n: contexts are lost without a result. With hold the core stays in reset until core_release()."""
        self._clear_core()
        self.core_in_reset = hold

    def core_release(self):
        self.core_in_reset = False

    def axi_reset(self, hold=False):
        """s_axi_aresetn: register file and resource table cleared; contexts go on."""
        self._clear_axi()
        self.axi_in_reset = hold

    def axi_release(self):
        self.axi_in_reset = False

    @property
    def irq(self):
        return 0 if self.axi_in_reset else int(bool(self.irq_status & self.irq_enable))

    def results(self):
        """Result words emitted so far, in queue order (see the class docstring)."""
        return list(self._results)

    # REGISTERS
    def clear_irq_status(self, mask, meets=0):
        """An IRQ_STATUS write of mask; the bits in meets had an event in the clear's own cycle.

        The event wins, so those bits stay set.
        """
        if self.core_in_reset:
            return SLVERR
        self.irq_status = (self.irq_status & ~mask & 0x1F) | (meets & 0x1F)
        return OKAY

    def _entry_address(self, addr):
        if ENTRY_BASE <= addr < ENTRY_BASE + 16 * self.num_entries:
            return (addr - ENTRY_BASE) >> 4, (addr >> 2) & 3
        return None

    def _drop_address(self, addr):
        if DROP_COUNT_BASE <= addr < DROP_COUNT_BASE + 4 * self.num_entries:
            return (addr - DROP_COUNT_BASE) >> 2
        return None

    def _read_only(self, addr):
        return addr in (INFO, STATUS, MISS_COUNT, ABANDON_COUNT) or self._drop_address(addr) is not None

    def write(self, addr, data, strb=0xF):
        """One AXI write; returns the response, OKAY (0) or SLVERR (2)."""
        if self.axi_in_reset:
            raise RuntimeError("AXI domain in reset")
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if strb != 0xF:
            return SLVERR

        location = self._entry_address(addr)
        if location is not None:
            return self._write_entry(*location, data)
        if addr == CONTROL:
            if any(e.valid for e in self.entries):
                return SLVERR
            self.numerology = data & 0x3
            return OKAY
        if addr == DOORBELL:
            return self.doorbell(data & 0x1FFFF)
        if addr == IRQ_STATUS:
            return self.clear_irq_status(data)
        if addr == IRQ_ENABLE:
            self.irq_enable = data & 0x1F
            return OKAY
        if addr == TW_INDEX:
            self.tw_index = data & 0xFF
            return OKAY
        if addr in (TW_DATA0, TW_DATA1):
            self.tw_data[(addr - TW_DATA0) >> 2] = data
            return OKAY
        if addr == TW_DATA2:
            if self.core_in_reset:
                return SLVERR
            self.tw_data[2] = data
            self.twiddle_ram[self.tw_index] = self.tw_data[2] << 64 | self.tw_data[1] << 32 | self.tw_data[0]
            self.tw_index = (self.tw_index + 1) & 0xFF
            return OKAY
        if self._read_only(addr):
            return READ_ONLY_WRITE_RESP
        return SLVERR

    def _write_entry(self, index, word, data):
        words = list(entry_words(self.entries[index]))
        if word == 0:
            updated = entry_from_words(data, *words[1:])
            if updated.valid and not entry_accepts(updated, self.numerology):
                return SLVERR
        else:
            if self.entries[index].valid:
                return SLVERR
            words[word] = data
            updated = entry_from_words(*words)
        self.entries[index] = updated
        return OKAY

    def read(self, addr):
        """One AXI read; returns (data, resp)."""
        if self.axi_in_reset:
            raise RuntimeError("AXI domain in reset")
        addr &= 0xFFC

        location = self._entry_address(addr)
        if location is not None:
            return entry_words(self.entries[location[0]])[location[1]], OKAY
        axi_registers = {
            INFO: 0x5052 << 16 | NUM_CONTEXTS << 8 | self.num_entries,
            CONTROL: self.numerology,
            DOORBELL: self.doorbell_slot,
            IRQ_ENABLE: self.irq_enable,
            TW_INDEX: self.tw_index,
            TW_DATA0: self.tw_data[0],
            TW_DATA1: self.tw_data[1],
            TW_DATA2: self.tw_data[2],
        }
        if addr in axi_registers:
            return axi_registers[addr], OKAY

        drop = self._drop_address(addr)
        if drop is None and addr not in (STATUS, IRQ_STATUS, MISS_COUNT, ABANDON_COUNT):
            return 0, SLVERR
        if self.core_in_reset:
            return 0, SLVERR
        if drop is not None:
            return self.drop_count[drop], OKAY
        if addr == STATUS:
            busy = sum(1 << c.index for c in self.contexts if c.state != "free")
            return busy << 8, OKAY
        return {IRQ_STATUS: self.irq_status, MISS_COUNT: self.miss_count, ABANDON_COUNT: self.abandon_count}[addr], OKAY

    # EVALUATION
    def doorbell(self, slot, stop_after=None):
        """Accept a doorbell for slot and run the evaluation; returns the response.

        stop_after is the number of candidates taken in rank order before an
        AXI reset stops the evaluation (0 stops it once step 1 is done). Such
        an evaluation keeps what it decided and does not set EVAL_DONE. The
        caller applies axi_reset() itself.
        """
        if self.axi_in_reset:
            raise RuntimeError("AXI domain in reset")
        if self.core_in_reset or not 0 <= slot < slots(self.numerology):
            return SLVERR
        self.doorbell_slot = slot
        self._evaluate(slot, stop_after)
        return OKAY

    def candidates(self, slot):
        """Entry indices of the candidates for slot, in rank order."""
        return [cand.index for cand in self._candidates(slot)]

    def _candidates(self, n):
        total = slots(self.numerology)
        candidates = []
        for index, e in enumerate(self.entries):
            if not e.valid:
                continue
            d = ((n - e.slot_offset) % total) % e.period
            if d < e.repetitions:
                candidates.append(Candidate(index, e, d, (n - d) % total))
        candidates.sort(key=lambda c: (c.entry.priority, c.entry.deadline - c.d, c.index))
        return candidates

    def _evaluate(self, n, stop_after=None):
        mu = self.numerology
        total = slots(mu)

        # deadline check
        for ctx in self.contexts:
            if ctx.state == "open" and is_later(n, ctx.deadline_slot, mu):
                ctx.state = "missed"
                self.miss_count = _saturating_increment(self.miss_count)
                self.irq_status |= IRQ_MISS
                self._finish(ctx)

        # ranking and greedy accept, up to an AXI reset
        accepted = []
        for taken, cand in enumerate(self._candidates(n)):
            if taken == stop_after:
                return
            holder = next(
                (c for c in self.contexts if c.state == "open" and c.entry == cand.index and c.s0 == cand.s0),
                None,
            )
            if any(overlaps(cand.entry, other.entry) for other in accepted):
                self._drop(cand, holder)
            elif holder is not None:
                accepted.append(cand)
                self._move(holder, cand.d, n)
            else:
                free = next((c for c in self.contexts if c.state == "free"), None)
                if free is None:
                    self._drop(cand, None)
                else:
                    accepted.append(cand)
                    self._allocate(free, cand, n, total)

        if stop_after is None:
            self.irq_status |= IRQ_EVAL_DONE

    def _drop(self, cand, holder):
        self.drop_count[cand.index] = _saturating_increment(self.drop_count[cand.index])
        self.irq_status |= IRQ_DROP
        if holder is not None:
            holder.partial = True
            if cand.d == holder.repetitions - 1:
                holder.state = "closing"
                self._finish(holder)

    def _move(self, ctx, d, n):
        # A repeated doorbell for the slot the context holds changes nothing.
        if d == ctx.repetition and n == ctx.slot:
            return
        if d != ctx.repetition + 1 or ctx.last_symbol != ctx.l0 + ctx.num_symbols - 1:
            ctx.partial = True
        ctx.repetition = d
        ctx.slot = n
        ctx.last_symbol = None

    def _allocate(self, ctx, cand, n, total):
        e = cand.entry
        ctx.clear()
        ctx.state = "open"
        ctx.entry = cand.index
        ctx.n_re = n_re(e)
        ctx.sequence_id = e.sequence_id
        ctx.window_start = e.window_start
        ctx.l0 = e.start_symbol
        ctx.num_symbols = e.num_symbols
        ctx.repetitions = e.repetitions
        ctx.fp_shift = e.fp_shift
        ctx.s0 = cand.s0
        ctx.deadline_slot = (cand.s0 + e.deadline) % total
        ctx.repetition = cand.d
        ctx.slot = n
        ctx.partial = cand.d > 0

    def _finish(self, ctx):
        if ctx.in_flight:
            return
        if ctx.state == "missed":
            word = result_word(0, 0, 0, ctx.entry, ctx.index, True, True, ctx.s0)
        elif ctx.state == "closing":
            if ctx.acc is None:
                word = result_word(0, 0, 0, ctx.entry, ctx.index, True, False, ctx.s0)
            else:
                word = result_word(*peak(ctx.acc, ctx.fp_shift), ctx.entry, ctx.index, ctx.partial, False, ctx.s0)
        else:
            return
        self._results.append(word)
        self.irq_status |= IRQ_RESULT
        ctx.clear()

    # RE INTAKE
    def _lookup(self, entry, symbol, slot6):
        for ctx in self.contexts:
            if (
                ctx.state == "open"
                and ctx.entry == entry
                and ctx.slot & 0x3F == slot6
                and ctx.l0 <= symbol < ctx.l0 + ctx.num_symbols
                and (ctx.last_symbol is None or symbol > ctx.last_symbol)
            ):
                return ctx
        return None

    def beat(self, tag, res4):
        """One RE beat: its 16-bit tag and four (I, Q) REs (or the 128-bit re_data).

        A beat sent while the core is in reset is not taken and is ignored.
        """
        if self.core_in_reset:
            return
        if isinstance(res4, int):
            res4 = beat_res(res4)
        res4 = [(int(i), int(q)) for i, q in res4]

        if tag & 0x8000:
            if self._symbol is not None:
                self._abandon()
            ctx = self._lookup((tag >> 10) & 0x1F, (tag >> 6) & 0xF, tag & 0x3F)
            if ctx is None:
                return
            self._start_symbol(ctx, (tag >> 6) & 0xF)
        elif self._symbol is None:
            return

        self._symbol["res"].extend(res4)
        if len(self._symbol["res"]) >= self._symbol["n_re"]:
            self._complete_symbol()

    def _start_symbol(self, ctx, symbol):
        expected = ctx.l0 if ctx.last_symbol is None else ctx.last_symbol + 1
        if symbol != expected:
            ctx.partial = True
        ctx.last_symbol = symbol
        ctx.in_flight += 1
        if ctx.repetition == ctx.repetitions - 1 and symbol == ctx.l0 + ctx.num_symbols - 1:
            ctx.state = "closing"
        self._symbol = {
            "ctx": ctx,
            "symbol": symbol,
            "ns": ctx.slot % slots_per_frame(self.numerology),
            "n_id": ctx.sequence_id,
            "window_start": ctx.window_start,
            "n_re": ctx.n_re,
            "res": [],
        }

    def _abandon(self):
        ctx = self._symbol["ctx"]
        self._symbol = None
        ctx.partial = True
        self.abandon_count = _saturating_increment(self.abandon_count)
        self.irq_status |= IRQ_ABANDON
        ctx.in_flight -= 1
        self._finish(ctx)

    def _complete_symbol(self):
        symbol = self._symbol
        self._symbol = None
        ctx = symbol["ctx"]
        if ctx.state != "missed":
            powers = symbol_pipeline(
                symbol["res"][: symbol["n_re"]],
                symbol["n_id"],
                symbol["ns"],
                symbol["symbol"],
                self.twiddle_ram,
                symbol["window_start"],
            )
            ctx.acc = accumulate(ctx.acc, powers)
        ctx.in_flight -= 1
        self._finish(ctx)
