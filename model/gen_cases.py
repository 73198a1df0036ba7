#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the bench and unit case files
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kbd_model as km

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(REPOSITORY, "rtl", "kbd_pkg.sv")

# ============================================================================
# Stimulus line kinds
# ============================================================================

STIM_W = 128
KIND_LSB = km.KIND_LSB
KIND_CHANNEL = km.KIND_CHANNEL
KIND_VECTOR = km.KIND_VECTOR
KIND_CLIP = km.KIND_CLIP
KIND_CORE_RESET = km.KIND_CORE_RESET
KIND_END = km.KIND_END

UNIT_W = 512
TRACE_W = 64
COUNT_W = 32


# ============================================================================
# Helpers
# ============================================================================

def package_k():
    with open(PACKAGE) as source:
        match = re.search(r"localparam\s+int\s+K\s*=\s*(\d+)\s*;", source.read())
    if not match:
        raise SystemExit(f"no K found in {PACKAGE}")
    return int(match.group(1))


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as out:
        for word in words:
            if word < 0 or word >> width:
                raise ValueError(f"{path}: word wider than {width} bits")
            out.write(f"{word:0{digits}x}\n")


def sample(rng, sigma):
    return km.saturate(round(rng.gauss(0.0, sigma)), 12)


def random_columns(rng, sigma):
    return [[(sample(rng, sigma), sample(rng, sigma)) for _ in range(4)] for _ in range(4)]


def uniform_columns(rng, limit):
    return [[(rng.randint(-limit, limit), rng.randint(-limit, limit)) for _ in range(4)]
            for _ in range(4)]


def random_symbols(rng):
    return [(rng.randrange(8), rng.randrange(8)) for _ in range(4)]


def received(rng, columns, symbols, noise):
    clean = km.transmit(columns, symbols)
    return [(km.saturate(real + round(rng.gauss(0.0, noise)), 12),
             km.saturate(imag + round(rng.gauss(0.0, noise)), 12)) for real, imag in clean]


def rx_word(y, subcarrier, symbol, shift):
    return km.pack_rx_word(km.RxWord(y, subcarrier, symbol, shift))


def columns_word(columns):
    word = 0
    for c, column in enumerate(columns):
        word |= km.pack_samples(column) << (96 * c)
    return word


# ============================================================================
# Bench run cases
# ============================================================================

class RunCase:
    def __init__(self, name, k, rng):
        self.name = name
        self.k = k
        self.rng = rng
        self.model = km.Subsystem(k)
        self.stimulus = []
        self.expected = []
        self.channels = {}

    def beat(self, columns, subcarrier, column, first=False, last=False):
        word = km.pack_ch_word(km.ChWord(columns[column], subcarrier, column, first, last))
        self.stimulus.append((KIND_CHANNEL << KIND_LSB) | word)
        written = self.model.channel_beat(word)
        if written is not None:
            self.channels[written] = columns

    def channel_set(self, subcarriers, sigma, fixed=None):
        for index, subcarrier in enumerate(subcarriers):
            columns = fixed(subcarrier) if fixed else random_columns(self.rng, sigma)
            for column in range(4):
                first = index == 0 and column == 0
                last = index == len(subcarriers) - 1 and column == 3
                self.beat(columns, subcarrier, column, first, last)

    def vector(self, subcarrier, symbol, shift, noise, symbols=None):
        columns = self.channels[subcarrier]
        symbols = symbols or random_symbols(self.rng)
        y = received(self.rng, columns, symbols, noise)
        word = rx_word(y, subcarrier, symbol, shift)
        self.stimulus.append((KIND_VECTOR << KIND_LSB) | word)
        expected = self.model.vector(word)
        if expected is None:
            raise ValueError(f"{self.name}: vector on never-written subcarrier {subcarrier}")
        self.expected.append(expected)

    def clip(self, value):
        self.stimulus.append((KIND_CLIP << KIND_LSB) | value)
        self.model.set_clip(value)

    def core_reset(self):
        self.stimulus.append(KIND_CORE_RESET << KIND_LSB)
        self.model.core_reset()

    def write(self, directory):
        counters = self.model.counters
        write_hex(os.path.join(directory, f"{self.name}_stim.hex"),
                  self.stimulus + [KIND_END << KIND_LSB], STIM_W)
        write_hex(os.path.join(directory, f"{self.name}_llr.hex"), self.expected, km.LLR_WORD_W)
        write_hex(os.path.join(directory, f"{self.name}_count.hex"),
                  [counters.errcnt(), counters.vectors, counters.llr_words, counters.matrices],
                  COUNT_W)
        return len(self.stimulus), len(self.expected)


def run_workload(k):
    case = RunCase("workload", k, random.Random(100))
    subcarriers = list(range(96))
    case.channel_set(subcarriers, 40)
    for symbol in range(4):
        for subcarrier in subcarriers:
            case.vector(subcarrier, symbol, 4, 6)
    return case


def run_random(k, seed):
    rng = random.Random(200 + seed)
    case = RunCase(f"random_{seed}", k, rng)
    subcarriers = rng.sample(range(4096), 40)
    case.channel_set(subcarriers, 40)
    for _ in range(240):
        case.vector(rng.choice(subcarriers), rng.randrange(14), rng.randrange(9), rng.choice((0, 4, 10, 20)))
    return case


def run_sets(k):
    rng = random.Random(300)
    case = RunCase("sets", k, rng)
    pool = list(range(0, 48))
    case.channel_set(pool, 40)

    # each set rewrites part of the pool between two vectors on one of its subcarriers
    for round_index in range(6):
        rewritten = sorted(rng.sample(pool, rng.randint(1, 12)))
        watched = rng.choice(rewritten)
        for _ in range(rng.randint(8, 40)):
            case.vector(rng.choice(pool), round_index, rng.randrange(7), 6)
        case.vector(watched, round_index, 4, 6)
        case.channel_set(rewritten, 40)
        case.vector(watched, round_index, 4, 6)
        for _ in range(5):
            case.vector(rng.choice(rewritten), round_index, 4, 6)

    # Subcarriers 2048 apart share an engine and an address but for its bank
    # bit. The upper bank is written first in one set and last in the next.
    # The first vector after each set reads the pool, because the bench may
    # take it before the set.
    lower = [8 * address + engine for address in (0, 37, 150) for engine in range(8)]
    upper = [subcarrier + 2048 for subcarrier in lower]
    for round_index, order in ((6, upper + lower), (7, lower + upper)):
        case.channel_set(order, 40)
        case.vector(rng.choice(pool), round_index, 4, 6)
        for subcarrier in rng.sample(order, len(order)):
            case.vector(subcarrier, round_index, 4, 6)
    return case


def run_reset(k):
    rng = random.Random(400)
    case = RunCase("reset", k, rng)
    pool = list(range(8, 40))
    case.channel_set(pool, 40)
    for _ in range(60):
        case.vector(rng.choice(pool), 0, 4, 6)
    case.core_reset()

    for _ in range(40):
        case.vector(rng.choice(pool), 1, 4, 6)

    # reset inside a set leaves only the words written before it
    for index, subcarrier in enumerate(pool[:4]):
        columns = random_columns(rng, 40)
        for column in range(4):
            case.beat(columns, subcarrier, column, index == 0 and column == 0, False)
    case.core_reset()
    survivors = pool[4:]
    for _ in range(40):
        case.vector(rng.choice(survivors), 2, 4, 6)
    case.channel_set(pool[:8], 40)
    for _ in range(40):
        case.vector(rng.choice(pool), 3, 4, 6)
    return case


def run_malformed(k):
    rng = random.Random(500)
    case = RunCase("malformed", k, rng)
    pool = list(range(16, 32))
    case.channel_set(pool, 40)
    for subcarrier in pool:
        case.vector(subcarrier, 0, 4, 6)

    def fresh():
        return random_columns(rng, 40)

    # column out of order: 0,1,3 drops the partial, the 3 is dropped too
    new = fresh()
    case.beat(new, 16, 0, first=True)
    case.beat(new, 16, 1)
    case.beat(new, 16, 3)
    other = fresh()
    for column in range(4):
        case.beat(other, 17, column, last=column == 3)
    case.vector(16, 1, 4, 6)
    case.vector(17, 1, 4, 6)

    # column 0 in the middle of a matrix restarts it
    broken = fresh()
    restarted = fresh()
    case.beat(broken, 18, 0, first=True)
    case.beat(broken, 18, 1)
    for column in range(4):
        case.beat(restarted, 19, column, last=column == 3)
    case.vector(18, 2, 4, 6)
    case.vector(19, 2, 4, 6)

    # subcarrier changes inside a matrix
    first_half = fresh()
    case.beat(first_half, 20, 0, first=True)
    case.beat(first_half, 20, 1)
    case.beat(first_half, 21, 2)
    complete = fresh()
    for column in range(4):
        case.beat(complete, 22, column, last=column == 3)
    case.vector(20, 3, 4, 6)
    case.vector(21, 3, 4, 6)
    case.vector(22, 3, 4, 6)

    # set opened without a first mark
    unmarked = fresh()
    for column in range(4):
        case.beat(unmarked, 23, column, last=column == 3)
    case.vector(23, 4, 4, 6)

    # first mark inside an open set is ignored
    first_matrix = fresh()
    second_matrix = fresh()
    for column in range(4):
        case.beat(first_matrix, 24, column, first=column == 0)
    for column in range(4):
        case.beat(second_matrix, 25, column, first=column == 0, last=column == 3)
    case.vector(24, 5, 4, 6)
    case.vector(25, 5, 4, 6)

    # last mark on column 2 drops the partial matrix
    whole = fresh()
    cut = fresh()
    for column in range(4):
        case.beat(whole, 26, column, first=column == 0)
    case.beat(cut, 27, 0)
    case.beat(cut, 27, 1)
    case.beat(cut, 27, 2, last=True)
    case.vector(26, 6, 4, 6)
    case.vector(27, 6, 4, 6)

    # single beat that both opens and closes a set
    lone = fresh()
    case.beat(lone, 28, 0, first=True, last=True)
    case.vector(28, 7, 4, 6)

    # first column missing altogether, set then closed by a complete matrix
    skipped = fresh()
    case.beat(skipped, 29, 1, first=True)
    case.beat(skipped, 29, 2)
    later = fresh()
    for column in range(4):
        case.beat(later, 30, column, last=column == 3)
    case.vector(29, 8, 4, 6)
    case.vector(30, 8, 4, 6)

    for subcarrier in pool:
        case.vector(subcarrier, 9, 4, 6)
    return case


def run_clip(k):
    rng = random.Random(600)
    case = RunCase("clip", k, rng)
    pool = list(range(0, 16))
    case.channel_set(pool, 40)

    # little noise, so the survivors agree on most bits
    for clip in (31, 0, 1, 7, 16, 30, 31):
        case.clip(clip)
        for subcarrier in pool:
            case.vector(subcarrier, clip & 0xF, rng.choice((0, 2, 6)), rng.choice((0, 0, 8)))
    return case


def run_pressure(k):
    rng = random.Random(700)
    case = RunCase("pressure", k, rng)

    # every matrix of the first set belongs to engine 5
    owned = [8 * n + 5 for n in range(32)]
    spread = [subcarrier for subcarrier in range(64) if subcarrier % 8 != 5]
    case.channel_set(owned, 40)
    case.channel_set(spread, 40)

    # bursts in subcarrier order, then one engine's subcarriers back to back
    ordered = sorted(owned[:8] + spread)
    for symbol in range(2):
        for subcarrier in ordered:
            case.vector(subcarrier, symbol, rng.randrange(7), 6)
    for subcarrier in owned:
        case.vector(subcarrier, 2, 4, 6)
    for subcarrier in ordered:
        case.vector(subcarrier, 3, rng.randrange(7), 6)

    # a set for engine 5 right behind a vector for it, so that the set
    # opens as soon as that engine's channel read is acknowledged
    case.vector(owned[0], 4, 4, 6)
    case.channel_set(owned[:8], 40)
    for subcarrier in owned[:8]:
        case.vector(subcarrier, 4, rng.randrange(7), 6)
    return case


def large_columns(rng):
    return [[(rng.choice((-1, 1)) * rng.randint(1800, 2047), rng.choice((-1, 1)) * rng.randint(1800, 2047))
             for _ in range(4)] for _ in range(4)]


def run_extremes(k):
    rng = random.Random(800)
    case = RunCase("extremes", k, rng)

    # scale exponents 1, 2 and 3, and a weak channel for the clamped distances
    case.channel_set(range(0, 8), 300)
    case.channel_set(range(8, 16), 700)
    case.channel_set(range(16, 24), 0, fixed=lambda subcarrier: large_columns(rng))
    case.channel_set(range(24, 32), 3)

    # 68 vectors for every engine, so that each candidate list wraps
    for round_index in range(17):
        for subcarrier in range(32):
            noise = 1500 if subcarrier >= 24 else 6
            case.vector(subcarrier, round_index % 14, rng.randrange(9), noise)
    return case


RUNS = (
    run_workload,
    lambda k: run_random(k, 1),
    lambda k: run_random(k, 2),
    run_sets,
    run_reset,
    run_malformed,
    run_clip,
    run_pressure,
    run_extremes,
)


# ============================================================================
# Unit cases
# ============================================================================

def qr_unit_matrices(rng):
    matrices = []

    # degenerate and extreme
    zero = [[(0, 0)] * 4 for _ in range(4)]
    matrices.append(zero)
    for c in range(4):
        columns = random_columns(rng, 40)
        columns[c] = [(0, 0)] * 4
        matrices.append(columns)
    matrices.append([[(2047, 2047)] * 4 for _ in range(4)])
    matrices.append([[(-2048, -2048)] * 4 for _ in range(4)])
    matrices.append([[(-2048, 2047)] * 4 for _ in range(4)])
    matrices.append([[(2047, -2048), (-2048, 2047), (2047, 2047), (-2048, -2048)] for _ in range(4)])
    for _ in range(6):
        matrices.append([[(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(4)]
                         for _ in range(4)])
    base = random_columns(rng, 40)
    matrices.append([list(base[0]) for _ in range(4)])
    matrices.append([base[0], base[0], base[1], base[1]])
    matrices.append([[(2 * i, 2 * q) for i, q in base[0]], base[0], base[1], base[2]])

    # equal norms in every order
    for _ in range(6):
        column = random_columns(rng, 40)[0]
        rotations = [column[a:] + column[:a] for a in range(4)]
        rng.shuffle(rotations)
        matrices.append(rotations)
    matrices.append([[(1, 0), (0, 0), (0, 0), (0, 0)],
                     [(0, 0), (0, 1), (0, 0), (0, 0)],
                     [(0, 0), (0, 0), (-1, 0), (0, 0)],
                     [(0, 0), (0, 0), (0, 0), (0, -1)]])
    matrices.append([[(1, 1), (1, 0), (0, 0), (0, 0)],
                     [(1, 1), (1, 1), (0, 0), (0, 0)],
                     [(0, 0), (1, 1), (1, 1), (0, 0)],
                     [(1, 0), (0, 1), (1, 0), (0, 1)]])

    # nearly parallel columns with large entries
    for _ in range(6):
        column = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
        columns = []
        for _ in range(4):
            columns.append([(km.saturate(i + rng.randint(-3, 3), 12), km.saturate(q + rng.randint(-3, 3), 12))
                            for i, q in column])
        matrices.append(columns)

    # one column much larger than the rest
    for _ in range(6):
        columns = random_columns(rng, 4)
        columns[rng.randrange(4)] = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
        matrices.append(columns)

    # every exponent, then plain random
    for limit in (60, 255, 511, 1023, 2047):
        for _ in range(10):
            matrices.append(uniform_columns(rng, limit))
    while len(matrices) < 200:
        matrices.append(random_columns(rng, rng.choice((10, 40, 60, 300))))
    return matrices


def qr_unit_words(rng):
    words = []
    for columns in qr_unit_matrices(rng):
        words.append(columns_word(columns))
        words.append(km.qr_word_from_columns(columns))
    return words


def random_qr(rng):
    perm = list(range(4))
    rng.shuffle(perm)
    q = [[(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(4)] for _ in range(4)]
    r_diag = [rng.randint(0, 4095) for _ in range(4)]
    r_off = [(rng.randint(-1024, 1023), rng.randint(-1024, 1023)) for _ in range(6)]
    return km.QrWord(q, r_diag, r_off, rng.randrange(4), perm)


def engine_unit_inputs(rng):
    inputs = []

    # plain detection at several noise levels
    for noise in (0, 0, 2, 5, 10, 20, 40):
        for _ in range(14):
            columns = random_columns(rng, 40)
            y = received(rng, columns, random_symbols(rng), noise)
            inputs.append((km.sorted_qr(columns), y, rng.randrange(10), rng.choice((31, 31, 15, 7))))

    # every clip value
    for clip in range(32):
        columns = random_columns(rng, 40)
        y = received(rng, columns, random_symbols(rng), rng.choice((0, 3, 12)))
        inputs.append((km.sorted_qr(columns), y, rng.randrange(8), clip))

    # large channels give exponents above zero, y saturates
    for limit in (400, 800, 2047):
        for _ in range(8):
            columns = uniform_columns(rng, limit)
            y = received(rng, columns, random_symbols(rng), 4)
            inputs.append((km.sorted_qr(columns), y, rng.randrange(16), 31))

    # degenerate channels
    for c in range(4):
        columns = random_columns(rng, 40)
        columns[c] = [(0, 0)] * 4
        y = received(rng, columns, random_symbols(rng), 3)
        inputs.append((km.sorted_qr(columns), y, 4, 31))
    zero = [[(0, 0)] * 4 for _ in range(4)]
    inputs.append((km.sorted_qr(zero), [(0, 0)] * 4, 0, 31))
    inputs.append((km.sorted_qr(zero), [(2047, -2048)] * 4, 0, 31))
    base = random_columns(rng, 40)
    inputs.append((km.sorted_qr([base[0]] * 4), received(rng, base, random_symbols(rng), 3), 2, 31))

    # extreme y
    for _ in range(4):
        columns = random_columns(rng, 40)
        y = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(4)]
        inputs.append((km.sorted_qr(columns), y, rng.randrange(16), 31))

    # arbitrary words reach every field range
    while len(inputs) < 200:
        y = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
        inputs.append((random_qr(rng), y, rng.randrange(16), rng.randrange(32)))
    return inputs


def survivor_entry(survivor):
    entry = 1 << 44
    entry |= survivor.pd << 24
    for j in range(8):
        entry |= survivor.symbols[j] << (3 * j)
    return entry


def engine_unit_words(rng, k):
    unit = []
    trace = []
    for index, (qr, y, shift, clip) in enumerate(engine_unit_inputs(rng)):
        qr_word = km.pack_qr_word(qr)
        rx = rx_word(y, index & 0xFFF, index & 0xF, shift)
        llr = km.detect(qr_word, rx, clip, k)
        unit += [qr_word, (clip << 116) | rx, llr]

        zr, rr = km.real_model(km.unpack_qr_word(qr_word), y)
        trace.append(sum(km.to_unsigned(zr[i], 16) << (16 * i) for i in range(4)))
        trace.append(sum(km.to_unsigned(zr[4 + i], 16) << (16 * i) for i in range(4)))
        layers = []
        km.kbest_search(zr, rr, k, layers)
        for survivors in layers:
            entries = [survivor_entry(s) for s in survivors]
            trace += entries + [0] * (k - len(entries))
    return unit, trace


# ============================================================================
# Engine port bench cases
# ============================================================================

# Columns that share one direction, as from closely spaced antennas, leave
# the last sorted layers weak, so that low-ranked survivors reach the end.
def correlated_columns(rng, sigma, spread):
    base = random_columns(rng, sigma)[0]
    return [[(km.saturate(i + round(rng.gauss(0.0, spread)), 12),
              km.saturate(q + round(rng.gauss(0.0, spread)), 12)) for i, q in base]
            for _ in range(4)]


def port_channel(rng):
    kind = rng.choice(("plain", "plain", "correlated", "correlated", "weak", "large"))
    if kind == "plain":
        sigma = rng.choice((10, 40, 60, 300))
        return random_columns(rng, sigma), sigma
    if kind == "correlated":
        sigma = rng.choice((40, 60, 300))
        return correlated_columns(rng, sigma, sigma * rng.choice((0.05, 0.1, 0.25))), sigma
    if kind == "weak":
        columns = random_columns(rng, 40)
        columns[rng.randrange(4)] = random_columns(rng, 4)[0]
        return columns, 40
    limit = rng.choice((400, 800, 2047))
    return uniform_columns(rng, limit), limit // 2


# One case in sixteen has a QR word with q at its limits and small
# diagonals, and y at the sample limits, so that the distances clamp and
# the partial distances saturate. The engine takes any word of valid
# fields, although the QR unit never writes such a one.
def limit_qr(rng):
    perm = list(range(4))
    rng.shuffle(perm)
    q = [[(rng.choice((-512, 511)), rng.choice((-512, 511))) for _ in range(4)] for _ in range(4)]
    r_diag = [rng.randint(0, 63) for _ in range(4)]
    r_off = [(rng.randint(-1024, 1023), rng.randint(-1024, 1023)) for _ in range(6)]
    return km.pack_qr_word(km.QrWord(q, r_diag, r_off, rng.randrange(4), perm))


def port_inputs(rng):
    if rng.randrange(16) == 0:
        y = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(4)]
        return limit_qr(rng), y
    columns, sigma = port_channel(rng)
    noise = sigma * rng.choice((0.0, 0.05, 0.1, 0.25, 0.5, 1.0, 2.0)) / 4
    y = received(rng, columns, random_symbols(rng), noise)
    return km.qr_word_from_columns(columns), y


# The parent ranks of each layer's survivors in key order, for the layers
# that start from K parents
def parent_patterns(qr_word, y, k):
    zr, rr = km.real_model(km.unpack_qr_word(qr_word), y)
    sources = []
    km.kbest_search(zr, rr, k, sources=sources)
    return {tuple(ranks) for ranks in sources if len(ranks) == k}


# Groups of 32 cases share a clip magnitude, because the bench changes it
# only while the engine is idle. Every second case is the first of up to
# 100 draws that gives the merge a pattern of parents not seen before, so
# that survivors come from parents of every rank in every order.
PATTERN_DRAWS = 100


def engine_random_words(seed, k):
    rng = random.Random(900 + seed)
    seen = set()
    words = []
    for group in range(8):
        clip = 31 if group % 2 == 0 else rng.randrange(1, 31)
        for index in range(32):
            for _ in range(1 if index % 2 == 0 else PATTERN_DRAWS):
                qr_word, y = port_inputs(rng)
                patterns = parent_patterns(qr_word, y, k)
                if patterns - seen:
                    break
            seen |= patterns
            rx = rx_word(y, (32 * group + index) << 3, index % 14, rng.randrange(12))
            words += [qr_word, (clip << 116) | rx, km.detect(qr_word, rx, clip, k)]
    return words, len(seen)


# Sixteen channels, each read by four vectors in turn, as in the top's
# workload.
def engine_workload_words(k):
    rng = random.Random(950)
    channels = [random_columns(rng, 40) for _ in range(16)]
    words = []
    for round_index in range(4):
        for address, columns in enumerate(channels):
            y = received(rng, columns, random_symbols(rng), 6)
            qr_word = km.qr_word_from_columns(columns)
            rx = rx_word(y, address << 3, round_index, 4)
            words += [qr_word, (31 << 116) | rx, km.detect(qr_word, rx, 31, k)]
    return words


# ============================================================================
# Whole slot
# ============================================================================

SLOT_SUBCARRIERS = 3276
SLOT_SYMBOLS = 14


def write_slot(directory, k):
    rng = random.Random(700)
    case = RunCase("slot", k, rng)
    subcarriers = list(range(SLOT_SUBCARRIERS))
    case.channel_set(subcarriers, 40)
    for symbol in range(SLOT_SYMBOLS):
        for subcarrier in subcarriers:
            case.vector(subcarrier, symbol, 4, 6)
    os.makedirs(directory, exist_ok=True)
    return case.write(directory)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Write the detector case files.")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--k", type=int, default=None, help="survivor count (default: kbd_pkg::K)")
    parser.add_argument("--slot", metavar="OUTDIR", help="write only the whole-slot case into OUTDIR")
    arguments = parser.parse_args()
    k = arguments.k or package_k()

    if arguments.slot:
        lines, vectors = write_slot(arguments.slot, k)
        print(f"slot: {lines} transfers, {vectors} vectors, K = {k}")
        return

    os.makedirs(arguments.out, exist_ok=True)
    qr_unit = qr_unit_words(random.Random(10))
    write_hex(os.path.join(arguments.out, "qr_unit.hex"), qr_unit, UNIT_W)
    unit, trace = engine_unit_words(random.Random(20), k)
    write_hex(os.path.join(arguments.out, "engine_unit.hex"), unit, UNIT_W)
    write_hex(os.path.join(arguments.out, "engine_trace.hex"), trace, TRACE_W)
    print(f"qr_unit: {len(qr_unit) // 2} cases, engine_unit: {len(unit) // 3} cases, K = {k}")

    for seed in (1, 2):
        words, patterns = engine_random_words(seed, k)
        write_hex(os.path.join(arguments.out, f"engine_random_{seed}.hex"), words, UNIT_W)
        print(f"engine_random_{seed}: {len(words) // 3} cases, {patterns} patterns of parents")
    write_hex(os.path.join(arguments.out, "engine_workload.hex"), engine_workload_words(k), UNIT_W)

    for run in RUNS:
        case = run(k)
        lines, vectors = case.write(arguments.out)
        print(f"{case.name}: {lines} transfers, {vectors} vectors")


if __name__ == "__main__":
    main()
