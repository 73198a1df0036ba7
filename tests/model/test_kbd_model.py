# ============================================================================
# test_kbd_model.py : checks of the bit-exact reference model
# ============================================================================

import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
import unittest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import kbd_model as km
import gen_cases

RECOVERY_TRIALS = 600
RECOVERY_GOAL = 0.95
RECONSTRUCTION_LIMIT = 0.025


# ============================================================================
# Checks
# ============================================================================

def small_channel(rng):
    """Random H with |hI|, |hQ| <= 60 and 64-QAM s such that y = H s fits 12 bits"""
    while True:
        columns = gen_cases.uniform_columns(rng, 60)
        symbols = gen_cases.random_symbols(rng)
        y = km.transmit(columns, symbols)
        if all(-2048 <= part <= 2047 for sample in y for part in sample):
            return columns, symbols, y


def noise_free_trial(columns, symbols, y, k=km.DEFAULT_K):
    qr = km.sorted_qr(columns)
    zr, rr = km.real_model(qr, y)
    survivors = km.kbest_search(zr, rr, k)
    llrs = km.form_llrs(survivors, qr.perm, qr.exponent, 0, 31)
    return km.hard_decision(qr, survivors), llrs


def llr_signs_match(llrs, bits):
    return all((value > 0) if bit == 0 else (value < 0) for value, bit in zip(llrs, bits))


def recovery_rate(trial, trials=RECOVERY_TRIALS, seed=1):
    """Share of noise-free cases with the right symbols and every LLR sign right"""
    rng = random.Random(seed)
    good = 0
    for _ in range(trials):
        columns, symbols, y = small_channel(rng)
        decision, llrs = trial(columns, symbols, y)
        if decision == symbols and llr_signs_match(llrs, km.transmit_bits(symbols)):
            good += 1
    return good / trials


def survivor_faults(zr, rr, k, layers):
    """Each layer's list must be exactly the K smallest child keys, in key order"""
    faults = []
    parents = [km.Survivor(0)]
    for depth, i in enumerate(range(7, -1, -1)):
        children = []
        for rank, parent in enumerate(parents):
            b = zr[i] - sum(rr[i][j] * km.level(parent.symbols[j]) for j in range(i + 1, 8))
            for m in range(8):
                d = max(-4095, min(4095, b - rr[i][i] * km.level(m)))
                pd = min(parent.pd + d * d // 64, km.PD_MAX)
                symbols = list(parent.symbols)
                symbols[i] = m
                children.append(((pd, rank, m), symbols))
        best = sorted(children)[:k]
        listed = layers[depth]
        keys = [(s.pd, s.symbols) for s in listed]
        if keys != [(key[0], symbols) for key, symbols in best]:
            faults.append(f"layer {i}: list is not the {k} smallest keys in order")
        pds = [s.pd for s in listed]
        if pds != sorted(pds):
            faults.append(f"layer {i}: partial distances not ascending")
        parents = [km.Survivor(key[0], symbols) for key, symbols in best]
    return faults


def reconstruction_error(columns, qr):
    """Largest column error of Q R against H, relative to the largest column norm"""
    largest = math.sqrt(max(sum(i * i + q * q for i, q in column) for column in columns))
    scale = 2 ** qr.exponent / 256
    worst = 0.0
    for j in range(4):
        h = columns[qr.perm[j]]
        error = 0.0
        for a in range(4):
            real = 0.0
            imag = 0.0
            for k in range(j + 1):
                r = (qr.r_diag[j], 0) if k == j else qr.r_off[km.OFF_DIAGONAL_PAIRS.index((k, j))]
                q = qr.q[k][a]
                real += (q[0] * r[0] - q[1] * r[1]) * scale
                imag += (q[0] * r[1] + q[1] * r[0]) * scale
            error += (h[a][0] - real) ** 2 + (h[a][1] - imag) ** 2
        worst = max(worst, math.sqrt(error))
    return worst / largest if largest else worst


def round_trip_faults(rng, count=200):
    faults = []
    for _ in range(count):
        y = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
        rx = km.RxWord(y, rng.randrange(4096), rng.randrange(16), rng.randrange(16))
        word = km.pack_rx_word(rx)
        if km.unpack_rx_word(word) != rx or word >> km.RX_W:
            faults.append(("rx", rx))

        ch = km.ChWord(y, rng.randrange(4096), rng.randrange(4), bool(rng.randrange(2)), bool(rng.randrange(2)))
        word = km.pack_ch_word(ch)
        if km.unpack_ch_word(word) != ch or word >> km.CH_W:
            faults.append(("ch", ch))

        out = km.LlrWord([rng.randint(-32, 31) for _ in range(24)], rng.randrange(4096), rng.randrange(16))
        word = km.pack_llr_word(out)
        if km.unpack_llr_word(word) != out or word >> km.LLR_WORD_W:
            faults.append(("llr", out))

        qr = gen_cases.random_qr(rng)
        word = km.pack_qr_word(qr)
        if km.unpack_qr_word(word) != qr or word >> km.QR_W:
            faults.append(("qr", qr))
    return faults


# ============================================================================
# Detection
# ============================================================================

class NoiseFreeDetection(unittest.TestCase):

    def test_recovery_rate(self):
        rate = recovery_rate(noise_free_trial)
        print(f"\nnoise-free recovery {rate:.1%} of {RECOVERY_TRIALS}", file=sys.stderr)
        self.assertGreaterEqual(rate, RECOVERY_GOAL)

    def test_recovery_check_rejects_flipped_llrs(self):
        def flipped(columns, symbols, y):
            decision, llrs = noise_free_trial(columns, symbols, y)
            return decision, [-value for value in llrs]
        self.assertLess(recovery_rate(flipped, trials=50), RECOVERY_GOAL)

    def test_recovery_check_rejects_wrong_order(self):
        def unsorted(columns, symbols, y):
            qr = km.sorted_qr(columns)
            qr.perm = qr.perm[::-1]
            zr, rr = km.real_model(qr, y)
            survivors = km.kbest_search(zr, rr)
            return km.hard_decision(qr, survivors), km.form_llrs(survivors, qr.perm, 0, 0, 31)
        self.assertLess(recovery_rate(unsorted, trials=50), RECOVERY_GOAL)


class Search(unittest.TestCase):

    def search_inputs(self, seed, count):
        rng = random.Random(seed)
        for _ in range(count):
            columns = gen_cases.random_columns(rng, 40)
            y = gen_cases.received(rng, columns, gen_cases.random_symbols(rng), rng.choice((0, 5, 20, 80)))
            yield km.real_model(km.sorted_qr(columns), y)

    def test_survivors_are_k_smallest(self):
        for k in (4, 8, 16):
            for zr, rr in self.search_inputs(k, 40):
                layers = []
                km.kbest_search(zr, rr, k, layers)
                self.assertEqual(survivor_faults(zr, rr, k, layers), [])
                self.assertEqual(len(layers[0]), min(k, 8))

    def test_survivor_check_rejects_flipped_sort(self):
        zr, rr = next(self.search_inputs(3, 1))
        layers = []
        km.kbest_search(zr, rr, 8, layers)
        layers[3] = layers[3][::-1]
        self.assertNotEqual(survivor_faults(zr, rr, 8, layers), [])

    def test_survivor_check_rejects_dropped_best(self):
        zr, rr = next(self.search_inputs(4, 1))
        layers = []
        km.kbest_search(zr, rr, 8, layers)
        layers[5] = layers[5][1:] + [layers[5][-1]]
        self.assertNotEqual(survivor_faults(zr, rr, 8, layers), [])

    def test_ties_follow_parent_rank_then_symbol(self):
        zr = [0] * 8
        rr = [[0] * 8 for _ in range(8)]
        survivors = km.kbest_search(zr, rr, 8)
        self.assertEqual([s.symbols for s in survivors], [[m] + [0] * 7 for m in range(8)])
        self.assertTrue(all(s.pd == 0 for s in survivors))

    def test_partial_distance_saturates(self):
        zr = [8191] * 8
        rr = [[0] * 8 for _ in range(8)]
        for i in range(8):
            rr[i][i] = 4095
        survivors = km.kbest_search(zr, rr, 8)
        self.assertTrue(all(s.pd <= km.PD_MAX for s in survivors))
        self.assertEqual(survivors[-1].pd, km.PD_MAX)


class Llrs(unittest.TestCase):

    def test_clip_without_counter_hypothesis(self):
        survivors = [km.Survivor(10 * n, [7] * 8) for n in range(8)]
        for clip in (0, 1, 17, 31):
            llrs = km.form_llrs(survivors, [0, 1, 2, 3], 0, 0, clip)
            gray_bits = km.gray(7)
            expected = [clip if (gray_bits >> (b % 3)) & 1 == 0 else -clip for b in range(6)]
            self.assertEqual(llrs, expected * 4)

    def test_scaling_and_clamp(self):
        survivors = [km.Survivor(100, [0] * 8), km.Survivor(140, [1] + [0] * 7)]
        llrs = km.form_llrs(survivors, [0, 1, 2, 3], 1, 3, 31)
        self.assertEqual(llrs[0], 20)
        llrs = km.form_llrs(survivors, [0, 1, 2, 3], 3, 0, 31)
        self.assertEqual(llrs[0], 31)
        llrs = km.form_llrs(survivors[::-1], [0, 1, 2, 3], 0, 5, 31)
        self.assertEqual(llrs[0], 1)

    def test_negative_difference_floors(self):
        survivors = [km.Survivor(3, [1] + [0] * 7), km.Survivor(4, [0] * 8)]
        self.assertEqual(km.form_llrs(survivors, [0, 1, 2, 3], 0, 1, 31)[0], -1)

    def test_llr_index_follows_column_order(self):
        survivors = [km.Survivor(0, [0, 0, 0, 0, 0, 0, 3, 0])]
        llrs = km.form_llrs(survivors, [2, 0, 3, 1], 0, 0, 5)
        self.assertEqual(llrs[6 * 1 + 1], -5)
        self.assertEqual(sum(1 for value in llrs if value < 0), 1)


# ============================================================================
# Sorted QR
# ============================================================================

class SortedQr(unittest.TestCase):

    def test_reconstruction(self):
        rng = random.Random(7)
        for limit in (60, 255, 1023, 2047):
            for _ in range(100):
                columns = gen_cases.uniform_columns(rng, limit)
                error = reconstruction_error(columns, km.sorted_qr(columns))
                self.assertLess(error, RECONSTRUCTION_LIMIT)

    def test_reconstruction_check_rejects_bad_word(self):
        rng = random.Random(8)
        columns = gen_cases.uniform_columns(rng, 500)
        qr = km.sorted_qr(columns)
        qr.r_off[2] = (qr.r_off[2][0] + 40, qr.r_off[2][1])
        self.assertGreater(reconstruction_error(columns, qr), RECONSTRUCTION_LIMIT)
        qr = km.sorted_qr(columns)
        qr.perm = [qr.perm[1], qr.perm[0], qr.perm[2], qr.perm[3]]
        self.assertGreater(reconstruction_error(columns, qr), RECONSTRUCTION_LIMIT)

    def test_order_and_exponent(self):
        rng = random.Random(9)
        for limit in (30, 100, 400, 700, 1500, 2047):
            columns = gen_cases.uniform_columns(rng, limit)
            qr = km.sorted_qr(columns)
            norms = [sum(i * i + q * q for i, q in column) for column in columns]
            self.assertEqual([norms[c] for c in qr.perm], sorted(norms))
            self.assertLess(math.isqrt(max(norms)) >> qr.exponent, 1024)
            self.assertIn(qr.exponent, range(4))

    def test_equal_norms_keep_column_index(self):
        column = [(3, 4), (0, 0), (0, 0), (0, 0)]
        qr = km.sorted_qr([column, column, column, column])
        self.assertEqual(qr.perm, [0, 1, 2, 3])

    def test_zero_matrix(self):
        qr = km.sorted_qr([[(0, 0)] * 4] * 4)
        self.assertEqual(km.pack_qr_word(qr), 0b11100100 << km.QR_PERM_LSB)

    def test_extremes_fit_fields(self):
        for value in ((2047, 2047), (-2048, -2048), (-2048, 2047)):
            word = km.qr_word_from_columns([[value] * 4] * 4)
            qr = km.unpack_qr_word(word)
            self.assertEqual(qr.exponent, 3)


# ============================================================================
# Words
# ============================================================================

class Words(unittest.TestCase):

    def test_round_trips(self):
        self.assertEqual(round_trip_faults(random.Random(11)), [])

    def test_round_trip_check_rejects_bad_packer(self):
        original = km.put_field
        km.put_field = lambda value, lsb, width: km.to_unsigned(value, width - 1) << lsb
        try:
            self.assertNotEqual(round_trip_faults(random.Random(12), 20), [])
        finally:
            km.put_field = original

    def test_field_positions(self):
        rx = km.RxWord([(0, 0), (0, 0), (0, 0), (0, -1)], 0xABC, 0x5, 0x9)
        self.assertEqual(km.pack_rx_word(rx), (0xFFF << 84) | (0xABC << 96) | (0x5 << 108) | (0x9 << 112))
        ch = km.ChWord([(1, 0)] + [(0, 0)] * 3, 7, 2, True, False)
        self.assertEqual(km.pack_ch_word(ch), 1 | (7 << 96) | (2 << 108) | (1 << 110))
        out = km.LlrWord([0] * 23 + [-1], 0x123, 0xE)
        self.assertEqual(km.pack_llr_word(out), (0x3F << 138) | (0x123 << 144) | (0xE << 156))

    def test_qr_field_positions(self):
        q = [[(0, 0)] * 4 for _ in range(4)]
        q[3][3] = (0, -1)
        qr = km.QrWord(q, [0, 0, 0, 0xFFF], [(0, 0)] * 5 + [(-1, 0)], 3, [3, 2, 1, 0])
        word = km.pack_qr_word(qr)
        expected = ((0x3FF << 310) | (0xFFF << 356) | (0x7FF << 478) | (3 << 500)
                    | (0b00011011 << 504))
        self.assertEqual(word, expected)

    def test_out_of_range_rejected(self):
        with self.assertRaises(ValueError):
            km.pack_rx_word(km.RxWord([(2048, 0)] + [(0, 0)] * 3, 0))
        with self.assertRaises(ValueError):
            km.pack_llr_word(km.LlrWord([32] + [0] * 23, 0, 0))


# ============================================================================
# Top ordering model
# ============================================================================

def beats(columns, subcarrier, first=True, last=True):
    words = []
    for column in range(4):
        words.append(km.pack_ch_word(km.ChWord(columns[column], subcarrier, column,
                                               first and column == 0, last and column == 3)))
    return words


class Ordering(unittest.TestCase):

    def setUp(self):
        rng = random.Random(13)
        self.old = gen_cases.random_columns(rng, 40)
        self.new = gen_cases.random_columns(rng, 40)
        self.y = gen_cases.received(rng, self.old, gen_cases.random_symbols(rng), 0)
        self.vector = gen_cases.rx_word(self.y, 5, 1, 3)

    def test_vector_uses_word_of_its_turn(self):
        top = km.Subsystem()
        for word in beats(self.old, 5):
            top.channel_beat(word)
        before = top.vector(self.vector)
        for word in beats(self.new, 5):
            top.channel_beat(word)
        after = top.vector(self.vector)
        self.assertEqual(before, km.detect(km.qr_word_from_columns(self.old), self.vector))
        self.assertEqual(after, km.detect(km.qr_word_from_columns(self.new), self.vector))
        self.assertNotEqual(before, after)
        self.assertEqual(top.counters.matrices, 2)

    def test_no_vector_inside_open_set(self):
        top = km.Subsystem()
        for word in beats(self.old, 5, last=False):
            top.channel_beat(word)
        with self.assertRaises(RuntimeError):
            top.vector(self.vector)

    def test_never_written_is_undefined(self):
        self.assertIsNone(km.Subsystem().vector(self.vector))

    def test_malformed_sets(self):
        top = km.Subsystem()
        old_words = beats(self.old, 5)
        new_words = beats(self.new, 5)
        for word in old_words:
            top.channel_beat(word)

        # column 2 after column 0, then a last mark on column 2 of a new matrix
        top.channel_beat(new_words[0])
        top.channel_beat(new_words[2])
        for column in range(3):
            top.channel_beat(km.pack_ch_word(km.ChWord(self.new[column], 5, column, False, column == 2)))
        self.assertFalse(top.set_open)
        self.assertEqual(top.counters.column_errors, 1)
        self.assertEqual(top.counters.partial_matrices, 1)
        self.assertEqual(top.vector(self.vector), km.detect(km.qr_word_from_columns(self.old), self.vector))

        # unmarked opening beat and a second first mark
        unmarked = beats(self.new, 5, first=False, last=False)
        for word in unmarked + beats(self.new, 6):
            top.channel_beat(word)
        self.assertEqual(top.counters.mark_errors, 2)
        self.assertEqual(top.counters.errcnt(), 0x00010102)
        self.assertEqual(top.vector(self.vector), km.detect(km.qr_word_from_columns(self.new), self.vector))

    def test_reset_inside_set(self):
        top = km.Subsystem()
        for word in beats(self.old, 5):
            top.channel_beat(word)
        for word in beats(self.new, 5, last=False):
            top.channel_beat(word)
        top.core_reset()
        self.assertFalse(top.set_open)
        self.assertIsNone(top.vector(self.vector))
        for word in beats(self.new, 5):
            top.channel_beat(word)
        self.assertIsNotNone(top.vector(self.vector))

    def test_error_counters_saturate(self):
        top = km.Subsystem()
        stray = km.pack_ch_word(km.ChWord(self.old[1], 5, 1, True, False))
        for _ in range(300):
            top.channel_beat(stray)
        self.assertEqual(top.counters.column_errors, 255)


# ============================================================================
# Generated files
# ============================================================================

class CaseFiles(unittest.TestCase):

    def test_committed_cases_are_current(self):
        cases = os.path.join(REPOSITORY, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "gen_cases.py"), "--out", scratch],
                           check=True, capture_output=True)
            generated = sorted(name for name in os.listdir(scratch) if name.endswith(".hex"))
            committed = sorted(name for name in os.listdir(cases) if name.endswith(".hex"))
            self.assertEqual(generated, committed)
            match, mismatch, errors = filecmp.cmpfiles(scratch, cases, generated, shallow=False)
            self.assertEqual(mismatch + errors, [])

    def test_run_cases_replay(self):
        cases = os.path.join(REPOSITORY, "tests", "cases")
        k = gen_cases.package_k()
        for name in sorted(os.listdir(cases)):
            if not name.endswith("_stim.hex"):
                continue
            run = name[:-len("_stim.hex")]
            with open(os.path.join(cases, name)) as source:
                lines = [int(line, 16) for line in source]
            with open(os.path.join(cases, run + "_llr.hex")) as source:
                llrs = [int(line, 16) for line in source]
            with open(os.path.join(cases, run + "_count.hex")) as source:
                counts = [int(line, 16) for line in source]
            self.assertEqual(lines[-1] >> km.KIND_LSB, km.KIND_END, run)
            expected, counters = km.replay(lines, k)
            self.assertEqual(expected, llrs, run)
            self.assertNotIn(None, expected, run)
            self.assertEqual([counters.errcnt(), counters.vectors, counters.llr_words, counters.matrices],
                             counts, run)

    def test_qr_cases_check_out(self):
        path = os.path.join(REPOSITORY, "tests", "cases", "qr_unit.hex")
        with open(path) as source:
            words = [int(line, 16) for line in source]
        self.assertEqual(len(words), 400)
        for index in range(0, len(words), 2):
            columns = [km.unpack_samples(words[index] >> (96 * c)) for c in range(4)]
            self.assertEqual(km.qr_word_from_columns(columns), words[index + 1])

    def test_unit_cases_check_out(self):
        path = os.path.join(REPOSITORY, "tests", "cases", "engine_unit.hex")
        with open(path) as source:
            words = [int(line, 16) for line in source]
        k = gen_cases.package_k()
        for index in range(0, len(words), 3):
            rx = words[index + 1] & ((1 << km.RX_W) - 1)
            clip = (words[index + 1] >> 116) & 0x1F
            self.assertEqual(km.detect(words[index], rx, clip, k), words[index + 2])


if __name__ == "__main__":
    unittest.main()
