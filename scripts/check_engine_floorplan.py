#!/usr/bin/env python3
# ============================================================================
# check_engine_floorplan.py : engine layout against its floorplan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
PIN_LAYERS = {"M4", "M5"}
TOP_LAYER = 5


# ============================================================================
# LEF and DEF reading
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / scale for value in die.groups()]

    # The core is the box around the rows, the strips and the macros, since
    # rows are cut at both.
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    row_height = 270
    boxes = [(int(x), int(y), int(x) + int(n) * int(step), int(y) + row_height) for x, y, n, step in rows]
    boxes += [tuple(int(value) for value in box)
              for box in re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)]
    design["core_boxes"] = boxes

    components = []
    for entry in def_statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components.append({
            "name": words[1].replace("\\", ""),
            "master": words[2],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components

    pins = []
    for entry in def_statements(text, "PINS"):
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            pins.append({"name": entry.split()[1], "supply": True, "layer": layers})
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins.append({
            "name": entry.split()[1].replace("\\", ""),
            "supply": False,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        })
    design["pins"] = pins

    design["blockages"] = [
        tuple(int(value) / scale for value in box)
        for box in re.findall(r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    ]

    nets = {}
    for entry in def_statements(text, "NETS"):
        name = entry.split()[1].replace("\\", "")
        head = entry.split("+")[0]
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name + " layers"] = set(re.findall(r"\b(?:ROUTED|NEW) (M\d+)", entry))
    design["nets"] = nets
    return design


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed += 1


def read_pin_order(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
            if bus:
                names += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
            else:
                names.append(line)
    return names


def core_box(design, sizes):
    scale = design["units"]
    boxes = [tuple(value / scale for value in box) for box in design["core_boxes"]]
    for component in design["components"]:
        if component["master"].startswith("fakeram"):
            width, height = sizes[component["master"]]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_utilization(design, sizes, report, lowest, highest):
    left, bottom, right, top = core_box(design, sizes)
    core = (right - left) * (top - bottom)
    used = 0.0
    for component in design["components"]:
        if FILL.match(component["master"]):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    share = used / core
    report.result("utilization", lowest <= share <= highest,
                  f"{100 * share:.1f}% of a {right - left:.2f} x {top - bottom:.2f} um core, "
                  f"bounds {100 * lowest:.0f}% to {100 * highest:.0f}%")


def check_keepouts(design, sizes, report):
    inside = []
    for component in design["components"]:
        master = component["master"]
        if component["x"] is None or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        cx = component["x"] + width / 2
        cy = component["y"] + height / 2
        for x0, y0, x1, y1 in design["blockages"]:
            if x0 < cx < x1 and y0 < cy < y1:
                inside.append(component["name"])
    report.result("keepouts", len(design["blockages"]) == 2 and not inside,
                  f"{len(design['blockages'])} strips, {len(inside)} cells inside"
                  + (f", first {inside[0]}" if inside else ""))


def check_pins(design, order_file, report):
    east = design["die"][2]
    signal = [pin for pin in design["pins"] if not pin["supply"]]
    off_edge = [pin["name"] for pin in signal if pin["x"] is None or abs(pin["x"] - east) > 0.1]
    report.result("pin_side", not off_edge,
                  f"{len(signal) - len(off_edge)} of {len(signal)} signal pins on the east edge"
                  + (f", first off it {off_edge[0]}" if off_edge else ""))

    wrong_layer = [pin["name"] for pin in signal if pin["layer"] not in PIN_LAYERS]
    supply_layers = {layer for pin in design["pins"] if pin["supply"] for layer in pin["layer"]}
    report.result("pin_layers", not wrong_layer and supply_layers <= {"M5"},
                  f"signal pins on {sorted({pin['layer'] for pin in signal})}, "
                  f"supply pins on {sorted(supply_layers)}")

    expected = read_pin_order(order_file)
    placed = [pin["name"] for pin in sorted(signal, key=lambda pin: (pin["y"] or 0.0))]
    mismatch = next((index for index, (a, b) in enumerate(zip(expected, placed)) if a != b), None)
    same = mismatch is None and len(expected) == len(placed)
    report.result("pin_order", same,
                  f"{len(placed)} pins south to north against {len(expected)} in {os.path.basename(order_file)}"
                  + ("" if same else f", first difference at {mismatch}: "
                     f"{expected[mismatch] if mismatch is not None and mismatch < len(expected) else '-'} "
                     f"against {placed[mismatch] if mismatch is not None and mismatch < len(placed) else '-'}"))


def check_macros(design, sizes, report):
    left, bottom, right, top = core_box(design, sizes)
    problems = []
    pairs = {}
    for component in design["components"]:
        master = component["master"]
        if master == "fakeram_256x128":
            match = re.search(r"g_pair\[(\d)\]\.u_pair\.u_bank(\d)", component["name"])
            if not match:
                problems.append(f"{component['name']} names no pair")
                continue
            pair, bank = int(match.group(1)), int(match.group(2))
            want = "FN" if bank == 0 else "N"
            if component["orient"] != want:
                problems.append(f"{component['name']} is {component['orient']}, not {want}")
            pairs.setdefault(pair, {})[bank] = component
        elif master == "fakeram_256x64":
            width, _ = sizes[master]
            if component["orient"] != "N":
                problems.append(f"{component['name']} is {component['orient']}, not N")
            if right - (component["x"] + width) > 30.0:
                problems.append(f"{component['name']} stands over 30 um from the spine edge")
    for pair in range(4):
        if set(pairs.get(pair, {})) != {0, 1}:
            problems.append(f"pair {pair} is incomplete")
            continue
        west, east = pairs[pair][0], pairs[pair][1]
        width, _ = sizes["fakeram_256x128"]
        if not west["x"] + width < east["x"]:
            problems.append(f"pair {pair} has no pin channel")
        if pair < 3 and set(pairs.get(pair + 1, {})) == {0, 1} and not pairs[pair + 1][1]["x"] < west["x"]:
            problems.append(f"pair {pair + 1} does not stand west of pair {pair}")
    report.result("macros", not problems,
                  "8 store macros in 4 facing pairs and the candidate list by the spine edge"
                  if not problems else "; ".join(problems[:4]))


def check_chains(design, report, chain_count):
    loads = {}
    drivers = {}
    for name, pins in design["nets"].items():
        if name.endswith(" layers"):
            continue
        for inst, pin in pins:
            loads.setdefault(name, []).append((inst, pin))
            drivers[(inst, pin)] = name
    masters = {component["name"]: component["master"] for component in design["components"]}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}

    def next_hops(net, depth=0):
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI" and inst in scan_flops:
                found.append((inst, "SI"))
            elif depth < 64 and pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", masters.get(inst, "")):
                output = drivers.get((inst, "Y"))
                if output:
                    found += next_hops(output, depth + 1)
        return found

    chained = set()
    lengths = []
    problems = []
    for chain in range(chain_count):
        net = f"scan_in[{chain}]"
        length = 0
        while True:
            hops = [hop for hop in next_hops(net) if hop[1] == "SI" or hop[1] == f"scan_out[{chain}]"]
            flops = [hop for hop in hops if hop[1] == "SI"]
            if len(flops) > 1:
                problems.append(f"chain {chain} forks after {length} flops")
                break
            if not flops:
                if not any(hop[1] == f"scan_out[{chain}]" for hop in hops):
                    problems.append(f"chain {chain} ends after {length} flops without reaching scan_out[{chain}]")
                break
            flop = flops[0][0]
            if flop in chained:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            net = drivers.get((flop, "QN"))
        lengths.append(length)
    unchained = len(scan_flops - chained)
    if unchained:
        problems.append(f"{unchained} scan flops in no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    report.result("chains", not problems,
                  f"{chain_count} chains of {min(lengths)} to {max(lengths)} flops, "
                  f"{len(chained)} of {len(scan_flops)} scan flops" if not problems else "; ".join(problems[:4]))


def check_layers(design, report):
    high = sorted({layer for name, layers in design["nets"].items() if name.endswith(" layers")
                   for layer in layers if int(layer[1:]) > TOP_LAYER})
    routed = any(layers for name, layers in design["nets"].items() if name.endswith(" layers"))
    report.result("routing_layers", not high,
                  ("signal wiring on M1 to M5 only" if routed else "no signal wiring yet")
                  if not high else f"signal wiring on {high}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", default="flow/kbd_engine/pin_order.txt")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    # The outline is sized for 62% once the clock tree, hold buffers and
    # routing repair are in, so a placed design may lie some points lower.
    parser.add_argument("--util-min", type=float, default=0.54)
    parser.add_argument("--util-max", type=float, default=0.65)
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")) + \
        glob.glob(os.path.join(args.lef_dir, "fakeram_256x*.lef"))
    if not lefs:
        sys.exit(f"FAIL floorplan: no cell LEF in {args.lef_dir}")
    try:
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
    except (OSError, AttributeError, ValueError) as error:
        sys.exit(f"FAIL floorplan: {args.def_file} unreadable ({error})")

    report = Report()
    check_utilization(design, sizes, report, args.util_min, args.util_max)
    check_keepouts(design, sizes, report)
    check_pins(design, args.pin_order, report)
    check_macros(design, sizes, report)
    check_chains(design, report, args.chains)
    check_layers(design, report)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
