# ============================================================================
# kbd_model.py : bit-exact reference model of the K-best detector
# ============================================================================

import math
from dataclasses import dataclass, field

# ============================================================================
# Word formats
# ============================================================================

NUM_ANTENNAS = 4
NUM_LAYERS = 4
NUM_REAL_LAYERS = 8
NUM_LLRS = 24
NUM_SYMBOLS = 8

SAMPLE_W = 12
SUBCARRIER_W = 12
SYMBOL_W = 4
SHIFT_W = 4
LLR_W = 6
CLIP_W = 5

RX_W = 116
RX_SUBCARRIER_LSB = 96
RX_SYMBOL_LSB = 108
RX_SHIFT_LSB = 112

CH_W = 112
CH_SUBCARRIER_LSB = 96
CH_COLUMN_LSB = 108
CH_FIRST_BIT = 110
CH_LAST_BIT = 111

LLR_WORD_W = 160
LLR_SUBCARRIER_LSB = 144
LLR_SYMBOL_LSB = 156

QR_W = 512
Q_W = 10
RDIAG_W = 12
ROFF_W = 11
EXPONENT_W = 4
PERM_W = 2
QR_Q_LSB = 0
QR_RDIAG_LSB = 320
QR_ROFF_LSB = 368
QR_EXPONENT_LSB = 500
QR_PERM_LSB = 504

Z_W = 14
PD_W = 20
PD_MAX = (1 << PD_W) - 1
DIST_LIMIT = 4095
INC_SHIFT = 6

DEFAULT_K = 8
DEFAULT_CLIP = 31

# upper-triangle pairs in field order p = 0..5
OFF_DIAGONAL_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


# ============================================================================
# Integer helpers
# ============================================================================

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def get_field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def get_signed(word, lsb, width):
    return to_signed(get_field(word, lsb, width), width)


def put_field(value, lsb, width):
    return to_unsigned(value, width) << lsb


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} outside {low}..{high}")


def gray(m):
    return m ^ (m >> 1)


def level(m):
    return 2 * m - 7


# complex values are (I, Q) tuples of ints

def conj_multiply(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


# ============================================================================
# Port word packing
# ============================================================================

def check_samples(samples):
    if len(samples) != NUM_ANTENNAS:
        raise ValueError("need 4 complex samples")
    for sample in samples:
        for part in sample:
            check_range("sample", part, -2048, 2047)


def pack_samples(samples):
    check_samples(samples)
    word = 0
    for a, (real, imag) in enumerate(samples):
        word |= put_field(real, 24 * a, SAMPLE_W)
        word |= put_field(imag, 24 * a + 12, SAMPLE_W)
    return word


def unpack_samples(word):
    return [(get_signed(word, 24 * a, SAMPLE_W), get_signed(word, 24 * a + 12, SAMPLE_W))
            for a in range(NUM_ANTENNAS)]


@dataclass
class RxWord:
    y: list
    subcarrier: int
    symbol: int = 0
    shift: int = 0


def pack_rx_word(rx):
    check_range("subcarrier", rx.subcarrier, 0, 4095)
    check_range("symbol", rx.symbol, 0, 15)
    check_range("shift", rx.shift, 0, 15)
    return (pack_samples(rx.y)
            | put_field(rx.subcarrier, RX_SUBCARRIER_LSB, SUBCARRIER_W)
            | put_field(rx.symbol, RX_SYMBOL_LSB, SYMBOL_W)
            | put_field(rx.shift, RX_SHIFT_LSB, SHIFT_W))


def unpack_rx_word(word):
    check_range("rx word", word, 0, (1 << RX_W) - 1)
    return RxWord(unpack_samples(word),
                  get_field(word, RX_SUBCARRIER_LSB, SUBCARRIER_W),
                  get_field(word, RX_SYMBOL_LSB, SYMBOL_W),
                  get_field(word, RX_SHIFT_LSB, SHIFT_W))


@dataclass
class ChWord:
    h: list
    subcarrier: int
    column: int
    first: bool = False
    last: bool = False


def pack_ch_word(ch):
    check_range("subcarrier", ch.subcarrier, 0, 4095)
    check_range("column", ch.column, 0, 3)
    return (pack_samples(ch.h)
            | put_field(ch.subcarrier, CH_SUBCARRIER_LSB, SUBCARRIER_W)
            | put_field(ch.column, CH_COLUMN_LSB, 2)
            | (int(bool(ch.first)) << CH_FIRST_BIT)
            | (int(bool(ch.last)) << CH_LAST_BIT))


def unpack_ch_word(word):
    check_range("ch word", word, 0, (1 << CH_W) - 1)
    return ChWord(unpack_samples(word),
                  get_field(word, CH_SUBCARRIER_LSB, SUBCARRIER_W),
                  get_field(word, CH_COLUMN_LSB, 2),
                  bool(get_field(word, CH_FIRST_BIT, 1)),
                  bool(get_field(word, CH_LAST_BIT, 1)))


@dataclass
class LlrWord:
    llrs: list
    subcarrier: int
    symbol: int


def pack_llr_word(out):
    if len(out.llrs) != NUM_LLRS:
        raise ValueError("need 24 LLRs")
    word = 0
    for n, value in enumerate(out.llrs):
        check_range("llr", value, -32, 31)
        word |= put_field(value, LLR_W * n, LLR_W)
    return (word
            | put_field(out.subcarrier, LLR_SUBCARRIER_LSB, SUBCARRIER_W)
            | put_field(out.symbol, LLR_SYMBOL_LSB, SYMBOL_W))


def unpack_llr_word(word):
    check_range("llr word", word, 0, (1 << LLR_WORD_W) - 1)
    return LlrWord([get_signed(word, LLR_W * n, LLR_W) for n in range(NUM_LLRS)],
                   get_field(word, LLR_SUBCARRIER_LSB, SUBCARRIER_W),
                   get_field(word, LLR_SYMBOL_LSB, SYMBOL_W))


# ============================================================================
# Sorted QR
# ============================================================================

@dataclass
class QrWord:
    q: list                 # q[k][a] = (I, Q), S1.8
    r_diag: list            # R_kk, unsigned
    r_off: list             # R_kj for p = 0..5, (I, Q)
    exponent: int
    perm: list              # perm[k] = transmit layer in sorted position k


def sorted_qr(columns):
    """columns[c][a] = (I, Q) of H, c = transmit layer, 12-bit parts"""
    if len(columns) != NUM_LAYERS:
        raise ValueError("need 4 columns")
    for column in columns:
        check_samples(column)

    # norms and order
    norms = [sum(i * i + q * q for i, q in column) for column in columns]
    perm = sorted(range(NUM_LAYERS), key=lambda c: (norms[c], c))
    r_max = math.isqrt(max(norms))
    exponent = max(0, r_max.bit_length() - 10)

    # modified Gram-Schmidt on 16 x H
    v = [[(16 * i, 16 * q) for i, q in columns[perm[k]]] for k in range(NUM_LAYERS)]
    q_rows = []
    r_diag = []
    r_off = {}
    for k in range(NUM_LAYERS):
        norm = sum(i * i + q * q for i, q in v[k])
        r = math.isqrt(norm)
        inverse = 0 if r == 0 else (1 << 30) // r
        q_k = [(round_shift(i * inverse, 22), round_shift(q * inverse, 22)) for i, q in v[k]]
        q_rows.append(q_k)
        r_diag.append(round_shift(r, 4 + exponent))

        for j in range(k + 1, NUM_LAYERS):
            rho_i = 0
            rho_q = 0
            for a in range(NUM_ANTENNAS):
                part = conj_multiply(q_k[a], v[j][a])
                rho_i += part[0]
                rho_q += part[1]
            r_off[(k, j)] = (saturate(round_shift(rho_i, 12 + exponent), ROFF_W),
                             saturate(round_shift(rho_q, 12 + exponent), ROFF_W))
            for a in range(NUM_ANTENNAS):
                product = multiply(q_k[a], (rho_i, rho_q))
                v[j][a] = (v[j][a][0] - round_shift(product[0], 16),
                           v[j][a][1] - round_shift(product[1], 16))

    return QrWord(q_rows, r_diag, [r_off[pair] for pair in OFF_DIAGONAL_PAIRS], exponent, perm)


def pack_qr_word(qr):
    word = 0
    for k in range(NUM_LAYERS):
        for a in range(NUM_ANTENNAS):
            real, imag = qr.q[k][a]
            check_range("q", real, -512, 511)
            check_range("q", imag, -512, 511)
            lsb = QR_Q_LSB + 20 * (4 * k + a)
            word |= put_field(real, lsb, Q_W)
            word |= put_field(imag, lsb + Q_W, Q_W)
    for k in range(NUM_LAYERS):
        check_range("R_kk", qr.r_diag[k], 0, (1 << RDIAG_W) - 1)
        word |= put_field(qr.r_diag[k], QR_RDIAG_LSB + RDIAG_W * k, RDIAG_W)
    for p in range(len(OFF_DIAGONAL_PAIRS)):
        real, imag = qr.r_off[p]
        check_range("R_kj", real, -1024, 1023)
        check_range("R_kj", imag, -1024, 1023)
        lsb = QR_ROFF_LSB + 2 * ROFF_W * p
        word |= put_field(real, lsb, ROFF_W)
        word |= put_field(imag, lsb + ROFF_W, ROFF_W)
    check_range("exponent", qr.exponent, 0, 15)
    word |= put_field(qr.exponent, QR_EXPONENT_LSB, EXPONENT_W)
    for k in range(NUM_LAYERS):
        word |= put_field(qr.perm[k], QR_PERM_LSB + PERM_W * k, PERM_W)
    return word


def unpack_qr_word(word):
    check_range("qr word", word, 0, (1 << QR_W) - 1)
    q = []
    for k in range(NUM_LAYERS):
        row = []
        for a in range(NUM_ANTENNAS):
            lsb = QR_Q_LSB + 20 * (4 * k + a)
            row.append((get_signed(word, lsb, Q_W), get_signed(word, lsb + Q_W, Q_W)))
        q.append(row)
    r_diag = [get_field(word, QR_RDIAG_LSB + RDIAG_W * k, RDIAG_W) for k in range(NUM_LAYERS)]
    r_off = []
    for p in range(len(OFF_DIAGONAL_PAIRS)):
        lsb = QR_ROFF_LSB + 2 * ROFF_W * p
        r_off.append((get_signed(word, lsb, ROFF_W), get_signed(word, lsb + ROFF_W, ROFF_W)))
    exponent = get_field(word, QR_EXPONENT_LSB, EXPONENT_W)
    perm = [get_field(word, QR_PERM_LSB + PERM_W * k, PERM_W) for k in range(NUM_LAYERS)]
    return QrWord(q, r_diag, r_off, exponent, perm)


def qr_word_from_columns(columns):
    return pack_qr_word(sorted_qr(columns))


# ============================================================================
# Q^H y and the real-valued model
# ============================================================================

def rotate(qr, y):
    z = []
    for k in range(NUM_LAYERS):
        total_i = 0
        total_q = 0
        for a in range(NUM_ANTENNAS):
            part = conj_multiply(qr.q[k][a], y[a])
            total_i += part[0]
            total_q += part[1]
        z.append((saturate(round_shift(total_i, 8 + qr.exponent), Z_W),
                  saturate(round_shift(total_q, 8 + qr.exponent), Z_W)))
    return z


def real_model(qr, y):
    z = rotate(qr, y)
    zr = [0] * NUM_REAL_LAYERS
    rr = [[0] * NUM_REAL_LAYERS for _ in range(NUM_REAL_LAYERS)]
    for k in range(NUM_LAYERS):
        zr[2 * k] = z[k][0]
        zr[2 * k + 1] = z[k][1]
        rr[2 * k][2 * k] = qr.r_diag[k]
        rr[2 * k + 1][2 * k + 1] = qr.r_diag[k]
    for p, (k, j) in enumerate(OFF_DIAGONAL_PAIRS):
        real, imag = qr.r_off[p]
        rr[2 * k][2 * j] = real
        rr[2 * k][2 * j + 1] = -imag
        rr[2 * k + 1][2 * j] = imag
        rr[2 * k + 1][2 * j + 1] = real
    return zr, rr


# ============================================================================
# K-best search
# ============================================================================

@dataclass
class Survivor:
    pd: int
    symbols: list = field(default_factory=lambda: [0] * NUM_REAL_LAYERS)   # m per real layer


def partial_distance_increment(b, diagonal, m):
    d = b - diagonal * level(m)
    ds = clamp(d, -DIST_LIMIT, DIST_LIMIT)
    return (ds * ds) >> INC_SHIFT


def kbest_search(zr, rr, k=DEFAULT_K, trace=None, sources=None):
    """Returns the layer-0 survivors in key order. trace, if a list, gets each layer's list,
    and sources the parent ranks of each layer's survivors."""
    survivors = [Survivor(0)]
    for i in range(NUM_REAL_LAYERS - 1, -1, -1):
        children = []
        for rank, parent in enumerate(survivors):
            b = zr[i]
            for j in range(i + 1, NUM_REAL_LAYERS):
                b -= rr[i][j] * level(parent.symbols[j])
            for m in range(NUM_SYMBOLS):
                pd = min(parent.pd + partial_distance_increment(b, rr[i][i], m), PD_MAX)
                children.append((pd, rank, m))
        children.sort()

        next_survivors = []
        for pd, rank, m in children[:k]:
            symbols = list(survivors[rank].symbols)
            symbols[i] = m
            next_survivors.append(Survivor(pd, symbols))
        survivors = next_survivors
        if trace is not None:
            trace.append([Survivor(s.pd, list(s.symbols)) for s in survivors])
        if sources is not None:
            sources.append([rank for _, rank, _ in children[:k]])
    return survivors


# ============================================================================
# LLR formation
# ============================================================================

def symbol_bit(survivor, sorted_position, b):
    if b < 3:
        m = survivor.symbols[2 * sorted_position]
        return (gray(m) >> b) & 1
    m = survivor.symbols[2 * sorted_position + 1]
    return (gray(m) >> (b - 3)) & 1


def form_llrs(survivors, perm, exponent, shift, clip):
    check_range("clip", clip, 0, 31)
    llrs = [0] * NUM_LLRS
    for sorted_position in range(NUM_LAYERS):
        layer = perm[sorted_position]
        for b in range(6):
            best = [None, None]
            for survivor in survivors:
                bit = symbol_bit(survivor, sorted_position, b)
                if best[bit] is None or survivor.pd < best[bit]:
                    best[bit] = survivor.pd
            if best[0] is not None and best[1] is not None:
                scaled = ((best[1] - best[0]) << (2 * exponent)) >> shift
                value = clamp(scaled, -clip, clip)
            elif best[0] is not None:
                value = clip
            else:
                value = -clip
            llrs[6 * layer + b] = value
    return llrs


# ============================================================================
# Whole detection
# ============================================================================

def detect(qr_word, rx_word, clip=DEFAULT_CLIP, k=DEFAULT_K):
    """QR word and rx word as ints, result is the llr_data word as an int"""
    qr = unpack_qr_word(qr_word)
    rx = unpack_rx_word(rx_word)
    zr, rr = real_model(qr, rx.y)
    survivors = kbest_search(zr, rr, k)
    llrs = form_llrs(survivors, qr.perm, qr.exponent, rx.shift, clip)
    return pack_llr_word(LlrWord(llrs, rx.subcarrier, rx.symbol))


def hard_decision(qr, survivors):
    """Symbols (mI, mQ) per transmit layer from the best survivor"""
    best = survivors[0]
    decision = [None] * NUM_LAYERS
    for sorted_position in range(NUM_LAYERS):
        decision[qr.perm[sorted_position]] = (best.symbols[2 * sorted_position],
                                              best.symbols[2 * sorted_position + 1])
    return decision


def transmit_bits(symbols):
    """Bits per LLR index for transmitted (mI, mQ) per layer"""
    bits = [0] * NUM_LLRS
    for layer, (m_i, m_q) in enumerate(symbols):
        for b in range(3):
            bits[6 * layer + b] = (gray(m_i) >> b) & 1
            bits[6 * layer + 3 + b] = (gray(m_q) >> b) & 1
    return bits


def transmit(columns, symbols):
    """Noise-free y = H s, exact, for symbols (mI, mQ) per transmit layer"""
    y = []
    for a in range(NUM_ANTENNAS):
        total = (0, 0)
        for layer in range(NUM_LAYERS):
            s = (level(symbols[layer][0]), level(symbols[layer][1]))
            part = multiply(columns[layer][a], s)
            total = (total[0] + part[0], total[1] + part[1])
        y.append(total)
    return y


# ============================================================================
# Transaction-level model of the top
# ============================================================================

COUNTER_MAX = 255

# stimulus line kinds, bits [127:124] of a case file line
KIND_LSB = 124
KIND_CHANNEL = 0x1
KIND_VECTOR = 0x2
KIND_CLIP = 0x3
KIND_CORE_RESET = 0x4
KIND_END = 0xF


@dataclass
class Counters:
    mark_errors: int = 0
    column_errors: int = 0
    partial_matrices: int = 0
    overruns: int = 0
    vectors: int = 0
    llr_words: int = 0
    matrices: int = 0

    def errcnt(self):
        return (self.mark_errors
                | self.column_errors << 8
                | self.partial_matrices << 16
                | self.overruns << 24)


class Subsystem:
    """Port transfers in, in the order they were accepted at the ports"""

    def __init__(self, k=DEFAULT_K, clip=DEFAULT_CLIP):
        self.k = k
        self.clip = clip
        self.store = {}
        self.counters = Counters()
        self.set_open = False
        self.set_subcarriers = set()
        self.uncertain = set()
        self.partial = []

    # counters saturate at 8 bits, the others wrap at 32
    def count_error(self, name):
        setattr(self.counters, name, min(COUNTER_MAX, getattr(self.counters, name) + 1))

    def count(self, name):
        setattr(self.counters, name, (getattr(self.counters, name) + 1) & 0xFFFFFFFF)

    def set_clip(self, clip):
        check_range("clip", clip, 0, 31)
        self.clip = clip

    # A reset inside a set leaves the words of its last matrices in doubt, because
    # the QR unit may not have written them, so vectors on them are not checked.
    def core_reset(self):
        if self.set_open:
            self.uncertain |= self.set_subcarriers
        self.set_open = False
        self.set_subcarriers = set()
        self.partial = []
        self.counters = Counters()

    def channel_beat(self, word):
        """Returns the subcarrier whose word was written by this beat, else None"""
        beat = unpack_ch_word(word)

        # set marks
        if not self.set_open:
            self.set_open = True
            self.set_subcarriers = set()
            if not beat.first:
                self.count_error("mark_errors")
        elif beat.first:
            self.count_error("mark_errors")

        # column order
        expected = len(self.partial)
        if beat.column != expected or (expected > 0 and beat.subcarrier != self.partial[0].subcarrier):
            self.count_error("column_errors")
            self.partial = [beat] if beat.column == 0 else []
        else:
            self.partial.append(beat)

        written = None
        if len(self.partial) == NUM_LAYERS:
            columns = [column.h for column in self.partial]
            written = self.partial[0].subcarrier
            self.store[written] = qr_word_from_columns(columns)
            self.set_subcarriers.add(written)
            self.uncertain.discard(written)
            self.count("matrices")
            self.partial = []
            if beat.last:
                self.set_open = False
        # A last mark that completes no matrix counts a partial matrix even when a
        # column-order error has already emptied it.
        elif beat.last:
            self.partial = []
            self.set_open = False
            self.count_error("partial_matrices")
        return written

    def vector(self, word):
        """Returns the expected LLR word, or None where the word is undefined"""
        if self.set_open:
            raise RuntimeError("a vector cannot be accepted while an estimate set is open")
        rx = unpack_rx_word(word)
        self.count("vectors")
        self.count("llr_words")
        qr_word = self.store.get(rx.subcarrier)
        if qr_word is None or rx.subcarrier in self.uncertain:
            result = None
        else:
            result = detect(qr_word, word, self.clip, self.k)
        return result

    def apply(self, line):
        """One stimulus line, returns the expected LLR word for a vector, else None"""
        kind = line >> KIND_LSB
        payload = line & ((1 << KIND_LSB) - 1)
        if kind == KIND_CHANNEL:
            self.channel_beat(payload)
        elif kind == KIND_VECTOR:
            return self.vector(payload)
        elif kind == KIND_CLIP:
            self.set_clip(payload)
        elif kind == KIND_CORE_RESET:
            self.core_reset()
        else:
            raise ValueError(f"unknown stimulus kind {kind:#x}")
        return None


def replay(lines, k=DEFAULT_K):
    """Expected LLR words, one per vector line, and the final counters"""
    top = Subsystem(k)
    expected = []
    for line in lines:
        if line >> KIND_LSB == KIND_END:
            break
        result = top.apply(line)
        if line >> KIND_LSB == KIND_VECTOR:
            expected.append(result)
    return expected, top.counters
