#!/usr/bin/env python3
# ============================================================================
# stress_cases.py : QR unit cases at the limits of the datapath widths
# ============================================================================
"""Writes QR unit cases in the layout of qr_unit.hex to the named file.

Expected words come from the reference model. The cases favour nearly
parallel columns, whose small residuals give a root of 1 and let later
columns grow, so that the widest intermediate values of the datapath are
reached. The run fails if any value exceeds the width that the RTL gives it.
"""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import kbd_model  # noqa: E402

# signed widths of v after steps 0..2, unsigned widths of n and rho bound
V_WIDTH = [18, 19, 20]
N_WIDTH = [34, 34, 36, 38]
RHO_WIDTH = 28


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def widest(columns):
    """Checks the intermediate widths of one matrix, returns the smallest root"""
    norms = [sum(i * i + q * q for i, q in c) for c in columns]
    perm = sorted(range(4), key=lambda c: (norms[c], c))
    v = [[(16 * i, 16 * q) for i, q in columns[perm[k]]] for k in range(4)]
    roots = []
    for k in range(4):
        n = sum(i * i + q * q for i, q in v[k])
        assert n < (1 << N_WIDTH[k]), f"n{k} = {n}"
        r = math.isqrt(n)
        roots.append(r)
        inverse = 0 if r == 0 else (1 << 30) // r
        q = [(round_shift(i * inverse, 22), round_shift(x * inverse, 22)) for i, x in v[k]]
        for j in range(k + 1, 4):
            rho_i = sum(q[a][0] * v[j][a][0] + q[a][1] * v[j][a][1] for a in range(4))
            rho_q = sum(q[a][0] * v[j][a][1] - q[a][1] * v[j][a][0] for a in range(4))
            assert fits(rho_i, RHO_WIDTH) and fits(rho_q, RHO_WIDTH), f"rho{k}{j}"
            for a in range(4):
                p_i = q[a][0] * rho_i - q[a][1] * rho_q
                p_q = q[a][0] * rho_q + q[a][1] * rho_i
                v[j][a] = (v[j][a][0] - round_shift(p_i, 16), v[j][a][1] - round_shift(p_q, 16))
                assert fits(v[j][a][0], V_WIDTH[k]) and fits(v[j][a][1], V_WIDTH[k]), f"v{j} after {k}"
    return min(roots[1:])


def clip(x):
    return max(-2048, min(2047, x))


def near_parallel(rng):
    scale = rng.choice([1, 2, 3, 4, 8])
    base = [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(4)]
    columns = [list(base), list(base), list(base)]
    for column in columns[1:]:
        a = rng.randrange(4)
        column[a] = (clip(column[a][0] + rng.choice([-1, 0, 1])), clip(column[a][1] + rng.choice([-1, 0, 1])))
    big = [(rng.choice([-2048, 2047, rng.randint(-2048, 2047)]), rng.randint(-2048, 2047)) for _ in range(4)]
    columns.append(big)
    rng.shuffle(columns)
    return columns


def random_matrix(rng):
    scale = rng.choice([1, 16, 256, 1024, 2048])
    return [[(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(4)] for _ in range(4)]


def extreme(rng):
    return [[(rng.choice([-2048, 2047]), rng.choice([-2048, 2047])) for _ in range(4)] for _ in range(4)]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: stress_cases.py OUTPUT COUNT SEED")
    output, count, seed = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
    rng = random.Random(seed)
    lines = []
    small_roots = 0
    while len(lines) < 2 * count:
        kind = rng.random()
        columns = near_parallel(rng) if kind < 0.6 else random_matrix(rng) if kind < 0.9 else extreme(rng)
        try:
            word = kbd_model.qr_word_from_columns(columns)
        except ValueError:
            continue
        if widest(columns) == 1:
            small_roots += 1
        matrix = 0
        for c in range(4):
            matrix |= kbd_model.pack_samples(columns[c]) << (96 * c)
        lines.append(f"{matrix:0128x}")
        lines.append(f"{word:0128x}")
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{count} cases, {small_roots} with a root of 1 after the first column")


if __name__ == "__main__":
    main()
