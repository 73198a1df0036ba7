#!/usr/bin/env python3
# ============================================================================
# make_bump_sources.py : writes the top's bump feed points for sign-off
# ============================================================================

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
FIRST_BUMP = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}
ALONG_OFFSETS = (-6.0, 0.0, 6.0)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    straps = {"VDD": [], "VSS": []}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        net = re.match(r"\s*-\s+(\S+)", entry)
        if not net or net.group(1) not in straps:
            continue
        for width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", entry):
            x = int(x0) / scale
            half = int(width) / scale / 2
            top = int(y0 if y1 == "*" else y1) / scale
            straps[net.group(1)].append((x - half, x + half, min(int(y0) / scale, top), max(int(y0) / scale, top)))
    return outline, straps


def inside(outline, x, y):
    crossings = 0
    for index, (x0, y0) in enumerate(outline):
        x1, y1 = outline[(index + 1) % len(outline)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def main():
    parser = argparse.ArgumentParser(description="bump feed points on the M9 straps under each pad")
    parser.add_argument("--def", dest="def_path", default="build/kbd_top/pdn.def")
    parser.add_argument("--out", default="signoff/kbd_top_bumps.toml")
    parser.add_argument("--vsrc", nargs=2, metavar=("NET", "FILE"),
                        help="also write the net's points as a source file for the flow's own estimate")
    args = parser.parse_args()

    outline, straps = read_def(args.def_path)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    half_pad = PAD_SIZE / 2
    lines = [
        "# " + "-" * 76,
        "# kbd_top_bumps.toml : bump feed points, written by make_bump_sources.py",
        "# " + "-" * 76,
        "",
        "# Generated from the pdn stage's DEF by scripts/make_bump_sources.py. Each",
        f"# bump of a rail stands every {BUMP_PITCH:g} um and feeds every M9 strap of its rail",
        f"# that lies wholly under its {PAD_SIZE:g} um pad, at {len(ALONG_OFFSETS)} points along each strap.",
        "",
        "[power]",
    ]
    counts = {}
    for net, (first_x, first_y) in FIRST_BUMP.items():
        points = []
        bumps = 0
        x = first_x
        while x + half_pad <= width:
            y = first_y
            while y + half_pad <= height:
                corners = [(x + dx, y + dy) for dx in (-half_pad, half_pad) for dy in (-half_pad, half_pad)]
                if all(inside(outline, cx, cy) for cx, cy in corners):
                    under = [strap for strap in straps[net]
                             if x - half_pad <= strap[0] and strap[1] <= x + half_pad
                             and strap[2] <= y - half_pad and y + half_pad <= strap[3]]
                    for x0, x1, _, _ in sorted(under):
                        for along in ALONG_OFFSETS:
                            points.append(f'["M9", {(x0 + x1) / 2:.3f}, {y + along:.3f}]')
                    if under:
                        bumps += 1
                y += BUMP_PITCH
            x += BUMP_PITCH
        if not bumps:
            print(f"make_bump_sources: no {net} bump lands on an M9 strap of {args.def_path}")
            return 1
        counts[net] = bumps
        if args.vsrc and args.vsrc[0] == net:
            volts = 0.7 if net == "VDD" else 0.0
            with open(args.vsrc[1], "w") as handle:
                for point in points:
                    _, px, py = point.strip("[]").split(", ")
                    handle.write(f"{px}, {py}, 2.0, {volts}\n")
        lines.append(f"sources.{net} = [")
        lines += [f"    {point}," for point in points]
        lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("make_bump_sources: " + ", ".join(f"{net} {count} bumps" for net, count in counts.items()) + f" -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
