#!/usr/bin/env python3
# ============================================================================
# make_tie_sources.py : writes the engine's feed points at the top's ties
# ============================================================================

import argparse
import re
import sys

# Heights of the top's M6 ties above the engine origin, as the top's grid
# prints them: one every 4.32 um, VDD from 1.08 um and VSS from 3.24 um
TIE_PITCH = 4.32
FIRST_TIE = {"VDD": 1.08, "VSS": 3.24}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    height = (int(die.group(4)) - int(die.group(2))) / scale
    straps = {"VDD": [], "VSS": []}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        net = re.match(r"\s*-\s+(\S+)", entry)
        if not net or net.group(1) not in straps:
            continue
        for x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) M5 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry):
            if x1 not in ("*", x0):
                continue
            top = int(y0 if y1 == "*" else y1) / scale
            bottom = int(y0) / scale
            straps[net.group(1)].append((int(x0) / scale, min(bottom, top), max(bottom, top)))
    return height, straps


def main():
    parser = argparse.ArgumentParser(description="engine feed points where the top's M6 ties cross its M5 straps")
    parser.add_argument("--def", dest="def_path", default="build/kbd_engine/pdn.def")
    parser.add_argument("--out", default="signoff/kbd_engine_ties.toml")
    args = parser.parse_args()

    height, straps = read_def(args.def_path)
    lines = [
        "# " + "-" * 76,
        "# kbd_engine_ties.toml : engine feed points, written by make_tie_sources.py",
        "# " + "-" * 76,
        "",
        "# Generated from the engine's pdn stage DEF by scripts/make_tie_sources.py.",
        "# The engine is fed only where the top's M6 ties cross its M5 straps, one",
        f"# tie every {TIE_PITCH:g} um on each rail.",
        "",
        "[power]",
    ]
    counts = {}
    for net, first in FIRST_TIE.items():
        full = [strap for strap in straps[net] if strap[2] - strap[1] > height / 2]
        if not full:
            print(f"make_tie_sources: no full-height {net} strap on M5 in {args.def_path}")
            return 1
        points = []
        y = first
        while y < height:
            for x, bottom, top in sorted(full):
                if bottom <= y <= top:
                    points.append(f'["M5", {x:.3f}, {y:.3f}]')
            y += TIE_PITCH
        counts[net] = (len(full), len(points))
        lines.append(f"sources.{net} = [")
        lines += [f"    {point}," for point in points]
        lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_tie_sources: " + ", ".join(f"{net} {straps_} straps, {points} points"
                                           for net, (straps_, points) in counts.items()) + f" -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
