#!/usr/bin/env python3
# ============================================================================
# check_top_floorplan.py : holds the placed top to its floorplan
# ============================================================================

import argparse
import glob
import os
import re
import sys
import tomllib

NOTCH_WIDTH_SHARE = 0.30
NOTCH_HEIGHT_SHARE = 0.35
UTILIZATION_MAX = 62.0
CHANNEL_MAX = 12.0
CH_PIN_REACH = 30.0
ENGINES = [f"u_eng_{index}" for index in range(8)]
AHB_PORTS = re.compile(r"^(hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hresp|hrdata|hclk|hresetn)(\[|$)")
SOUTH_TEST_PORTS = re.compile(r"^(clk|rst_n|test_mode|scan_en|scan_in|scan_out)(\[|$)")
FILL_MASTERS = re.compile(r"^(FILLER|DECAP)")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# ============================================================================
# Readers
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    design = {"units": 1000.0, "die": [], "rows": [], "components": {}, "pins": {},
              "net_layers": set(), "special_shapes": []}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(x) / scale + int(count) * int(step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1].replace("\\", ""), words[2]
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if placed:
                status, x, y, orient = placed.groups()
                design["components"][name] = (master, int(x) / scale, int(y) / scale, orient, status)
            else:
                design["components"][name] = (master, None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if "+ USE POWER" in entry or "+ USE GROUND" in entry:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if layer and placed:
                design["pins"][name] = (layer.group(1), int(placed.group(2)) / scale, int(placed.group(3)) / scale)
            else:
                design["pins"][name] = (None, None, None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad)\b", section.group(1)):
            design["net_layers"].add(layer)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M\d+|Pad) (\d+) ([^\n]*)", section.group(1)):
            coords = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", rest)]
            design["special_shapes"].append((layer, int(width) / scale, coords))
    return design


def polygon_area(points):
    total = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of kbd_top")
    parser.add_argument("--engine-lef", default="build/kbd_engine/views/kbd_engine.lef")
    parser.add_argument("--limits", default="signoff/kbd_top.limits.toml")
    parser.add_argument("--setup", default="flow/kbd_top/setup.tcl")
    parser.add_argument("--level", default="kbd_top")
    args = parser.parse_args()

    if args.level != "kbd_top":
        print(f"check_top_floorplan: level {args.level} is not the top")
        return 1
    for path in (args.def_path, args.engine_lef, args.limits, args.setup):
        if not os.path.isfile(path):
            print(f"check_top_floorplan: FAIL, cannot read {path}")
            return 1

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "fakeram_256x128.lef"), os.path.join(platform, "fakeram_256x64.lef"), args.engine_lef]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    failures = Failures()

    # Outline
    die = design["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    box_x0, box_y0, box_x1, box_y1 = min(xs), min(ys), max(xs), max(ys)
    width, height = box_x1 - box_x0, box_y1 - box_y0
    failures.check(abs(width / height - 1.5) < 0.01, f"bounding box {width:.3f} x {height:.3f} is not 3:2")
    notch_x = box_x0 + (1 - NOTCH_WIDTH_SHARE) * width
    notch_y = box_y0 + (1 - NOTCH_HEIGHT_SHARE) * height
    corner = [(x, y) for x, y in die if box_x0 < x < box_x1 and box_y0 < y < box_y1]
    if len(die) == 6 and len(corner) == 1:
        notch_x, notch_y = corner[0]
        shape = "polygon"
    else:
        shape = "rectangle"
    failures.check(abs(notch_x - (box_x0 + 0.7 * width)) < 0.5, f"notch x {notch_x:.3f} is not 70% of the width")
    failures.check(abs(notch_y - (box_y0 + 0.65 * height)) < 0.5, f"notch y {notch_y:.3f} is not 65% of the height")
    box_area = width * height
    l_area = polygon_area(die) if shape == "polygon" else box_area - (box_x1 - notch_x) * (box_y1 - notch_y)

    def in_notch(x, y):
        return x > notch_x + 1e-6 and y > notch_y + 1e-6

    # Cells and engines
    cell_area = 0.0
    engines = {}
    for name, (master, x, y, orient, status) in design["components"].items():
        if not failures.check(master in sizes, f"no LEF size for {master} ({name})"):
            continue
        if not failures.check(status != "UNPLACED", f"{name} is not placed"):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if not FILL_MASTERS.match(master):
            cell_area += w * h
        failures.check(not (in_notch(x, y) or in_notch(x + w, y + h) or in_notch(x + w / 2, y + h / 2)),
                       f"{name} lies in the notch")
        if name in ENGINES:
            engines[name] = (x, y, w, h, orient, master)

    utilization_l = 100.0 * cell_area / l_area
    utilization_box = 100.0 * cell_area / box_area
    failures.check(utilization_l <= UTILIZATION_MAX,
                   f"utilization over the L {utilization_l:.2f}% exceeds {UTILIZATION_MAX}%")

    # Engine array
    failures.check(sorted(engines) == ENGINES, f"engines found: {sorted(engines)}")
    masters = {engine[5] for engine in engines.values()}
    failures.check(len(masters) == 1, f"engines use more than one abstract: {sorted(masters)}")
    channels = []
    spine = None
    if sorted(engines) == ENGINES:
        left = [engines[f"u_eng_{2 * row}"] for row in range(4)]
        right = [engines[f"u_eng_{2 * row + 1}"] for row in range(4)]
        for row in range(4):
            failures.check(left[row][4] == "N", f"u_eng_{2 * row} is {left[row][4]}, expected R0 (N)")
            failures.check(right[row][4] == "FN", f"u_eng_{2 * row + 1} is {right[row][4]}, expected MY (FN)")
            failures.check(abs(left[row][1] - right[row][1]) < 1e-3, f"row {row} engines are not level")
        failures.check(len({engine[0] for engine in left}) == 1, "left column is not aligned")
        failures.check(len({engine[0] for engine in right}) == 1, "right column is not aligned")
        for column in (left, right):
            for row in range(3):
                gap = column[row + 1][1] - (column[row][1] + column[row][3])
                channels.append(gap)
                failures.check(0.0 <= gap <= CHANNEL_MAX, f"channel above row {row} is {gap:.3f} um")
        spine = (left[0][0] + left[0][2], right[0][0])
        failures.check(spine[1] > spine[0], "columns overlap")
        failures.check(right[0][0] + right[0][2] <= notch_x + 1e-3, "right column reaches into the notch")
        middle = (left[1][1] + left[1][3], left[2][1])

    # Rows, grid and wires in the notch
    for x0, y, x1 in design["rows"]:
        failures.check(not (y >= notch_y - 1e-6 and x1 > notch_x + 1e-6), f"a row at y {y:.3f} reaches into the notch")
    for layer, width_um, coords in design["special_shapes"]:
        for x, y in coords:
            if in_notch(x - width_um / 2, y - width_um / 2):
                failures.check(False, f"{layer} supply shape at ({x:.3f}, {y:.3f}) lies in the notch")
                break

    # Routing layers
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    top_layer = layer_number(limits["routing"]["top_layer"])
    supply_layer = layer_number(limits["routing"]["top_supply_layer"])
    with open(args.setup) as handle:
        setup = handle.read()
    signal = re.search(r"set signal_layers\s+M(\d+)-M(\d+)", setup)
    if failures.check(signal is not None, "flow settings name no signal layers"):
        failures.check(int(signal.group(1)) == 2 and int(signal.group(2)) == top_layer,
                       f"flow signal layers M{signal.group(1)}-M{signal.group(2)}, expected M2-M{top_layer}")
    for layer in design["net_layers"]:
        failures.check(2 <= layer_number(layer) <= top_layer or layer == "M1", f"signal wire on {layer}")
    for layer, _, _ in design["special_shapes"]:
        if layer_number(layer) > supply_layer:
            failures.check(False, f"supply shape on {layer}")
            break

    # Pin sides
    tolerance = 0.6
    for name, (layer, x, y) in sorted(design["pins"].items()):
        if not failures.check(layer is not None, f"pin {name} is not placed"):
            continue
        failures.check(2 <= layer_number(layer) <= top_layer, f"pin {name} on {layer}")
        failures.check(not in_notch(x, y), f"pin {name} lies in the notch")
        if name.startswith("rx_"):
            ok = x <= box_x0 + tolerance and layer in ("M4", "M6")
            if spine:
                ok = ok and middle[0] <= y <= middle[1]
            failures.check(ok, f"pin {name} at ({x:.3f}, {y:.3f}) {layer} is not on the west edge in the middle channel")
        elif name.startswith("ch_"):
            ok = abs(x - notch_x) <= tolerance and notch_y <= y <= notch_y + CH_PIN_REACH and layer == "M6"
            failures.check(ok, f"pin {name} at ({x:.3f}, {y:.3f}) {layer} is not on the notch edge above its corner")
        elif name.startswith("llr_"):
            ok = y <= box_y0 + tolerance and (spine is None or spine[0] <= x <= spine[1])
            failures.check(ok, f"pin {name} at ({x:.3f}, {y:.3f}) is not on the south edge under the spine")
        elif AHB_PORTS.match(name):
            ok = y <= box_y0 + tolerance and x >= notch_x
            failures.check(ok, f"pin {name} at ({x:.3f}, {y:.3f}) is not on the south edge beside the register file")
        elif SOUTH_TEST_PORTS.match(name):
            ok = y <= box_y0 + tolerance
            if name == "clk" and spine:
                ok = ok and spine[0] <= x <= spine[1]
            failures.check(ok, f"pin {name} at ({x:.3f}, {y:.3f}) is not on the south edge")
        else:
            failures.check(False, f"pin {name} belongs to no group")

    # Report
    print(f"outline          {shape}, box {width:.3f} x {height:.3f} um, notch from ({notch_x:.3f}, {notch_y:.3f})")
    print(f"area             L {l_area:.0f} um2, box {box_area:.0f} um2, cells and macros {cell_area:.0f} um2")
    print(f"utilization      {utilization_l:.2f}% over the L, {utilization_box:.2f}% over the box")
    if channels:
        print(f"channels         {min(channels):.3f} to {max(channels):.3f} um")
    if spine:
        print(f"spine            x {spine[0]:.3f} to {spine[1]:.3f} um ({spine[1] - spine[0]:.3f} um)")
    for name in sorted(engines):
        x, y, w, h, orient, _ = engines[name]
        print(f"{name:<16} ({x:.3f}, {y:.3f}) {orient}")
    print(f"pins             {len(design['pins'])}, signal layers {sorted(design['net_layers']) or 'none routed'}")
    for item in failures.items:
        print(f"FAIL {item}")
    print("check_top_floorplan: " + ("FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
