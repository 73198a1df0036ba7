#!/usr/bin/env python3
# ============================================================================
# engine_budgets.py : engine port budgets, pin order and flat slack
# ============================================================================

import argparse
import os
import re
import sys

MODES_CORNERS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
ENGINES = [f"u_eng_{index}" for index in range(8)]


# ============================================================================
# Readers
# ============================================================================

def read_pin_order(path):
    groups = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
            if bus:
                name, low, high = bus.group(1), int(bus.group(2)), int(bus.group(3))
                groups.append((name, [f"{name}[{bit}]" for bit in range(low, high + 1)]))
            else:
                groups.append((line, [line]))
    return groups


def read_engine_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", text, re.M | re.S):
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", body)
        if layer and rect:
            pins[name] = (layer.group(1), tuple(float(value) for value in rect.groups()))
    return (float(size.group(1)), float(size.group(2))), pins


def read_budgets(path):
    """Largest input and output delay of each port in a written SDC, in ps."""
    with open(path) as handle:
        text = handle.read()
    period = re.search(r"create_clock -name clk -period ([\d.]+)", text)
    budgets = {}
    for kind, value, ports in re.findall(
            r"set_(input|output)_delay ([\d.]+) [^\n]*?-max[^\n]*\[get_ports \{([^}]+)\}\]", text):
        for port in ports.split():
            key = (port, kind)
            budgets[key] = max(budgets.get(key, 0.0), float(value))
    return float(period.group(1)) if period else None, budgets


def read_placements(def_path):
    placements = {}
    with open(def_path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and re.match(r"\s*- u_eng_\d ", line):
                words = line.split()
                placed = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    placements[words[1]] = (int(placed.group(1)) / 1000.0, int(placed.group(2)) / 1000.0, placed.group(3))
    return placements


def read_group_slack(flat_dir):
    """Worst setup and hold slack of each engine group over the flat sessions."""
    worst = {}
    sessions = []
    for session in MODES_CORNERS:
        path = os.path.join(flat_dir, session, "group_slack.rpt")
        if not os.path.isfile(path):
            continue
        sessions.append(session)
        with open(path) as handle:
            for line in handle.readlines()[1:]:
                words = line.split()
                if len(words) != 6:
                    continue
                engine, group, _, _, setup, hold = words
                for kind, value in (("setup", setup), ("hold", hold)):
                    if value == "n/a":
                        continue
                    key = (engine, group, kind)
                    if key not in worst or float(value) < worst[key][0]:
                        worst[key] = (float(value), session)
    return sessions, worst


# ============================================================================
# Tables
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the engine's port budgets and pin order.")
    parser.add_argument("--pin-order", default="flow/kbd_engine/pin_order.txt")
    parser.add_argument("--lef", default="build/kbd_engine/views/kbd_engine.lef")
    parser.add_argument("--sdc", default="build/kbd_engine/modes/kbd_engine.func.sdc",
                        help="the engine's constraints in func, as written for the hand-off")
    parser.add_argument("--top-def", default="build/kbd_top/final.def")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat timing sessions")
    parser.add_argument("--engine-run", required=True, help="name of the engine run, for the text")
    parser.add_argument("--top-run", required=True, help="name of the top run, for the text")
    parser.add_argument("--out", default="doc/engine_budgets.rst")
    parser.add_argument("--track-offset", type=float, default=0.012)
    parser.add_argument("--track-pitch", type=float, default=0.048)
    args = parser.parse_args()

    if not args.engine_run.strip() or not args.top_run.strip():
        print("engine_budgets: FAIL, name the engine and top runs")
        return 1
    for path in (args.pin_order, args.lef, args.sdc, args.top_def):
        if not os.path.isfile(path):
            print(f"engine_budgets: FAIL, cannot read {path}")
            return 1
    groups = read_pin_order(args.pin_order)
    (width, height), pins = read_engine_lef(args.lef)
    period, budgets = read_budgets(args.sdc)
    placements = read_placements(args.top_def)
    sessions, worst = read_group_slack(args.flat)
    failures = []
    if len(sessions) != len(MODES_CORNERS):
        failures.append(f"flat sessions found: {sessions or 'none'} in {args.flat}")
    if sorted(placements) != ENGINES:
        failures.append(f"engines placed in the top: {sorted(placements)}")

    # Pin order, sides and budgets
    rows = []
    order = 0
    for name, members in groups:
        missing = [pin for pin in members if pin not in pins]
        if missing:
            failures.append(f"pin {missing[0]} of {name} is not in {args.lef}")
            continue
        layers = sorted({pins[pin][0] for pin in members})
        centres = [(pins[pin][1][1] + pins[pin][1][3]) / 2.0 for pin in members]
        tracks = [round((y - args.track_offset) / args.track_pitch) for y in centres]
        east = all(abs(pins[pin][1][2] - width) < 1e-3 for pin in members)
        if not east:
            failures.append(f"group {name} is not on the east edge")
        inputs = [budgets[(pin, "input")] for pin in members if (pin, "input") in budgets]
        outputs = [budgets[(pin, "output")] for pin in members if (pin, "output") in budgets]
        rows.append([
            f"{order + 1}" if len(members) == 1 else f"{order + 1}-{order + len(members)}",
            f"``{name}``", len(members),
            f"{max(inputs):.1f}" if inputs else "",
            f"{max(outputs):.1f}" if outputs else "",
            ", ".join(layers),
            f"{tracks[0]}" if len(tracks) == 1 else f"{tracks[0]}-{tracks[-1]}",
            f"{centres[0]:.3f}" if len(centres) == 1 else f"{centres[0]:.3f}-{centres[-1]:.3f}",
        ])
        order += len(members)

    # Flat slack of each group in each placed engine
    slack_rows = {"setup": [], "hold": []}
    for kind in slack_rows:
        for name, members in groups:
            row = [f"``{name}``"]
            for engine in ENGINES:
                value = worst.get((engine, name, kind))
                row.append(f"{value[0]:.1f}" if value else "n/a")
            slack_rows[kind].append(row)
    lowest = {kind: min(((value[0], engine, group) for (engine, group, each), value in worst.items() if each == kind),
                        default=None) for kind in ("setup", "hold")}

    placement_rows = []
    for engine in ENGINES:
        if engine not in placements:
            continue
        x, y, orient = placements[engine]
        mirrored = orient in ("FN", "MY")
        edge = x if mirrored else x + width
        placement_rows.append([f"``{engine}``", "MY" if mirrored else "R0", f"{x:.3f}", f"{y:.3f}",
                               "west" if mirrored else "east", f"{edge:.3f}"])

    engine_columns = [engine.replace("u_eng_", "") for engine in ENGINES]
    text = f""".. ============================================================================
.. engine_budgets.rst : engine port budgets, pin order and flat slack
.. ============================================================================

.. Generated by scripts/engine_budgets.py from {args.pin_order}, the engine's
.. abstract and func constraints ({args.engine_run}) and flat timing ({args.top_run}).
.. Do not edit. Rerun it after the final flat timing.

#####################################
Engine Port Budgets and Pin Order
#####################################

==================
1 Pin Order
==================

Every engine pin lies on one edge on one layer, in the order of ``{args.pin_order}`` from south to north. The edge is the east edge in R0 and the west edge in MY, and a pin keeps its height and its track in both orientations, because MY mirrors the engine about its vertical axis and every engine origin stands on the track grid. Track n lies {args.track_offset:.3f} + {args.track_pitch:.3f} n um above the engine's origin. The budgets are the input and output delays outside the engine in func, in ps, against a period of {period:.1f} ps. The following table gives each group of the {args.engine_run} abstract.

{table(["Order", "Group", "Pins", "Input delay", "Output delay", "Layer", "Tracks", "Height (um)"], rows)}

The engines are placed in the top as given in the following table ({args.top_run}). The pin edge is the x of the engine's pins in the top.

{table(["Engine", "Orientation", "Origin x (um)", "Origin y (um)", "Pin edge", "Pin edge x (um)"], placement_rows)}

==================
2 Flat Slack
==================

The worst setup slack of the paths through each group, in ps, in each placed engine, is given in the following table. It is the lowest over the flat timing sessions {", ".join(sessions)} of {args.top_run} with {args.engine_run}, and n/a marks a group with no timed path through it.

{table(["Group"] + engine_columns, slack_rows["setup"])}

The worst hold slack over the same sessions is given in the following table.

{table(["Group"] + engine_columns, slack_rows["hold"])}
"""
    for kind, value in lowest.items():
        if value:
            text += f"\nThe lowest {kind} slack across the engines' edges is {value[0]:.1f} ps, at ``{value[2]}`` of ``{value[1]}``.\n"

    with open(args.out, "w") as handle:
        handle.write(text)
    for item in failures:
        print(f"FAIL {item}")
    print(f"engine_budgets: {'FAIL' if failures else 'PASS'}, {len(rows)} groups written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
