#!/usr/bin/env python3
# ============================================================================
# check_notch.py : notch keep-out of the routed top
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

CH_PIN_SETBACK = 0.072
CH_PIN_LAYER = "M6"
ROW_HEIGHT = 0.27
ORIENTS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
           "E": (0, 1, -1, 0), "W": (0, -1, 1, 0), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


# Coordinates are compared to a tenth of the database unit.
EPSILON = 1e-4


def inside(rect, notch):
    """True where a rectangle overlaps the notch with some area."""
    return (rect[0] < notch[2] - EPSILON and rect[2] > notch[0] + EPSILON
            and rect[1] < notch[3] - EPSILON and rect[3] > notch[1] + EPSILON)


def distance(rect, notch):
    dx = max(notch[0] - rect[2], rect[0] - notch[2], 0.0)
    dy = max(notch[1] - rect[3], rect[1] - notch[3], 0.0)
    return round(math.hypot(dx, dy), 4)


def place(rect, x, y, orient, size=(0.0, 0.0)):
    """Moves a rectangle of a master or pin to its placement in the die."""
    a, b, c, d = ORIENTS[orient]
    corners = [(a * px + b * py, c * px + d * py) for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
    # A flipped or turned master keeps its origin at the lower left corner.
    shift_x = -min(a * sx + b * sy for sx, sy in ((0, 0), size, (size[0], 0), (0, size[1])))
    shift_y = -min(c * sx + d * sy for sx, sy in ((0, 0), size, (size[0], 0), (0, size[1])))
    return (x + shift_x + min(xs), y + shift_y + min(ys), x + shift_x + max(xs), y + shift_y + max(ys))


def notch_of(die):
    """Bounding box and notch of an L outline notched at the north-east."""
    xs, ys = [x for x, _ in die], [y for _, y in die]
    box = (min(xs), min(ys), max(xs), max(ys))
    corners = [(x, y) for x, y in die if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(die) != 6 or len(corners) != 1:
        return box, None
    return box, (corners[0][0], corners[0][1], box[2], box[3])


def show(rect):
    return "(" + ", ".join(f"{value:.3f}" for value in rect) + ")"


# ============================================================================
# LEF readers
# ============================================================================

def strip_lef(text):
    text = re.sub(r"#[^\n]*", "", text)
    return re.sub(r'"[^"]*"', '""', text)


def read_tech(path):
    """Default widths and the largest spacing of every layer, and via extents."""
    with open(path) as handle:
        text = strip_lef(handle.read())
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
        spacings = [float(value) for value in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            for row in re.findall(r"WIDTH ([\d. ]+)", table.group(1)):
                values = [float(value) for value in row.split()]
                spacings.extend(values[1:])
        kind = re.search(r"TYPE (\w+)", body)
        layers[name] = {"width": float(width.group(1)) if width else 0.0,
                        "spacing": max(spacings) if spacings else 0.0,
                        "min_spacing": min(spacings) if spacings else 0.0,
                        "type": kind.group(1) if kind else ""}
        order.append(name)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
        vias[name] = via_shapes(body)
    return layers, order, vias


def via_shapes(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def read_macros(paths):
    """Sizes of masters, and pin and obstruction rectangles of the macros."""
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = strip_lef(handle.read())
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}, "obs": []}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
                macro["pins"][pin] = via_shapes(pin_body)
            obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
            if obs:
                macro["obs"] = via_shapes(obs.group(1))
            macros[name] = macro
    return macros


# ============================================================================
# DEF reader
# ============================================================================

def read_def(path, tech_vias, layers, reach):
    design = {"units": 1000.0, "die": [], "rows": [], "components": [], "pins": {},
              "special": [], "signal": [], "vias": {}}
    section = None
    notch = None
    entry = []
    net = None
    layer = None
    width = 0.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if head == "UNITS":
                    design["units"] = float(words[3])
                elif head == "DIEAREA":
                    scale = design["units"]
                    numbers = [int(value) / scale for value in re.findall(r"-?\d+", line)]
                    points = list(zip(numbers[0::2], numbers[1::2]))
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                    design["die"] = points
                    _, notch = notch_of(points)
                elif head == "ROW":
                    scale = design["units"]
                    x, y, count, step = int(words[3]) / scale, int(words[4]) / scale, int(words[7]), int(words[11]) / scale
                    design["rows"].append((words[1], x, y, x + count * step))
                elif head in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = head
                    entry = []
                continue

            scale = design["units"]
            if section in ("VIAS", "COMPONENTS", "PINS"):
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    if section == "VIAS":
                        read_def_via(text, scale, design["vias"])
                    elif section == "COMPONENTS":
                        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                        parts = text.split()
                        if placed and len(parts) > 2:
                            design["components"].append((parts[1], parts[2], int(placed.group(1)) / scale,
                                                         int(placed.group(2)) / scale, placed.group(3)))
                    else:
                        read_def_pin(text, scale, design["pins"])
                continue

            # Wiring, one statement a line
            if head == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER) (\w+)( \d+)?", line)
            if match:
                layer = match.group(1)
                if section == "SPECIALNETS":
                    width = int(match.group(2)) / scale if match.group(2) else 0.0
                else:
                    width = layers.get(layer, {}).get("width", 0.0)
            if not match and head not in ("(", "NEW", "+"):
                continue
            if layer is None:
                continue
            # Only wires near the notch are kept, except the straps, whose
            # ends are measured.
            shapes = []
            read_wire(line, net, layer, width, scale, section == "SPECIALNETS", design["vias"], tech_vias, shapes)
            if section == "SPECIALNETS":
                design["special"].extend(shapes)
            elif notch:
                design["signal"].extend(shape for shape in shapes if distance(shape[2], notch) <= reach)
    return design


def read_def_via(text, scale, vias):
    name = text.split()[1]
    shapes = [(layer, tuple(int(value) / scale for value in values))
              for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) (\S+) (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                     r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?:.*?\+ ROWCOL (\d+) (\d+))?", text)
    if rule:
        cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty, rows, cols = rule.groups()
        rows, cols = int(rows or 1), int(cols or 1)
        half_x = (cols * int(cut_x) + (cols - 1) * int(space_x)) / 2.0
        half_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / 2.0
        for layer, ex, ey in ((bottom, bx, by), (top, tx, ty), (cut, 0, 0)):
            shapes.append((layer, tuple(value / scale for value in
                                        (-half_x - int(ex), -half_y - int(ey), half_x + int(ex), half_y + int(ey)))))
    vias[name] = shapes


def read_def_pin(text, scale, pins):
    name = text.split()[1]
    shapes = []
    for port in re.split(r"\+ PORT", text):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not placed:
            continue
        x, y, orient = int(placed.group(1)) / scale, int(placed.group(2)) / scale, placed.group(3)
        for layer, *values in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            rect = tuple(int(value) / scale for value in values)
            shapes.append((layer, place(rect, x, y, orient)))
    pins[name] = shapes


def read_wire(line, net, layer, width, scale, special, def_vias, tech_vias, target):
    """Adds the rectangles of one wiring statement: segments, patches and vias."""
    body = line.split("+ SHAPE")[-1] if special else line
    points = []
    previous = None
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", body):
        px = previous[0] if x == "*" else int(x) / scale
        py = previous[1] if y == "*" else int(y) / scale
        previous = (px, py)
        points.append(previous)
    patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
    if patch and points:
        dx0, dy0, dx1, dy1 = (int(value) / scale for value in patch.groups())
        x, y = points[0]
        target.append((net, layer, (x + dx0, y + dy0, x + dx1, y + dy1)))
        return
    # A regular wire extends by half its width past each end, and a special
    # wire ends flush with its end points.
    half = width / 2.0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        along_x = half if not special or x0 == x1 else 0.0
        along_y = half if not special or y0 == y1 else 0.0
        target.append((net, layer, (min(x0, x1) - along_x, min(y0, y1) - along_y,
                                    max(x0, x1) + along_x, max(y0, y1) + along_y)))
    tokens = body.replace(";", " ").split()
    closing = max((index for index, token in enumerate(tokens) if token == ")"), default=-1)
    via = tokens[closing + 1] if 0 <= closing < len(tokens) - 1 else None
    if via and via not in ("RECT", "+", "NEW") and points:
        shapes = def_vias.get(via) or tech_vias.get(via)
        if shapes:
            x, y = points[-1]
            for via_layer, rect in shapes:
                target.append((net, via_layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))


# ============================================================================
# GDS reader
# ============================================================================

def gds_layers(lyt_path):
    """Layer names of the kit's stream map, by (layer, datatype)."""
    with open(lyt_path) as handle:
        text = handle.read()
    names = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(number), int(datatype))] = name.split(".")[0]
    return names


def gds_shapes(gds_path, window, names):
    """Each GDS layer's shapes near the notch, flattened."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    dbu = layout.dbu
    box = db.Box(*(round(value / dbu) for value in window))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        if name in ("DIEAREA", "BOUNDARY"):
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, box))
        rects = []
        for polygon in region.each():
            for part in polygon.decompose_trapezoids():
                b = part.bbox()
                rects.append((b.left * dbu, b.bottom * dbu, b.right * dbu, b.top * dbu))
        if rects:
            found.setdefault(name, []).extend(rects)
    return found


# ============================================================================
# Checks
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Measures the notch keep-out of the routed top.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", help="the top's GDS with the engines merged")
    parser.add_argument("--lef", help="the top's abstract, which must leave the notch open")
    parser.add_argument("--macro-lef", nargs="*", default=None,
                        help="LEF views of the masters; the kit's cells and macros and the engine's abstract by default")
    parser.add_argument("--tech-lef", default=None)
    parser.add_argument("--lyt", default=None, help="the kit's technology file, for the GDS layer names")
    parser.add_argument("--window", type=float, default=2.0, help="distance from the notch searched, um")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    tech_lef = args.tech_lef or os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    macro_lefs = args.macro_lef
    if macro_lefs is None:
        macro_lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        macro_lefs += [os.path.join(platform, "lef", f"fakeram_256x{width}.lef") for width in (128, 64)]
        macro_lefs += ["build/kbd_engine/views/kbd_engine.lef"]
    lyt = args.lyt or os.path.join(platform, "KLayout", "asap7.lyt")
    for path in [args.def_path, tech_lef, *macro_lefs] + [p for p in (args.gds, args.lef) if p] + ([lyt] if args.gds else []):
        if not os.path.isfile(path):
            print(f"check_notch: FAIL, cannot read {path}")
            return 1

    layers, layer_order, tech_vias = read_tech(tech_lef)
    masters = read_macros(macro_lefs)
    design = read_def(args.def_path, tech_vias, layers, args.window)
    failures = []

    # Notch from the outline's inner corner
    box, notch = notch_of(design["die"])
    if notch is None:
        print(f"check_notch: FAIL, the outline {design['die']} is not an L")
        return 1
    if not any(x == box[2] and y == notch[1] for x, y in design["die"]):
        print("check_notch: FAIL, the notch is not at the north-east corner")
        return 1
    print(f"outline          box ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um")
    print(f"notch            ({notch[0]:.3f}, {notch[1]:.3f}) to ({notch[2]:.3f}, {notch[3]:.3f}) um, "
          f"{notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um, "
          f"{100 * (notch[2] - notch[0]) / (box[2] - box[0]):.1f}% x {100 * (notch[3] - notch[1]) / (box[3] - box[1]):.1f}%")

    # Nothing of the top in the notch
    found = {"rows": [], "cells": [], "pins": [], "supply": [], "signal": []}
    for name, x0, y, x1 in design["rows"]:
        if inside((x0, y, x1, y + ROW_HEIGHT), notch):
            found["rows"].append(name)
    unknown = set()
    for name, master, x, y, orient in design["components"]:
        if master not in masters:
            unknown.add(master)
            continue
        size = masters[master]["size"]
        if inside(place((0.0, 0.0) + size, x, y, orient, size), notch):
            found["cells"].append(name)
    if unknown:
        failures.append(f"no LEF size for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    for name, shapes in design["pins"].items():
        for layer, rect in shapes:
            if inside(rect, notch):
                found["pins"].append(f"{name} {layer}")
    for kind in ("special", "signal"):
        for net, layer, rect in design[kind]:
            if inside(rect, notch):
                found["supply" if kind == "special" else "signal"].append(f"{net} {layer} {show(rect)}")
    for kind, items in found.items():
        print(f"in the notch     {kind:<7} {len(items)}")
        if items:
            failures.append(f"{kind} in the notch: {len(items)}, first {items[0]}")

    # Channel-estimate pins on the west-facing edge
    ch_pins = {name: shapes for name, shapes in design["pins"].items() if name.startswith("ch_")}
    if not ch_pins:
        failures.append("no ch_ pins")
    setbacks = []
    ys_ch = []
    for name, shapes in sorted(ch_pins.items()):
        for layer, rect in shapes:
            setback = notch[0] - rect[2]
            setbacks.append(setback)
            ys_ch.append((rect[1] + rect[3]) / 2.0)
            if layer != CH_PIN_LAYER:
                failures.append(f"pin {name} on {layer}, expected {CH_PIN_LAYER}")
            if abs(setback - CH_PIN_SETBACK) > 0.0005:
                failures.append(f"pin {name} stands {setback * 1000:.1f} nm inside the notch edge, "
                                f"expected {CH_PIN_SETBACK * 1000:.0f} nm")
            if not (notch[1] <= rect[1] and rect[3] <= notch[3]):
                failures.append(f"pin {name} is not beside the notch's west-facing edge")
    if setbacks:
        print(f"ch_ pins         {len(ch_pins)} on {CH_PIN_LAYER}, y {min(ys_ch):.3f} to {max(ys_ch):.3f} um, "
              f"{min(ys_ch) - notch[1]:.3f} um above the inner corner, "
              f"setback {min(setbacks) * 1000:.1f} to {max(setbacks) * 1000:.1f} nm")

    # Supply straps: where they end short of each notch edge
    print(f"{'supply layer':<16} {'to west-facing edge':>20} {'to south-facing edge':>21}   (um)")
    strap_layers = sorted({layer for _, layer, _ in design["special"] if layer in layers}, key=layer_order.index)
    for layer in strap_layers:
        rects = [rect for _, name, rect in design["special"] if name == layer]
        west = [notch[0] - rect[2] for rect in rects if rect[2] <= notch[0] and rect[3] > notch[1] and rect[1] < notch[3]]
        south = [notch[1] - rect[3] for rect in rects if rect[3] <= notch[1] and rect[2] > notch[0] and rect[0] < notch[2]]
        print(f"{layer:<16} {min(west) if west else float('nan'):>20.3f} {min(south) if south else float('nan'):>21.3f}")

    # Clearance by layer, from the GDS where given
    window = (notch[0] - args.window, notch[1] - args.window, notch[2], notch[3])
    if args.gds:
        shapes = gds_shapes(args.gds, window, gds_layers(lyt))
        source = "GDS"
    else:
        shapes = {}
        for kind in ("special", "signal"):
            for _, layer, rect in design[kind]:
                if distance(rect, notch) <= args.window:
                    shapes.setdefault(layer, []).append(rect)
        for name, pin_shapes in design["pins"].items():
            for layer, rect in pin_shapes:
                if distance(rect, notch) <= args.window:
                    shapes.setdefault(layer, []).append(rect)
        source = "DEF"
    print(f"{'layer':<8} {'shapes':>7} {'setback_um':>11} {'spacing_um':>11} {'keep_um':>8}   "
          f"(from the {source}; keep = the channel-estimation block's clearance from the notch edges)")
    for layer in sorted(shapes, key=lambda name: layer_order.index(name) if name in layer_order else 999):
        rects = shapes[layer]
        overlap = [rect for rect in rects if inside(rect, notch)]
        if overlap:
            failures.append(f"{len(overlap)} {source} shapes on {layer} in the notch, first {show(overlap[0])}")
        if layers.get(layer, {}).get("type") != "ROUTING":
            continue
        setback = min(distance(rect, notch) for rect in rects)
        rule = layers.get(layer, {}).get("spacing", 0.0)
        keep = max(0.0, rule - setback)
        print(f"{layer:<8} {len(rects):>7} {setback:>11.3f} {rule:>11.3f} {keep:>8.3f}")
    quiet = [name for name in layer_order if layers[name]["type"] in ("ROUTING", "CUT") and name not in shapes]
    print(f"layers with nothing within {args.window:.1f} um: {' '.join(quiet) or 'none'}")

    # Abstract
    if args.lef:
        macro = next(iter(read_macros([args.lef]).values()))
        size = macro["size"]
        if abs(size[0] - box[2]) > 0.0005 or abs(size[1] - box[3]) > 0.0005:
            failures.append(f"LEF size {size} is not the outline's box")
        obs_in = [(layer, rect) for layer, rect in macro["obs"] if inside(rect, notch)]
        pins_in = [(name, layer) for name, pin_shapes in macro["pins"].items()
                   for layer, rect in pin_shapes if inside(rect, notch)]
        obs_layers = sorted({layer for layer, _ in macro["obs"]}, key=lambda n: layer_order.index(n) if n in layer_order else -1)
        # Each ch_ pin and its way to the notch: no obstruction on the pin's
        # layer within the layer's spacing of them, and none wider than a
        # wire within the wide-metal spacing, since a chip-level router holds
        # a wire to those from the obstruction. Obstructions that end at the
        # pin's inner end stand for its own wire and are not counted.
        blocked = []
        crowded = []
        for name, pin_shapes in macro["pins"].items():
            if not name.startswith("ch_"):
                continue
            for layer, rect in pin_shapes:
                way = (rect[0], rect[1], notch[0], rect[3])
                rule = layers.get(layer, {})
                near = [obs for obs_layer, obs in macro["obs"]
                        if obs_layer == layer and obs[2] > way[0] + EPSILON]
                if any(inside(obs, way) for obs in near):
                    blocked.append(name)
                elif any(distance(obs, way) < rule.get("min_spacing", 0.0) - EPSILON for obs in near):
                    crowded.append(f"{name} ({layer} obstruction within {rule['min_spacing']:.3f} um)")
                elif any(distance(obs, way) < rule.get("spacing", 0.0) - EPSILON
                         and min(obs[2] - obs[0], obs[3] - obs[1]) > rule.get("width", 0.0) + EPSILON
                         for obs in near):
                    crowded.append(f"{name} ({layer} obstruction wider than a wire within {rule['spacing']:.3f} um)")
        if obs_in:
            failures.append(f"LEF obstruction in the notch on {obs_in[0][0]} ({len(obs_in)} rectangles)")
        if pins_in:
            failures.append(f"LEF pin {pins_in[0][0]} in the notch")
        if blocked:
            failures.append(f"LEF blocks the way from {len(blocked)} ch_ pins to the edge, first {blocked[0]}")
        if crowded:
            failures.append(f"LEF obstructions crowd {len(crowded)} ch_ pins or their way to the edge, first {crowded[0]}")
        print(f"LEF              size {size[0]:.3f} x {size[1]:.3f}, obstructions on {' '.join(obs_layers)}; "
              f"{len(obs_in)} obstructions and {len(pins_in)} pin shapes in the notch, "
              f"{len(blocked)} ch_ pins blocked from the edge, {len(crowded)} crowded")

    for item in failures:
        print(f"FAIL {item}")
    print("check_notch: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
